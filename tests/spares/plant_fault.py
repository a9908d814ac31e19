#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fault.py  Copy of a DEF with one spare's output on a net
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spare", required=True, help="instance whose output pin is connected")
    parser.add_argument("--pin", default="Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets or f"- {args.spare} " not in text:
        sys.exit(f"plant_fault: no NETS section or no {args.spare} in {args.def_file}")

    # The first signal net after the section's header takes the spare's output.
    first = re.compile(r"^    - (\S+)( \( .*)$", re.M).search(text, nets.end())
    if not first:
        sys.exit(f"plant_fault: no net in {args.def_file}")
    line = f"    - {first.group(1)} ( {args.spare} {args.pin} ){first.group(2)}"
    with open(args.out, "w") as out:
        out.write(text[:first.start()] + line + text[first.end():])
    print(f"plant_fault: {args.spare} {args.pin} joined to net {first.group(1)} in {args.out}")


if __name__ == "__main__":
    main()
