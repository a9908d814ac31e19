#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in a laid-out design
# ----------------------------------------------------------------------------
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt share: {message}")
    sys.exit(1)


def count_cells(path):
    """Logic cells by Vt, and instances by master, from a DEF's components."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    items = [item.split() for item in section.group(2).split(";") if item.strip()]
    if len(items) != int(section.group(1)):
        fail(f"{path}: {len(items)} components read of {section.group(1)}")

    vt = {"R": 0, "L": 0, "SL": 0}
    masters = {}
    for words in items:
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unparsed component: {' '.join(words[:4])}")
        master = words[2]
        masters[master] = masters.get(master, 0) + 1
        flavour = CELL.search(master)
        if flavour and not PHYSICAL.match(master):
            vt[flavour.group(1)] += 1
    return vt, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block, counted once for each instance")
    args = parser.parse_args()

    vt, masters = count_cells(args.def_file)
    rows = [("own cells", vt)]

    # Hardened blocks add their cells once for each placed copy.
    total = dict(vt)
    for entry in args.block:
        master, _, path = entry.partition("=")
        copies = masters.get(master, 0)
        if not path or copies == 0:
            fail(f"--block {entry}: no instance of {master} in {args.def_file}")
        block_vt, _ = count_cells(path)
        rows.append((f"{master} x {copies}", {k: v * copies for k, v in block_vt.items()}))
        for key in total:
            total[key] += block_vt[key] * copies
    if len(rows) > 1:
        rows.append(("whole design", total))

    print(f"{'cells':<22}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'all':>9}{'SLVT share':>12}")
    for name, counts in rows:
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print(f"{name:<22}{counts['R']:>9}{counts['L']:>9}{counts['SL']:>9}{cells:>9}{share:>11.1f}%")

    cells = sum(total.values())
    if cells == 0:
        fail(f"{args.def_file}: no logic cells")
    share = 100.0 * total["SL"] / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"slvt share {verdict}  {share:.1f}% of {cells} cells (limit {args.limit:g}%)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
