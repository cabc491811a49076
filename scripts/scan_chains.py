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
with open(arguments.plusargs, "w") as handle:
    handle.write(f"+chains={chain}\n" + "\n".join(lines) + "\n")
