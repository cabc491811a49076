import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, pin_directions, read_design

parser = argparse.ArgumentParser(description="share of the flops of a flat netlist or DEF that a clock gate drives")
parser.add_argument("design", help="netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=90.0, help="least share in percent")
arguments = parser.parse_args()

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

if not flops:
    print(f"gating: FAIL, no flop in {arguments.design}")
    sys.exit(1)
share = 100.0 * gated / len(flops)
ungated = ", ".join(f"{count} from {source}" for source, count in sorted(by_source.items()))
verdict = "PASS" if share >= arguments.limit else "FAIL"
print(f"gating: {share:.1f}% of {len(flops)} flops behind a clock gate (ungated: {ungated or 'none'}), at least {arguments.limit:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
