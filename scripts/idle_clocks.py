import argparse
import fnmatch
import re
import sys

from netlist import NetlistError, read_design

parser = argparse.ArgumentParser(description="share of the flops of a flat netlist that get no clock edge in a window of a VCD dump")
parser.add_argument("netlist")
parser.add_argument("dump", help="VCD file of a simulation of the netlist")
parser.add_argument("--scope", required=True, help="instance of the netlist in the dump, as bench.dut")
parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("FROM_NS", "TO_NS"))
parser.add_argument("--clock", action="append", default=[], help="clock port that must run in the window")
parser.add_argument("--allowed", action="append", default=[], help="pattern of the flops that may be clocked in the window")
parser.add_argument("--list", help="file to write the clocked flops to")
parser.add_argument("--limit", type=float, default=90.0, help="least share in percent")
parser.add_argument("--macro", action="append", default=[], help="pattern of the macro masters, whose pins named *clk are counted")
parser.add_argument("--macros-must-idle", action="store_true", help="fail when a macro clock pin gets an edge in the window")
parser.add_argument("--only-allowed", action="store_true", help="fail on a clocked flop that no --allowed pattern or --used list names")
parser.add_argument("--used", help="the spares that a change after release puts to use (patch cell, spare, master, box); "
                                   "each spare flop of the list must be clocked in the window")
parser.add_argument("--max-clocked", type=int, help="most flops clocked in the window")
arguments = parser.parse_args()


def fail(reason):
    print(f"idle_clocks: FAIL, {reason}")
    sys.exit(1)


# A spare flop that a change puts to use keeps its spare name, so no unit
# pattern names it; the change's list does.
used = []
if arguments.used:
    print(f"idle_clocks: read {arguments.used}")
    try:
        with open(arguments.used) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.strip() and not line.startswith("#") and len(fields) >= 2 and re.match(r"^spare_[rb]\d+_c\d+_sdfh_\d+$", fields[1]):
                    used.append(fields[1])
    except OSError as error:
        fail(error)
print(f"idle_clocks: read {arguments.netlist}")
try:
    design = read_design(arguments.netlist)
except (NetlistError, OSError) as error:
    fail(error)

# Flops are every sequential cell but the clock gates. A flop of the kit's
# L types takes the falling edge.
flops = {}
for name, (master, pins) in design.instances.items():
    if master.startswith("ICG"):
        continue
    if re.match(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        if "CLK" not in pins:
            fail(f"the flop {name} ({master}) has no CLK pin")
        falling = re.match(r"^(DFFL|SDFL|DLL)", master) is not None
        flops[name] = (design.net(pins["CLK"]), falling)
if not flops:
    fail(f"no flop in {arguments.netlist}")

# macro clock pins: the pins named *clk of the macro masters given
macro_pins = {}
for name, (master, pins) in design.instances.items():
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macro):
        clocks = {pin: design.net(net) for pin, net in pins.items() if pin.endswith("clk")}
        if not clocks:
            fail(f"the macro {name} ({master}) has no pin named *clk")
        macro_pins[name] = clocks
if arguments.macro and not macro_pins:
    fail(f"no macro of the masters {', '.join(arguments.macro)} in {arguments.netlist}")

# dump header: the clock pin of each flop's own scope, and the clock ports
print(f"idle_clocks: read {arguments.dump}")
scope_path = arguments.scope.split(".")
wanted = {}            # dump code: names that read it
pin_code = {}
macro_code = {}
port_code = {}
net_code = {}
unit_ns = None
try:
    handle = open(arguments.dump)
except OSError as error:
    fail(error)
stack = []
for line in handle:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = " ".join(words[1:])
        while "$end" not in text:
            text += " " + handle.readline().strip()
        match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
        if match is None:
            fail(f"the timescale of {arguments.dump} is not understood: {text}")
        unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    elif words[0] == "$scope":
        stack.append(words[2])
    elif words[0] == "$upscope":
        stack.pop()
    elif words[0] == "$var":
        code, reference = words[3], words[4]
        if stack[:len(scope_path)] != scope_path:
            continue
        inner = stack[len(scope_path):]
        if len(inner) == 1 and reference == "CLK" and inner[0] in flops:
            pin_code[inner[0]] = code
        elif len(inner) == 1 and inner[0] in macro_pins and reference in macro_pins[inner[0]]:
            macro_code[(inner[0], reference)] = code
        elif not inner:
            net_code[reference] = code
            if reference in arguments.clock:
                port_code[reference] = code
    elif words[0] == "$enddefinitions":
        break
if unit_ns is None:
    fail(f"no timescale in {arguments.dump}")

# A flop's own clock pin is read where the dump holds the cell's scope, and
# the net on its clock pin otherwise.
missing = []
sources = {"pin": 0, "net": 0}
for name, (net, _) in flops.items():
    code = pin_code.get(name)
    source = "pin"
    if code is None:
        code = net_code.get(net)
        source = "net"
    if code is None:
        missing.append(name)
        continue
    sources[source] += 1
    wanted.setdefault(code, []).append(name)
if missing:
    fail(f"the dump has neither the clock pin nor the clock net of {len(missing)} flops, e.g. {missing[0]}")
macro_wanted = {}
for name, clocks in macro_pins.items():
    for pin, net in clocks.items():
        code = macro_code.get((name, pin), net_code.get(net))
        if code is None:
            fail(f"the dump has neither the pin {pin} nor its net for the macro {name}")
        macro_wanted[(name, pin)] = code
        wanted.setdefault(code, [])
