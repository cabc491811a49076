import argparse
import fnmatch
import glob
import os
import re
import sys

from netlist import NetlistError, pin_directions, read_design

parser = argparse.ArgumentParser(description="scan chains of a flat netlist, as plusargs of the scan flush bench")
parser.add_argument("netlist")
parser.add_argument("plusargs", help="file to write")
parser.add_argument("--chains", type=int, help="number of chains that the netlist must have")
parser.add_argument("--used", help="the spares that a change after release puts to use (patch cell, spare, master, box)")
parser.add_argument("--holder", default="u_seq.control_enable*",
                    help="pattern of the flop whose chain must take every used spare flop")
parser.add_argument("--neighbour", default="u_seq.*",
                    help="pattern of the flops on either side of a used spare flop, which must take their clock ungated")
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
orders = []
chain = 0
while f"scan_out[{chain}]" in design.ports:
    net = design.net(f"scan_out[{chain}]")
    flops = 0
    inversions = 0
    orders.append([])
    while design.ports.get(net) != "input":
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"scan: FAIL, chain {chain} meets the undriven net {net}")
        master, pins = design.instances[driver]
        if "SI" in pins:
            flops += 1
            chained.add(driver)
            orders[-1].append(driver)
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
if arguments.chains is not None and chain != arguments.chains:
    faults.append(f"{chain} chains, not {arguments.chains}")


# the clock port of a flop and the clock gates on the way, back through
# buffers and inverters
def clock_of(flop):
    net = design.net(design.instances[flop][1].get("CLK", ""))
    gates = []
    for _ in range(100):
        if design.ports.get(net) == "input":
            return net, gates
        driver = drivers.get(net)
        if driver is None:
            return None, gates
        master, pins = design.instances[driver]
        if master.startswith("ICG"):
            gates.append(driver)
            net = design.net(pins.get("CLK", ""))
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = design.net(pins.get("A", ""))
        else:
            return None, gates
    return None, gates


# A spare flop put to use by a change after release takes a hop between two
# ungated flops of the sequencer, in the chain that holds the sequencer's
# control register: a hop beside a gated or another clock's flop would need
# hold in shift that the spares cannot give.
used = []
if arguments.used:
    print(f"scan: read {arguments.used}")
    with open(arguments.used) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.strip() and not line.startswith("#") and len(fields) >= 2 and spare_flop.match(fields[1]):
                used.append(fields[1])
holders = {index for index, order in enumerate(orders) for flop in order if fnmatch.fnmatchcase(flop, arguments.holder)}
for flop in used:
    where = [index for index, order in enumerate(orders) if flop in order]
    if flop not in design.instances:
        faults.append(f"the used spare flop {flop} is not in the netlist")
        continue
    if not where:
        continue
    index = where[0]
    order = orders[index]
    position = order.index(flop)
    after = order[position - 1] if position > 0 else f"scan_out[{index}]"
    before = order[position + 1] if position + 1 < len(order) else f"scan_in[{index}]"
    port, gates = clock_of(flop)
    text_clock = f"clocked from {port or 'no port'}" + (f" below {', '.join(gates)}" if gates else ", ungated")
    print(f"scan: used spare flop {flop} on chain {index} ({len(order)} flops), {position + 1} from its scan output, "
          f"between {before} and {after}; {text_clock}")
    if index not in holders:
        faults.append(f"{flop}, a used spare flop, is on chain {index}, which holds no flop of {arguments.holder}")
    if gates or port is None:
        faults.append(f"{flop}, a used spare flop, is {text_clock}, not on an ungated clock net")
    for neighbour in (before, after):
        if neighbour not in design.instances or not fnmatch.fnmatchcase(neighbour, arguments.neighbour):
            faults.append(f"{flop}, a used spare flop, takes a hop beside {neighbour}, which is not a flop of {arguments.neighbour}")
            continue
        neighbour_port, neighbour_gates = clock_of(neighbour)
        if neighbour_gates or neighbour_port != port:
            faults.append(f"{flop}, a used spare flop clocked from {port}, takes a hop beside {neighbour}, which is clocked from "
                          f"{neighbour_port}" + (f" below {', '.join(neighbour_gates)}" if neighbour_gates else ""))
if not holders and used:
    faults.append(f"no chain holds a flop of {arguments.holder}")
print(f"scan: {len(chained)} flops on {chain} chains; {len(left_out)} unused spare flops left out (D, SE and SI on a spare tie net)"
      + (f"; {len(used)} used spare flops ({', '.join(used)})" if arguments.used else ""))
for fault in faults:
    print(f"scan: {fault}")
outside_faults = [fault for fault in faults if fault.endswith("is outside the chains")]
if outside_faults:
    sys.exit(f"scan: FAIL, {len(outside_faults)} flops outside the chains: {', '.join(fault.split()[0] for fault in outside_faults[:5])}")
if faults:
    sys.exit(f"scan: FAIL, {faults[0]}")
with open(arguments.plusargs, "w") as handle:
    handle.write(f"+chains={chain}\n" + "\n".join(lines) + "\n")
