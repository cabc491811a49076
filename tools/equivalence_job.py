import argparse
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(description="eqcheck job of a netlist against the reference of gatesyn ref")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True, help="working folder; the inputs go into its in/ folder")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--reset", action="append", default=[], help="PORT=LEVEL")
parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
parser.add_argument("--hints", action="append", default=[], help="folder below --out")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--wall", type=int, default=600)
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

# the netlist copy loses the ports that the reference lost: each becomes a wire
with open(arguments.netlist) as handle:
    text = handle.read()
header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equivalence: no module {arguments.top} in {arguments.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
for name in arguments.remove_port:
    if name not in ports:
        sys.exit(f"equivalence: {arguments.netlist} has no port {name}")
    ports.remove(name)
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: no single output declaration of {name} in {arguments.netlist}")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
os.makedirs(os.path.join(arguments.out, "in"), exist_ok=True)
with open(os.path.join(arguments.out, "in", "net.v"), "w") as handle:
    handle.write(text)


# clock gates and buffers of the libraries
def library_cells(paths):
    gates = {}
    buffers = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = handle.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", library, re.M))
        for match, following in zip(starts, starts[1:] + [None]):
            body = library[match.end():following.start() if following else len(library)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                head = pin.group(2).split("timing", 1)[0].split("internal_power", 1)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"\(?\s*(\w+)\s*\)?\"", head)
                roles = re.findall(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true", head)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else "", roles)
            if "clock_gating_integrated_cell" in body:
                gates[match.group(1)] = {role: name for name, (_, _, roles) in pins.items() for role in roles}
            inputs = [name for name, (direction, _, _) in pins.items() if direction == "input"]
            outputs = [name for name, (direction, _, _) in pins.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]][1] == inputs[0]:
                buffers[match.group(1)] = (inputs[0], outputs[0])
    return gates, buffers


def instances(netlist, masters):
    pattern = r"^[ \t]*(" + "|".join(re.escape(master) for master in masters) + r")\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);"
    for match in re.finditer(pattern, netlist, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        yield match.group(1), match.group(2).strip(), pins, match.span()


# The layout hangs each macro on the tree by a cell of its own: a copy of the
# macro group's clock gate, or the gate itself for the first macro of a group.
# A copy has no partner in the RTL and can power up apart from its gate, so
# the reference proof takes a copy of the netlist with each copy folded onto
# its gate (folded.v), and a second job proves the netlist equal to that copy.
# A copy is a clock gate that synthesis did not write, and its gate the one
# that synthesis wrote with the same clock, enable and test sources, traced
# back through buffers.
gates, buffers = library_cells(arguments.lib)
driver = {}
for master, name, pins, span in instances(text, buffers):
    source, sink = buffers[master]
    if source in pins and sink in pins:
        driver[pins[sink]] = pins[source]


def root(net):
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        net = driver[net]
    return net


stage = None
for hint in arguments.hints:
    ladder = os.path.join(arguments.out, hint, "ladder.txt")
    if os.path.exists(ladder):
        with open(ladder) as handle:
            stages = [line.split("\t")[2] for line in handle if line.startswith("stage\t")]
        stage = os.path.join(arguments.out, hint, stages[-1])
synthesis_gates = set()
if stage is not None:
    with open(stage) as handle:
        synthesis_gates = {name for _, name, _, _ in instances(handle.read(), gates)}

groups = {}
for master, name, pins, span in instances(text, gates):
    roles = gates[master]
    key = tuple(root(pins.get(roles.get(role), "")) for role in ("clock", "enable", "test"))
    groups.setdefault(key, []).append((name, pins[roles["out"]], span))
folds = []
for members in groups.values():
    originals = [member for member in members if member[0] in synthesis_gates]
    if originals:
        folds += [(member, originals[0]) for member in members if member[0] not in synthesis_gates]
if folds:
    folded = text
    for (name, output, span), original in sorted(folds, key=lambda fold: -fold[0][2][0]):
        folded = folded[:span[0]] + folded[span[1]:]
    end = folded.index("endmodule", re.search(r"module\s+" + re.escape(arguments.top) + r"\b", folded).end())
    assigns = "".join(f" assign {output} = {original[1]} ;\n" for (name, output, span), original in folds)
    folded = folded[:end] + assigns + folded[end:]
    with open(os.path.join(arguments.out, "in", "folded.v"), "w") as handle:
        handle.write(folded)
    for (name, output, span), original in folds:
        print(f"equivalence: clock gate {name} is a copy of {original[0]}, folded onto it in in/folded.v")


def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def mapping(items):
    return "{" + ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in items)) + "}"


# The two clocks are asynchronous, so the control rule, which looks for
# glitches on clocks and resets, is off; crossings are left to sign-off. An x
# of the reference is a value like any other: the netlist must match it.
def write_job(file, golden, candidate, suffix, reads, extra):
    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        f"  - ['{candidate}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {listed(os.path.abspath(lib) for lib in arguments.lib)}",
        "mode: replace",
    ] + reads + [
        f"clock: {listed(arguments.clock)}",
        "control_rule: off",
        f"constants: {mapping(arguments.constant)}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        f"report_json: report{suffix}.json",
        f"log_file: eqcheck{suffix}.log",
    ] + extra
    with open(os.path.join(arguments.out, file), "w") as handle:
        handle.write("\n".join(job) + "\n")


reference = []
if arguments.reset:
    reference += [f"reset: {mapping(arguments.reset)}", "reset_cycles: 10"]
if arguments.hints:
    reference.append(f"hints: {listed(arguments.hints)}")
write_job("job.yaml", "in/ref.v", "in/folded.v" if folds else "in/net.v", "", ["coarse_cells: true"], reference)

# The copies of a gate load its enable only while the clock is low, so they
# agree from the first clock edge on; the checker takes them to power up
# apart, and their macros' clock pins then differ in the first frame. The
# second job therefore starts from a reset held for one tick of each clock.
if folds:
    if not arguments.reset:
        sys.exit("equivalence: the netlist has copies of clock gates, and their proof needs a reset")
    copies = [f"reset: {mapping(arguments.reset)}", "reset_cycles: 1", "settle_on: two_clocks"]
    write_job("job_copies.yaml", "in/folded.v", "in/net.v", "_copies", [], copies)
