#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# listed_misses.py  A check's FAIL lines against its listed misses
# ----------------------------------------------------------------------------
# A FAIL line of the flat timing summaries passes when the list holds the
# same line with a figure no worse. Each kind of line names the direction in
# which its figure grows worse; a FAIL line of no known kind, in a report or
# in the list, fails the gate.
import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"

# (kind, pattern with the figure as its one group, +1 when worse upwards,
# -1 when worse downwards)
KINDS = [
    ("pins outside a budget",
     re.compile(rf"^FAIL \S+ \S+ \S+: {NUMBER} pins outside the budget$"), +1),
    ("port register skew",
     re.compile(rf"^FAIL \S+ .+ port registers: skew {NUMBER} ps over \S+ ps$"), +1),
    ("port margin",
     re.compile(rf"^FAIL \S+ \S+ (?:setup|hold) margin {NUMBER} ps against the port registers' clock$"), -1),
]


def parse(line):
    """The line's kind, key (the line without its figure), figure and direction, or None."""
    for kind, pattern, direction in KINDS:
        found = pattern.match(line)
        if found:
            key = line[:found.start(1)] + "#" + line[found.end(1):]
            return kind, key, float(found.group(1)), direction
    return None


def worse(figure, listed, direction):
    return figure > listed if direction > 0 else figure < listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    args = parser.parse_args()

    unparsed_list = []
    listed = {}
    try:
        list_lines = open(args.list).read().splitlines()
    except OSError as error:
        sys.exit(f"listed misses: cannot read {args.list}: {error.strerror}")
    for line in list_lines:
        if not line.startswith("FAIL"):
            continue
        parsed = parse(line.strip())
        if parsed is None:
            unparsed_list.append(line.strip())
            continue
        _, key, figure, _ = parsed
        listed[key] = figure

    misses = []
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"listed misses: cannot read {path}: {error.strerror}")
        misses += [line.strip() for line in lines if line.startswith("FAIL")]

    new = []
    unparsed = []
    for line in misses:
        parsed = parse(line)
        if parsed is None:
            unparsed.append(line)
            continue
        kind, key, figure, direction = parsed
        if key not in listed:
            new.append(line)
        elif worse(figure, listed[key], direction):
            new.append(f"{line} (worse than the listed {listed[key]:g}; a {kind} grows worse "
                       f"{'upwards' if direction > 0 else 'downwards'})")
        else:
            print(f"listed miss: {line}")
    for line in new:
        print(f"NEW MISS: {line}")
    for line in unparsed:
        print(f"UNPARSED FAIL LINE: {line}")
    for line in unparsed_list:
        print(f"UNPARSED LISTED LINE: {line}")
    print(f"listed misses: {len(misses) - len(new) - len(unparsed)} listed, {len(new)} new, "
          f"{len(unparsed) + len(unparsed_list)} unparsed")
    return 1 if new or unparsed or unparsed_list else 0


if __name__ == "__main__":
    sys.exit(main())