for clock in arguments.clock:
    if clock not in port_code:
        fail(f"the dump has no port {clock} in {arguments.scope}")
    wanted.setdefault(port_code[clock], [])

# value changes: rising and falling edges of each wanted code in the window
start, end = (round(value / unit_ns) for value in arguments.window)
value = {code: "x" for code in wanted}
rises = {code: 0 for code in wanted}
falls = {code: 0 for code in wanted}
first_time = None
last_time = 0
time = 0
for line in handle:
    if line[0] == "#":
        time = int(line[1:])
        if first_time is None:
            first_time = time
        last_time = time
        continue
    if line[0] in "01xXzZ":
        code = line[1:].strip()
        if code not in value:
            continue
        new = line[0].lower()
        if start <= time <= end:
            if value[code] == "0" and new == "1":
                rises[code] += 1
            elif value[code] == "1" and new == "0":
                falls[code] += 1
        value[code] = new
handle.close()
if first_time is None or first_time > start or last_time < end:
    fail(f"the dump covers {first_time} to {last_time} in its own units, not the window {start} to {end}")
print(f"idle_clocks: window {arguments.window[0]:g} to {arguments.window[1]:g} ns; "
      f"clock pins read at {sources['pin']} flops, clock nets at {sources['net']}")

stopped = [clock for clock in arguments.clock if rises[port_code[clock]] == 0]
for clock in arguments.clock:
    print(f"idle_clocks: {clock} has {rises[port_code[clock]]} rising edges in the window")
if stopped:
    fail(f"the clock {', '.join(stopped)} does not run in the window, so the count would mean nothing")

# clocked flops by unit, the first level of the instance name
clocked = []
for code, names in wanted.items():
    for name in names:
        edges = falls[code] if flops[name][1] else rises[code]
        if edges:
            clocked.append((name, edges))
clocked.sort()


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def allowed(name):
    return name in used or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allowed)


totals = {}
for name in flops:
    totals[unit_of(name)] = totals.get(unit_of(name), 0) + 1
by_unit = {}
for name, edges in clocked:
    by_unit.setdefault(unit_of(name), []).append((name, edges))
for unit in sorted(by_unit):
    names = by_unit[unit]
    outside = [name for name, _ in names if not allowed(name)]
    note = f", {len(outside)} not in the list of units clocked in idle (e.g. {outside[0]})" if outside else ""
    print(f"idle_clocks: {unit:16s} {len(names):5d} of {totals[unit]:5d} flops clocked, most edges {max(edges for _, edges in names)}{note}")
if arguments.list:
    with open(arguments.list, "w") as listing:
        listing.write("flop\tunit\tedges\tin the idle list\n")
        for name, edges in clocked:
            listing.write(f"{name}\t{unit_of(name)}\t{edges}\t{'yes' if allowed(name) else 'no'}\n")
    print(f"idle_clocks: clocked flops listed in {arguments.list}")

# macro clock pins with a rising edge in the window
clocked_macros = {}
for (name, pin), code in sorted(macro_wanted.items()):
    if rises[code]:
        clocked_macros.setdefault(name, []).append(f"{pin} {rises[code]}")
for name, pins in clocked_macros.items():
    print(f"idle_clocks: macro {name} clocked in the idle window, rising edges: {', '.join(pins)}")
if macro_pins:
    judged = "must get none" if arguments.macros_must_idle else "reported, not judged"
    print(f"idle_clocks: {len(clocked_macros)} of {len(macro_pins)} macros clocked in the idle window ({judged})")

edges_of = dict(clocked)
for name in used:
    if name not in flops:
        fail(f"the used spare flop {name} is not a flop of {arguments.netlist}")
    print(f"idle_clocks: used spare flop {name}: {edges_of.get(name, 0)} clock edges in the idle window")

quiet = len(flops) - len(clocked)
share = 100.0 * quiet / len(flops)
outside = sum(1 for name, _ in clocked if not allowed(name))
print(f"idle_clocks: {len(clocked)} clocked flops, {outside} of them outside the list of units clocked in idle")
print(f"idle_clocks: {share:.1f}% of {len(flops)} flops get no clock edge in the idle window ({len(clocked)} clocked), "
      f"at least {arguments.limit:g}%")
if arguments.max_clocked is not None:
    print(f"idle_clocks: {len(clocked)} flops clocked in the idle window, at most {arguments.max_clocked}")
reasons = []
if arguments.only_allowed and outside:
    reasons.append(f"{outside} clocked flops outside the list of units clocked in idle "
                   f"({', '.join(name for name, _ in clocked if not allowed(name))[:200]})")
if arguments.max_clocked is not None and len(clocked) > arguments.max_clocked:
    reasons.append(f"{len(clocked)} flops clocked in the idle window, more than {arguments.max_clocked}")
idle_used = [name for name in used if name not in edges_of]
if idle_used:
    reasons.append(f"the used spare flops {', '.join(idle_used)} get no clock edge in the idle window, so they cannot be written there")
if share < arguments.limit:
    reasons.append(f"{share:.1f}% of the flops get no clock edge, fewer than {arguments.limit:g}%")
if arguments.macros_must_idle and clocked_macros:
    reasons.append(f"{len(clocked_macros)} macros clocked in the idle window ({', '.join(clocked_macros)})")
if reasons:
    fail("; ".join(reasons))
print("idle_clocks: PASS")
