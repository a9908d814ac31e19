#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# groups_bench.py  The top-level testbench at each bank-group count G
# ----------------------------------------------------------------------------
# The RTL takes G from the package (2, 3 or 4; the design uses 3), and parts
# of it exist only for some G. For each G asked for, the package is copied
# with that G, the directed cases are written by the reference model for it,
# and every run of the testbench that design.json lists is simulated from a
# folder of its own, where the bench finds the cases. A run passes when the
# simulator exits 0, its last line is BENCH PASS and no line of the bench
# reports an error. Only the bench's own lines are quoted; the simulator's
# messages stay in each run's log.
#
# With --faults, each fault that the file lists (a G, an RTL file, a text that
# occurs in it once, and the text that replaces it) is planted in a copy of
# the file, and the check passes only when some run fails on each of them.
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
GROUPS_RE = re.compile(r"^(\s*localparam\s+int\s+G\s*=\s*)(\d+)(\s*;)", re.M)
WINDOW_RE = re.compile(r"^\s*localparam\s+int\s+W\s*=\s*256\s*\*\s*G\s*;", re.M)
ERROR_RE  = re.compile(r"^(ERROR at |BENCH FAIL)")


def fail(message):
    print(f"groups bench: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def prepare(groups, design, package, cells, models, fault, work):
    """Writes the package, the cases and the file list for one G."""
    folder = work / f"g{groups}"
    (folder / "rtl").mkdir(parents=True, exist_ok=True)

    if len(GROUPS_RE.findall(package)) != 1 or not WINDOW_RE.search(package):
        fail("the package does not hold one 'localparam int G' with W = 256 * G")
    (folder / "rtl" / "mcp_pkg.sv").write_text(GROUPS_RE.sub(rf"\g<1>{groups}\g<3>", package))

    cases = folder / "tests" / "cases"
    made = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--groups", str(groups),
                           "--out", str(cases)], capture_output=True, text=True)
    if made.returncode != 0:
        fail(f"the reference model wrote no cases for G = {groups}: {made.stderr.strip()}")

    rtl = design["files"]
    if not rtl or rtl[0] != "rtl/mcp_pkg.sv":
        fail("design.json does not list rtl/mcp_pkg.sv first")
    if fault and fault[0] not in rtl[1:]:
        fail(f"{fault[0]} is not an RTL file of design.json")
    files = [str(path) for path in sorted(Path(cells).glob("*.v")) if path.name != "dff.v"]
    if not files:
        fail(f"no cell models in {cells}")
    files += [str(ROOT / path) for path in models]
    files.append(str(folder / "rtl" / "mcp_pkg.sv"))
    for path in rtl[1:]:
        if fault and path == fault[0]:
            text = read(ROOT / path)
            if text.count(fault[1]) != 1:
                fail(f"the planted fault's line does not occur once in {path}")
            copy = folder / "rtl" / Path(path).name
            copy.write_text(text.replace(fault[1], fault[2]))
            files.append(str(copy))
        else:
            files.append(str(ROOT / path))
    files += [str(ROOT / path) for path in design["bench"]["files"]]
    (folder / "files.f").write_text("\n".join(files) + "\n")
    return folder


def simulate(folder, simulator, plusargs, period, timeout):
    name = run_name(plusargs)
    log = folder / f"{name.replace('=', '_').replace(',', '_')}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            run = subprocess.run(shlex.split(simulator) + [str(folder / "files.f")] + plusargs.split()
                                 + [f"+period_ns={period}"], cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                 timeout=timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"not started ({error.strerror})"
    seconds = time.monotonic() - start

    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if ERROR_RE.match(line)]
    last = lines[-1] if lines else ""
    passed = code == 0 and last == "BENCH PASS" and not errors
    return name, passed, code, seconds, errors, last, log


def describe(errors, last):
    """The first error line of the bench, or what the log lacks."""
    if errors:
        return errors[0]
    if last == "BENCH PASS":
        return "BENCH PASS last, with a non-zero exit"
    return "no bench error line and no BENCH PASS; the simulator's message is in the log"


def bench(groups_list, fault, design, package, args, work):
    """Every bench run at each G, with the fault planted if one is given."""
    jobs = []
    for groups in groups_list:
        folder = prepare(groups, design, package, args.cells, args.models, fault, work)
        jobs += [(groups, folder, entry) for entry in design["bench"]["plusargs"]]
    period = design["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda job: (job[0],) + simulate(job[1], args.simulator, job[2], period,
                                                              args.timeout), jobs))


def read_faults(path):
    """Lines of G, file, old text and new text, separated by tabs; # starts a comment."""
    faults = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("2", "3", "4"):
            fail(f"{path}:{number}: expected G, file, old and new text separated by tabs")
        faults.append((int(fields[0]), (fields[1], fields[2], fields[3])))
    if not faults:
        fail(f"{path} lists no fault")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Runs the top-level testbench at each bank-group count.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--package", default=str(ROOT / "rtl" / "mcp_pkg.sv"))
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, then plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--groups", nargs="+", type=int, choices=(2, 3, 4), default=[2, 3, 4])
    parser.add_argument("--faults", help="planted faults, each of which some run must fail on")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    design = json.loads(read(args.design))
    package = read(args.package)
    if not design["bench"]["plusargs"]:
        fail("design.json lists no bench runs")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Planted faults: each must make some run fail
    if args.faults:
        missed = 0
        faults = read_faults(args.faults)
        for index, (groups, fault) in enumerate(faults, 1):
            text = read(ROOT / fault[0])
            line = text[:text.find(fault[1])].count("\n") + 1 if fault[1] in text else 0
            results = bench([groups], fault, design, package, args, work / f"fault_{index}")
            failing = [result for result in results if not result[2]]
            where = f"fault {index}, G = {groups}, {fault[0]} line {line}: '{fault[1].strip()}' made '{fault[2].strip()}'"
            if failing:
                first = failing[0]
                print(f"{where}\n    caught: {len(failing)} of {len(results)} runs fail, first {first[1]} "
                      f"(simulator exit {first[3]}; {describe(first[5], first[6])[:110]})")
            else:
                missed += 1
                print(f"{where}\n    MISSED: all {len(results)} runs pass")
        print(f"groups bench faults: {len(faults) - missed} of {len(faults)} planted faults caught")
        sys.exit(1 if missed else 0)

    results = bench(args.groups, None, design, package, args, work)
    failed = 0
    for groups, name, passed, code, seconds, errors, last, log in results:
        if passed:
            print(f"G = {groups}  {name:<20} pass  ({seconds:.0f} s)")
            continue
        failed += 1
        print(f"G = {groups}  {name:<20} FAIL  simulator exit {code} ({seconds:.0f} s), see {log}")
        for line in (errors[:4] or [describe(errors, last)]):
            print(f"      {line[:160]}")

    counts = ", ".join(str(groups) for groups in args.groups)
    print(f"groups bench: {len(results) - failed} of {len(results)} runs pass at G = {counts}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
