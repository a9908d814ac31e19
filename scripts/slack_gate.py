#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_gate.py  Fails on flow slack or markers not pending
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

STAGES = ("final", "route", "grt", "cts", "place")


def slack_keys(figures):
    return [key for key in figures if key.endswith("_ps") and "wns" in key]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            continue
        figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("levels", nargs="+")
args = parser.parse_args()

pending = read_pending(pathlib.Path(args.pending))
misses = 0
checked = 0

for level in args.levels:
    reports = pathlib.Path(args.build) / level / "reports"
    # Only the last stage that ran is held to it: earlier stages are repaired later
    summaries = [path for stage in STAGES for path in sorted(reports.glob(f"*{stage}_summary.txt"))]
    if not summaries:
        print(f"FAIL {level}: no stage summary under {reports}")
        misses += 1
        continue

    for summary in summaries[:1]:
        stage = summary.name[: -len("_summary.txt")].removeprefix("top_")
        figures = read_summary(summary)
        for key in [key for key in figures if key.endswith("_violations")]:
            checked += 1
            row = f"{level}_{stage}_{key}"
            if figures[key] == "0":
                print(f"pass {level} {stage} {key} 0")
            elif row in pending:
                print(f"open {level} {stage} {key} {figures[key]} (pending: {row})")
            else:
                print(f"FAIL {level} {stage} {key} {figures[key]}, not listed as {row}")
                misses += 1

        found = slack_keys(figures)
        if not found:
            print(f"FAIL {level} {stage}: no slack figure in {summary.name}")
            misses += 1
            continue

        for key in found:
            checked += 1
            try:
                slack = float(figures[key])
            except ValueError:
                print(f"FAIL {level} {stage}: unreadable {key} '{figures[key]}'")
                misses += 1
                continue

            # Own pending rows carry no colon: LEVEL_STAGE_KEY, e.g. mcp_slice_place_wns_ps
            row = f"{level}_{stage}_{key}"
            if slack >= 0:
                print(f"pass {level} {stage} {key} {slack:+.1f} ps")
            elif row in pending:
                print(f"open {level} {stage} {key} {slack:+.1f} ps (pending: {row})")
            else:
                print(f"FAIL {level} {stage} {key} {slack:+.1f} ps, not listed as {row}")
                misses += 1

if checked == 0:
    print("FAIL no slack figure read")
    misses += 1

sys.exit(1 if misses else 0)
