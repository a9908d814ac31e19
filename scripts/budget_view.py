#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_view.py  Slice timing view held to the port budgets
# ----------------------------------------------------------------------------
"""Writes a copy of a slice timing view whose port timing is that of the
port budgets.

The view that the layout tool writes gives each input the setup and hold
requirement of the slice's own paths behind it, and each output its real
clock-to-output delay, so where a path has slack the top may use more of the
period than the budget leaves it. Each input's setup and hold tables are
moved by that input's own slack at the corner, and on the outputs named,
the late clock-to-output arc is moved later by the output's setup slack and
the early one earlier by its hold slack. Slacks are clipped at zero, so the
top closes on the budget or on the real timing, whichever is the stricter.
"""
import argparse
import fnmatch
import math
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{")
DELAY_TABLES = ("cell_rise", "cell_fall")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                fail(f"{path}:{number}: expected pin, direction, setup slack and hold slack: {line.strip()}")
            name, direction, setup, hold = fields
            try:
                slacks[name] = (direction, float(setup), float(hold))
            except ValueError:
                fail(f"{path}:{number}: slack is not a number: {line.strip()}")
    if not any(direction == "input" for direction, _, _ in slacks.values()):
        fail(f"{path}: no input slacks")
    return slacks


def shift_numbers(text, amount):
    head, quote, rest = text.partition('"')
    if not quote:
        return text
    body, quote, tail = rest.rpartition('"')
    body = NUMBER.sub(lambda match: f"{float(match.group()) + amount:.4f}", body)
    return f'{head}"{body}"{tail}'


def first_number(text):
    match = NUMBER.search(text.partition('"')[2])
    if not match:
        fail(f"no number in table line: {text.strip()}")
    return float(match.group())


def read_groups(lines):
    """Timing groups of each pin: type, and the lines of each table's values."""
    groups = {}
    pin = None
    group = None
    table = None
    in_values = False
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            group = None
            continue
        if pin is None:
            continue
        if "timing()" in line:
            group = {"type": None, "tables": {}}
            groups.setdefault(pin, []).append(group)
            table = None
            continue
        if group is None:
            continue
        match = TIMING_TYPE.match(line)
        if match:
            group["type"] = match.group(1)
            continue
        match = TABLE.match(line)
        if match and "values(" not in line:
            table = match.group(1)
            continue
        if "values(" in line:
            in_values = True
        if in_values and table is not None:
            group["tables"].setdefault(table, []).append(index)
        if in_values and ");" in line:
            in_values = False
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing view of one corner")
    parser.add_argument("--slacks", required=True, help="pin, direction, setup and hold slack at that corner")
    parser.add_argument("--outputs", nargs="*", default=[], help="patterns of the outputs held to their budgets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    with open(args.lib) as handle:
        lines = handle.readlines()
    groups = read_groups(lines)

    moved_inputs = set()
    moved_outputs = set()
    for name, (direction, setup, hold) in slacks.items():
        if direction == "input":
            for group in groups.get(name, []):
                if group["type"] not in ("setup_rising", "hold_rising"):
                    continue
                slack = setup if group["type"] == "setup_rising" else hold
                if not math.isfinite(slack):
                    continue
                for index in group["tables"].get("rise_constraint", []) + group["tables"].get("fall_constraint", []):
                    lines[index] = shift_numbers(lines[index], max(slack, 0.0))
                moved_inputs.add(name)
            if (math.isfinite(setup) or math.isfinite(hold)) and name not in moved_inputs:
                fail(f"input {name} has a slack and no setup or hold check in {args.lib}")
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.outputs):
            continue
        arcs = [group for group in groups.get(name, []) if group["type"] == "rising_edge"]
        if not arcs or not all("cell_rise" in arc["tables"] and "cell_fall" in arc["tables"] for arc in arcs):
            fail(f"output {name} has no clock-to-output arc with rise and fall delays in {args.lib}")
        if not (math.isfinite(setup) and math.isfinite(hold)):
            continue
        if len(arcs) == 1:
            fail(f"output {name} has one clock-to-output arc in {args.lib}, so early and late cannot be moved apart")
        arcs.sort(key=lambda arc: first_number(lines[arc["tables"]["cell_rise"][0]]))
        for arc, amount in ((arcs[0], -max(hold, 0.0)), (arcs[-1], max(setup, 0.0))):
            for table in DELAY_TABLES:
                for index in arc["tables"][table]:
                    lines[index] = shift_numbers(lines[index], amount)
        moved_outputs.add(name)

    if args.outputs and not moved_outputs:
        fail(f"no output of {' '.join(args.outputs)} was moved in {args.lib}")
    lines.insert(0, f"/* Generated by scripts/budget_view.py from {args.lib} and {args.slacks} */\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.out}: {len(moved_inputs)} inputs and {len(moved_outputs)} outputs moved to their budgets")


if __name__ == "__main__":
    main()
