#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop_reset.py  Four-state reset simulation of the top, RTL or netlist
# ----------------------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ORDERS = ("together", "core_first", "apb_first")


def fail(message):
    print(f"xprop reset: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def package_value(text, name):
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        fail(f"the package has no {name}")
    return int(found.group(1))


# The kit's cell models exist for the regular Vt only, which shares its
# function with the other two.
def regular_vt(text):
    return re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files, the package first")
    source.add_argument("--netlist", help="netlist of mcp_top")
    parser.add_argument("--slice-netlist", help="netlist of mcp_slice, with --netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--orders", nargs="+", choices=ORDERS, default=list(ORDERS))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    files = [str(p) for p in sorted(Path(args.cells).glob("*.v")) if p.name != "dff.v"]
    files += args.models
    if args.rtl:
        package = read(args.rtl[0])
        width = 6 * package_value(package, "SCAN_SLICE_CHAINS") + package_value(package, "SCAN_TOP_CHAINS")
        files += args.rtl
    else:
        if not args.slice_netlist:
            fail("--netlist needs --slice-netlist")
        text = read(args.netlist)
        found = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
        if not found:
            fail(f"{args.netlist}: no scan_in bus")
        width = int(found.group(1)) + 1
        for index, path in enumerate([args.netlist, args.slice_netlist]):
            copy = work / f"netlist_{index}.v"
            copy.write_text(regular_vt(read(path)))
            files.append(str(copy))
    files.append(args.testbench)
    (work / "files.f").write_text("\n".join([f"+define+SCAN_WIDTH={width}"] + files) + "\n")

    # One simulation for each release order
    failed = 0
    for order in args.orders:
        log = work / f"{order}.log"
        start = time.monotonic()
        try:
            with open(log, "w") as out:
                run = subprocess.run(shlex.split(args.simulator) + [str(work / "files.f"), f"+release={order}"],
                                     stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            fail(f"cannot start the simulator: {error.strerror}")
        seconds = time.monotonic() - start

        text = log.read_text()
        verdict = re.search(rf"^xprop reset {order}: (pass, .*)$", text, re.M)
        if code == 0 and verdict:
            print(f"{order:<12}{verdict.group(1)}  ({seconds:.0f} s)")
            continue
        failed += 1
        lines = [line for line in text.splitlines() if "xprop reset" in line]
        print(f"{order:<12}FAIL, simulator exit {code} ({seconds:.0f} s), see {log}")
        for line in lines[:6] + lines[-1:]:
            print(f"            {line}")

    kind = "RTL" if args.rtl else "netlist"
    print(f"xprop reset mcp_top {kind}: {len(args.orders) - failed} of {len(args.orders)} release orders pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
