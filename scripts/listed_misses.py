#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# listed_misses.py  A check's FAIL lines against its listed misses
# ----------------------------------------------------------------------------
import argparse
import re
import sys

FIGURE = re.compile(r"(-?\d+(?:\.\d+)?) ps")


def key_and_figure(line):
    found = FIGURE.search(line)
    if not found:
        return line, None
    return line[:found.start()] + line[found.end():], float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    args = parser.parse_args()

    listed = {}
    for line in open(args.list):
        if line.startswith("FAIL"):
            key, figure = key_and_figure(line.strip())
            listed[key] = figure

    misses = []
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"listed misses: cannot read {path}: {error.strerror}")
        misses += [line.strip() for line in lines if line.startswith("FAIL")]

    # A listed miss passes while its figure is no worse. Skews and overruns
    # grow worse upwards.
    unlisted = []
    for line in misses:
        key, figure = key_and_figure(line)
        if key not in listed or (figure is not None and listed[key] is not None and figure > listed[key]):
            unlisted.append(line)
        else:
            print(f"listed miss: {line}")
    for line in unlisted:
        print(f"NEW MISS: {line}")
    print(f"listed misses: {len(misses) - len(unlisted)} listed, {len(unlisted)} new")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
