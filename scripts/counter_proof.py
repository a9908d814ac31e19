#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# counter_proof.py  Proof of the saturating event counter over every state
# ----------------------------------------------------------------------------
"""Prove the event counter's rules (tests/formal/event_counter_formal.sv).

The proof runs by induction from any state, so it covers the all-ones count
that no simulation reaches, and a cover run shows an event at that count.
The same proof then runs on a copy of the counter whose count wraps at all
ones, and must fail there. Any other outcome, an error or a time-out fails.
"""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

PROPERTIES = "tests/formal/event_counter_formal.sv"
SATURATE = "assign saturated   = incremented[WIDTH-1:0] | {WIDTH{incremented[WIDTH]}};"
WRAP = "assign saturated   = incremented[WIDTH-1:0];"


def job(rtl, properties):
    return f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 4

[engines]
smtbmc z3

[script]
read -formal {rtl.name} {properties.name}
prep -top event_counter_formal

[files]
{rtl.resolve()}
{properties.resolve()}
"""


def run(folder, name, rtl, properties, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    sby_file = folder / f"{name}.sby"
    sby_file.write_text(job(rtl, properties))
    results = {}
    for task in ("prove", "cover"):
        try:
            done = subprocess.run(["sby", "-f", sby_file.name, task], cwd=folder, capture_output=True,
                                  text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            results[task] = "TIMEOUT"
            continue
        (folder / f"{name}_{task}.log").write_text(done.stdout + done.stderr)
        status = re.findall(r"DONE \((\w+), rc=\d+\)", done.stdout)
        results[task] = status[-1] if status else "ERROR"
    return results


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl", default="rtl/mcp_event_counter.sv")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

work = pathlib.Path(args.work)
shutil.rmtree(work, ignore_errors=True)
rtl = pathlib.Path(args.rtl)
properties = pathlib.Path(PROPERTIES)
source = rtl.read_text()
if source.count(SATURATE) != 1:
    print(f"FAIL the saturating assignment was not found once in {rtl}")
    sys.exit(1)

good = run(work / "rtl", "counter", rtl, properties, args.timeout)
wrapping = work / "wrap" / "mcp_event_counter.sv"
wrapping.parent.mkdir(parents=True)
wrapping.write_text(source.replace(SATURATE, WRAP))
bad = run(work / "wrap", "counter", wrapping, properties, args.timeout)

failures = []
print(f"RTL counter: prove {good['prove']}, cover {good['cover']}")
print(f"copy that wraps at all ones: prove {bad['prove']}")
if good["prove"] != "PASS":
    failures.append("the proof of the RTL counter did not pass")
if good["cover"] != "PASS":
    failures.append("no event at the all-ones count was covered")
if bad["prove"] != "FAIL":
    failures.append("the proof did not fail on the copy that wraps")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS event counter: reset, clear, increment, hold and saturation proved over every state")
