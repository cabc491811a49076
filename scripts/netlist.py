import glob
import os
import re


class NetlistError(Exception):
    pass


class Design:
    def __init__(self):
        self.top = None
        self.ports = {}        # port name: direction
        self.instances = {}    # instance name: (master, {pin: net})
        self.aliases = {}      # net: net it is assigned from

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def expression(items):
    """A net expression as one string: a name, a bit select, a constant or a
    concatenation in braces."""
    return "".join(value for kind, value in items)


def read_verilog(path):
    design = Design()
    statement = []
    modules = 0
    with open(path) as handle:
        stream = tokens(handle.read())
    for kind, value in stream:
        if (kind, value) != ("mark", ";"):
            statement.append((kind, value))
            continue
        if not statement:
            continue
        head = statement[0][1]
        if head == "endmodule":
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module; the checks read flat netlists")
            design.top = statement[1][1]
        elif head in ("input", "output", "inout"):
            names = [v for k, v in statement[1:] if k == "name"]
            width = None
            text = expression(statement[1:])
            bus = re.match(r"\[(\d+):(\d+)\]", text)
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                width = range(min(high, low), max(high, low) + 1)
            for name in names:
                if width is None:
                    design.ports[name] = head
                else:
                    for bit in width:
                        design.ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            pass
        elif head == "assign":
            text = expression(statement[1:])
            left, _, right = text.partition("=")
            design.aliases[left] = right
        elif statement[0][0] == "name" and len(statement) > 2 and statement[1][0] == "name" and statement[2][1] == "(":
            master, name = statement[0][1], statement[1][1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index][1] == "." and index + 2 < len(statement):
                    pin = statement[index + 1][1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(statement):
                        mark = statement[end][1]
                        if mark == "(":
                            depth += 1
                        elif mark == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = expression(statement[start:end])
                    index = end
                index += 1
            design.instances[name] = (master, pins)
        else:
            raise NetlistError(f"{path}: statement not understood: {expression(statement)[:80]}")
        statement = []
    if design.top is None:
        raise NetlistError(f"{path}: no module")
    return design


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    design_match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design_match:
        raise NetlistError(f"{path}: no DESIGN statement")
    design.top = design_match.group(1)

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            raise NetlistError(f"{path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    def unescape(name):
        return name.replace("\\", "")

    for entry in section("PINS"):
        words = entry.split()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        if words[0] == "-" and direction:
            design.ports[unescape(words[1])] = direction.group(1).lower()
    for entry in section("COMPONENTS"):
        words = entry.split()
        if words[0] != "-":
            raise NetlistError(f"{path}: component not understood: {entry[:80]}")
        design.instances[unescape(words[1])] = (words[2], {})
    for entry in section("NETS"):
        words = entry.split()
        if words[0] != "-":
            raise NetlistError(f"{path}: net not understood: {entry[:80]}")
        net = unescape(words[1])
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            owner, pin = unescape(owner), unescape(pin)
            if owner == "PIN":
                if pin != net:
                    design.aliases[pin] = net
                continue
            if owner not in design.instances:
                raise NetlistError(f"{path}: net {net} names the unknown instance {owner}")
            design.instances[owner][1][pin] = net
    return design


def read_design(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such file")
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path)


def pin_directions(platform_dir):
    """Pin directions of every cell and macro in the platform's LEF files."""
    directions = {}
    files = glob.glob(os.path.join(platform_dir, "lef", "*.lef"))
    if not files:
        raise NetlistError(f"no LEF files under {platform_dir}/lef")
    for path in files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions
