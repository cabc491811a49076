import argparse
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(description="the CI steps of each design, side by side within a number of cores")
parser.add_argument("--cores", type=int, required=True, help="threads that the running steps may take together")
parser.add_argument("--threads", action="append", default=[], metavar="STEP:N",
                    help="threads that a step takes, as its recipe pins them; every other step takes one")
parser.add_argument("--placed", action="append", default=[], metavar="STEP",
                    help="a step that waits for the design's place step, as every step after place in its chain does")
parser.add_argument("--design", action="append", nargs="+", required=True, metavar="WORD",
                    help="name, design file, log folder, then the design's chains, each its steps joined by +")
parser.add_argument("--make", default="make")
arguments = parser.parse_args()

threads = {}
for entry in arguments.threads:
    step, count = entry.split(":")
    threads[step] = min(int(count), arguments.cores)


class Step:
    def __init__(self, design, name, rank, after):
        self.design = design
        self.name = name
        self.rank = rank
        self.after = after
        self.threads = threads.get(name, 1)
        self.needs_place = False
        self.result = None
        self.seconds = 0
        self.process = None


designs = []
steps = []
for words in arguments.design:
    if len(words) < 4:
        sys.exit(f"ci: --design needs a name, a design file, a log folder and chains, not {' '.join(words)}")
    name, design_file, folder, *chains = words
    period = json.loads(Path(design_file).read_text())["clocks"][0]["period_ns"]
    designs.append({"name": name, "file": design_file, "folder": Path(folder), "period": period})
    own = []
    for rank, chain in enumerate(chains):
        after = None
        for step_name in chain.split("+"):
            step = Step(name, step_name, rank, after)
            step.needs_place = step_name in arguments.placed or (after is not None and (after.name == "place" or after.needs_place))
            own.append(step)
            after = step
    place = next((step for step in own if step.name == "place"), None)
    if place is None and any(step.needs_place for step in own):
        sys.exit(f"ci: {name} has steps that wait for its placement and no place step")
    for step in own:
        step.place = place
    steps += own

# the first chain of every design first, then the second of every design, and so on
order = {design["name"]: index for index, design in enumerate(designs)}
steps.sort(key=lambda step: (step.rank, order[step.design]))
folders = {design["name"]: design["folder"] for design in designs}
files = {design["name"]: design["file"] for design in designs}

for design in designs:
    design["folder"].mkdir(parents=True, exist_ok=True)
    for old in list(design["folder"].glob("*.log")) + list(design["folder"].glob("*.status")):
        old.unlink()
    print(f"ci: {design['name']}: {design['file']} (clk {design['period']:.3f} ns), signoff/{design['name']}.toml, logs in {design['folder']}")
print(f"ci: {len(steps)} steps of {' and '.join(design['name'] for design in designs)} on {arguments.cores} cores")
sys.stdout.flush()

passed = 0
failed = 0


def report(step):
    global passed, failed
    log = folders[step.design] / f"{step.name}.log"
    if step.result == "not run":
        print(f"ci: {step.design} {step.name} FAIL, not run because place failed")
    else:
        print(f"ci: {step.design} {step.name} {step.result} in {step.seconds:.0f} s (started at {step.start - begin:.0f} s), log {log}")
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        for line in lines[-3 if step.result == "PASS" else -25:]:
            print(f"    {line}")
    if step.result == "PASS":
        passed += 1
    else:
        failed += 1
    sys.stdout.flush()


running = {}


def stop(number, frame):
    for step in running.values():
        os.killpg(step.process.pid, signal.SIGTERM)
    sys.exit(f"ci: stopped by signal {number}")


signal.signal(signal.SIGTERM, stop)
signal.signal(signal.SIGINT, stop)

begin = time.monotonic()
free = arguments.cores
while any(step.result is None for step in steps):
    for step in steps:
        if step.result is not None or step.process is not None:
            continue
        if step.after is not None and step.after.result is None:
            continue
        if step.needs_place and step.place.result is None:
            continue
        if step.needs_place and step.place.result != "PASS":
            step.result = "not run"
            report(step)
            continue
        if step.threads > free:
            continue
        log = open(folders[step.design] / f"{step.name}.log", "w")
        step.process = subprocess.Popen([arguments.make, "-s", "--no-print-directory", f"ci-{step.name}", f"DESIGN_FILE={files[step.design]}"],
                                        stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        log.close()
        step.start = time.monotonic()
        running[step.process.pid] = step
        free -= step.threads
    if not running:
        if any(step.result is None for step in steps):
            sys.exit("ci: steps are left that can never start")
        break
    pid, status = os.wait()
    step = running.pop(pid, None)
    if step is None:
        continue
    step.seconds = time.monotonic() - step.start
    step.result = "PASS" if os.waitstatus_to_exitcode(status) == 0 else "FAIL"
    free += step.threads
    report(step)

print(f"ci: {len(steps)} steps in {time.monotonic() - begin:.0f} s")
print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
