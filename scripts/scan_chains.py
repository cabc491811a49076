import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, pin_directions, read_design

parser = argparse.ArgumentParser(description="scan chains of a flat netlist, as plusargs of the scan flush bench")
parser.add_argument("netlist")
parser.add_argument("plusargs", help="file to write")
arguments = parser.parse_args()

try:
    for lef in sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "lef", "*.lef"))):
        print(f"scan: read {lef}")
    directions = pin_directions(os.environ["PLATFORM_DIR"])
    print(f"scan: read {arguments.netlist}")
    design = read_design(arguments.netlist)
except KeyError:
    sys.exit("scan: FAIL, PLATFORM_DIR is not set")
except (NetlistError, OSError) as error:
    sys.exit(f"scan: FAIL, {error}")

drivers = {}
for name, (master, pins) in design.instances.items():
    for pin, net in pins.items():
        if directions.get(master, {}).get(pin) == "output":
            drivers[design.net(net)] = name

# each chain back from its scan output: flops through SI, buffers and inverters through A
lines = []
chained = set()
chain = 0
while f"scan_out[{chain}]" in design.ports:
    net = design.net(f"scan_out[{chain}]")
    flops = 0
    inversions = 0
    while design.ports.get(net) != "input":
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"scan: FAIL, chain {chain} meets the undriven net {net}")
        master, pins = design.instances[driver]
        if "SI" in pins:
            flops += 1
            chained.add(driver)
            inversions += 1 if "QN" in pins else 0
            net = design.net(pins["SI"])
        elif re.match(r"^(BUF|INV)", master):
            inversions += 1 if master.startswith("INV") else 0
            net = design.net(pins["A"])
        else:
            sys.exit(f"scan: FAIL, chain {chain} meets {driver} ({master}), which is no scan flop, buffer or inverter")
    if net != f"scan_in[{chain}]":
        sys.exit(f"scan: FAIL, chain {chain} starts at {net}")
    print(f"scan: chain {chain}, {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    lines.append(f"+length_{chain}={flops} +invert_{chain}={inversions % 2}")
    chain += 1
if chain == 0:
    sys.exit(f"scan: FAIL, {arguments.netlist} has no scan_out port")

# Flops outside the chains. Only a spare flop that is still unused, with D,
# SE and SI on a spare group's tie net, may stay out: a spare flop put to use
# must be stitched like any other flop.
spare_flop = re.compile(r"^spare_[rb]\d+_c\d+_sdfh_\d+$")
spare_tie = re.compile(r"^spare_[rb]\d+_c\d+_tie_low$")
outside = sorted(name for name, (master, _) in design.instances.items()
                 if re.match(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)", master) and name not in chained)
left_out = []
faults = []
for name in outside:
    master, pins = design.instances[name]
    untied = [f"{pin} on {design.net(pins[pin]) if pins.get(pin) else 'nothing'}"
              for pin in ("D", "SE", "SI") if not spare_tie.match(design.net(pins.get(pin, "")))]
    if spare_flop.match(name) and not untied:
        left_out.append(name)
    elif spare_flop.match(name):
        faults.append(f"{name} ({master}), a spare flop put to use ({', '.join(untied)}), is outside the chains")
    else:
        faults.append(f"{name} ({master}) is outside the chains")
print(f"scan: {len(chained)} flops on {chain} chains; {len(left_out)} unused spare flops left out (D, SE and SI on a spare tie net)")
for fault in faults:
    print(f"scan: {fault}")
if faults:
    sys.exit(f"scan: FAIL, {len(faults)} flops outside the chains: {', '.join(fault.split()[0] for fault in faults[:5])}")
with open(arguments.plusargs, "w") as handle:
    handle.write(f"+chains={chain}\n" + "\n".join(lines) + "\n")
