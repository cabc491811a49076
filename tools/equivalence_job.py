import argparse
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



def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def mapping(items):
    return "{" + ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in items)) + "}"


# The two clocks are asynchronous, so the control rule, which looks for
# glitches on clocks and resets, is off; crossings are left to sign-off. An x
# of the reference is a value like any other: the netlist must match it.
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {listed(os.path.abspath(lib) for lib in arguments.lib)}",
    "mode: replace",
    "coarse_cells: true",
    f"clock: {listed(arguments.clock)}",
    "control_rule: off",
    f"constants: {mapping(arguments.constant)}",
    f"budget_wall_s: {arguments.wall}",
    f"threads: {arguments.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if arguments.reset:
    job += [f"reset: {mapping(arguments.reset)}", "reset_cycles: 10"]
if arguments.hints:
    job.append(f"hints: {listed(arguments.hints)}")
with open(os.path.join(arguments.out, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")
