#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_test.py  The listed-miss gate on listed figures made worse and better
# ----------------------------------------------------------------------------
# Runs scripts/listed_misses.py on a list of one FAIL line of each kind that
# the flat timing summaries carry, against reports with the same lines at
# worse, equal and better figures, and on lines that no list may pass. Each
# case must end with the exit it names; any other outcome fails the test.
import argparse
import os
import subprocess
import sys
import tempfile

LISTED = [
    "FAIL slow in_* setup margin -3.0 ps against the port registers' clock",
    "FAIL fast out* hold margin -2.0 ps against the port registers' clock",
    "FAIL fast out* port registers: skew 81.4 ps over 75 ps",
    "FAIL slow in_* and out* port registers: skew 78.0 ps over 75 ps",
    "FAIL slow u_slice0/cfg_* out_min: 3 pins outside the budget",
]

# (case, report lines, expected exit: 1 when the gate must fail)
CASES = [
    ("setup margin made worse", ["FAIL slow in_* setup margin -30.0 ps against the port registers' clock"], 1),
    ("setup margin made better", ["FAIL slow in_* setup margin -1.0 ps against the port registers' clock"], 0),
    ("setup margin as listed", ["FAIL slow in_* setup margin -3.0 ps against the port registers' clock"], 0),
    ("hold margin made worse", ["FAIL fast out* hold margin -2.5 ps against the port registers' clock"], 1),
    ("hold margin made better", ["FAIL fast out* hold margin -0.4 ps against the port registers' clock"], 0),
    ("group skew made worse", ["FAIL fast out* port registers: skew 85.0 ps over 75 ps"], 1),
    ("group skew made better", ["FAIL fast out* port registers: skew 80.0 ps over 75 ps"], 0),
    ("link skew made worse", ["FAIL slow in_* and out* port registers: skew 78.1 ps over 75 ps"], 1),
    ("link skew made better", ["FAIL slow in_* and out* port registers: skew 76.0 ps over 75 ps"], 0),
    ("pins outside a budget, more", ["FAIL slow u_slice0/cfg_* out_min: 4 pins outside the budget"], 1),
    ("pins outside a budget, fewer", ["FAIL slow u_slice0/cfg_* out_min: 1 pins outside the budget"], 0),
    ("margin of another corner", ["FAIL fast in_* setup margin -1.0 ps against the port registers' clock"], 1),
    ("nothing found", ["FAIL nothing found for in_* max paths at slow"], 1),
    ("line of no known kind", ["FAIL slow in_* setup margin unknown"], 1),
    ("every listed line as listed", LISTED, 0),
    ("one worse among listed lines", LISTED[1:] + [
        "FAIL slow in_* setup margin -3.1 ps against the port registers' clock"], 1),
    ("no FAIL line", ["PASS"], 0),
]


def run(script, work, listed, report):
    list_path = os.path.join(work, "list.txt")
    report_path = os.path.join(work, "report.txt")
    with open(list_path, "w") as file:
        file.write("# listed misses\n" + "".join(line + "\n" for line in listed))
    with open(report_path, "w") as file:
        file.write("mode corner scope figure value\n\n" + "".join(line + "\n" for line in report))
    result = subprocess.run([sys.executable, script, "--list", list_path, "--reports", report_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1:] or [result.stderr.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", default="scripts/listed_misses.py")
    args = parser.parse_args()

    cases = [(name, LISTED, report, expected) for name, report, expected in CASES]
    cases.append(("unparsed listed line", LISTED + ["FAIL slow in_* setup margin about -3 ps"],
                  ["PASS"], 1))
    wrong = 0
    with tempfile.TemporaryDirectory() as work:
        for name, listed, report, expected in cases:
            code, last = run(args.script, work, listed, report)
            outcome = "fail" if code else "pass"
            want = "fail" if expected else "pass"
            if code not in (0, 1) or outcome != want:
                wrong += 1
                verdict = "WRONG"
            else:
                verdict = "ok"
            print(f"{verdict:<6} {name:<32} gate: {outcome} (exit {code}), required: {want}; {last[0]}")
    print(f"listed-miss gate: {len(cases) - wrong} of {len(cases)} cases as required")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
