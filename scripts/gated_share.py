import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, pin_directions, read_design

parser = argparse.ArgumentParser(description="share of the flops of a flat netlist or DEF that a clock gate drives")
parser.add_argument("design", help="netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=90.0, help="least share in percent")
parser.add_argument("--target", type=float, help="least share in percent that the release sets itself")
parser.add_argument("--used", help="the spares that a change after release puts to use (patch cell, spare, master, box)")
arguments = parser.parse_args()

# A spare flop that a change uses is counted like any other flop, by its
# clock; the change lists it, so the check names it.
spare_flop = re.compile(r"^spare_[rb]\d+_c\d+_sdfh_\d+$")
used = []
if arguments.used:
    print(f"gating: read {arguments.used}")
    try:
        with open(arguments.used) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.strip() and not line.startswith("#") and len(fields) >= 2 and spare_flop.match(fields[1]):
                    used.append(fields[1])
    except OSError as error:
        print(f"gating: FAIL, {error}")
        sys.exit(1)

try:
    platform_dir = os.environ["PLATFORM_DIR"]
    for lef in sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef"))):
        print(f"gating: read {lef}")
    directions = pin_directions(platform_dir)
    print(f"gating: read {arguments.design}")
    design = read_design(arguments.design)
except KeyError:
    print("gating: FAIL, PLATFORM_DIR is not set")
    sys.exit(1)
except (NetlistError, OSError) as error:
    print(f"gating: FAIL, {error}")
    sys.exit(1)

drivers = {}
for name, (master, pins) in design.instances.items():
    if master not in directions:
        print(f"gating: FAIL, {name} is of {master}, which no LEF describes")
        sys.exit(1)
    for pin, net in pins.items():
        if directions[master].get(pin) == "output":
            drivers[design.net(net)] = name


def constant_one(net):
    net = design.net(net)
    if re.fullmatch(r"1'b1", net):
        return True
    driver = drivers.get(net)
    return driver is not None and design.instances[driver][0].startswith("TIEHI")


# each flop's clock pin, back through buffers and inverters to a gate or a port
flops = [name for name, (master, _) in design.instances.items() if re.match(r"^S?DFF|^SDF", master)]
gated = 0
by_source = {}
sources = {}
for flop in flops:
    net = design.net(design.instances[flop][1].get("CLK", ""))
    source = None
    for _ in range(100):
        if design.ports.get(net) == "input":
            source = f"port {net}"
            break
        driver = drivers.get(net)
        if driver is None:
            source = "an undriven net"
            break
        master, pins = design.instances[driver]
        if master.startswith("ICG"):
            source = "a gate with its enable tied high" if constant_one(pins.get("ENA", "")) else "gate"
            break
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            source = f"a {master} cell"
            break
        net = design.net(pins.get("A", ""))
    if source == "gate":
        gated += 1
    else:
        by_source[source] = by_source.get(source, 0) + 1
    sources[flop] = source

if not flops:
    print(f"gating: FAIL, no flop in {arguments.design}")
    sys.exit(1)
share = 100.0 * gated / len(flops)
ungated = ", ".join(f"{count} from {source}" for source, count in sorted(by_source.items()))
faults = []
spares = [flop for flop in flops if spare_flop.match(flop)]
for flop in used:
    if flop not in sources:
        faults.append(f"the used spare flop {flop} is not in the netlist")
    else:
        print(f"gating: used spare flop {flop}: {'behind a clock gate' if sources[flop] == 'gate' else 'ungated, from ' + sources[flop]}")
print(f"gating: {len(spares)} spare flops, {len(spares) - len(used)} free and {len(used)} used; "
      f"{sum(1 for flop in spares if flop not in used and sources[flop] == 'gate')} free ones behind a clock gate")
if share < arguments.limit:
    faults.append(f"{share:.1f}% behind a clock gate, less than {arguments.limit:g}%")
target = ""
if arguments.target is not None:
    target = f", the release's target at least {arguments.target:g}%"
    if share < arguments.target:
        faults.append(f"{share:.1f}% behind a clock gate, less than the release's {arguments.target:g}%")
verdict = "FAIL" if faults else "PASS"
print(f"gating: {share:.1f}% of {len(flops)} flops behind a clock gate (ungated: {ungated or 'none'}), at least {arguments.limit:g}%{target}: {verdict}")
for fault in faults:
    print(f"gating: FAIL, {fault}")
sys.exit(0 if verdict == "PASS" else 1)
