import fnmatch
import re
import sys

# A planted fault for the check of the timing models: a copy of a Liberty
# model with the delay tables of the pins that match a pattern scaled by a
# factor, so that their clock-to-output arcs come out short.
source, target, pattern, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

pin = None
in_delay_table = False
scaled = 0
lines = []
with open(source) as handle:
    for line in handle:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*(cell_rise|cell_fall)\(", line):
            in_delay_table = pin is not None and fnmatch.fnmatchcase(pin, pattern)
        elif in_delay_table and "}" in line:
            in_delay_table = False
        elif in_delay_table and '"' in line:
            head, body, tail = line.split('"', 2)
            values = [float(value) * factor for value in body.split(",")]
            line = head + '"' + ",".join(f"{value:.2f}" for value in values) + '"' + tail
            scaled += len(values)
        lines.append(line)

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"model_short_arcs: {scaled} delay values of the pins {pattern} scaled by {factor} in {target}")
if scaled == 0:
    sys.exit(1)
