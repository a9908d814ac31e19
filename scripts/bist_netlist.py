#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py  Memory BIST of all macros on the whole netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

MACROS         = 96
MARCH_ACCESSES = 2560
PERIOD_NS      = 0.64
FLAG_LAG       = 8
BENCH_RUNS     = ("bist", "bist_fault")
LOCATIONS      = ("group0", "group1", "group2", "table")


def fail(message):
    print(f"bist netlist: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def module_name(text, path):
    found = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not found:
        fail(f"{path}: no module")
    return found.group(1)


# The kit's cell models exist for the regular Vt only, which shares its
# function with the other two.
def regular_vt(text):
    return re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)


# ============================================================================
# Expected faults
# ============================================================================
def parse_expect(words):
    """Run name to {slice: location} from words such as bist=0:group2."""
    expected = {run: {} for run in BENCH_RUNS}
    for word in words:
        run, _, places = word.partition("=")
        if run not in expected:
            fail(f"--expect {word}: unknown run {run}")
        for place in filter(None, places.split(",")):
            found = re.fullmatch(r"(\d):(\w+)", place)
            if not found or found.group(2) not in LOCATIONS or int(found.group(1)) > 5:
                fail(f"--expect {word}: unparsed location {place}")
            expected[run][int(found.group(1))] = found.group(2)
    return expected


def location(macro):
    found = re.fullmatch(r"u_buffer\.u_group\[(\d)\]\.u_(?:payload\d|header)", macro)
    if found:
        return f"group{found.group(1)}"
    if macro == "u_lookup.u_table.u_macro":
        return "table"
    return None


# ============================================================================
# Netlists
# ============================================================================
def macros_of(args):
    """Slice and macro instance of every macro, from the two netlists."""
    top = read(args.netlist)
    if module_name(top, args.netlist) != "mcp_top":
        fail(f"{args.netlist} is not a netlist of mcp_top")
    slices = sorted(int(k) for k in re.findall(r"^\s*mcp_slice\s+u_slice(\d+)\b", top, re.M))
    if slices != list(range(6)):
        fail(f"{args.netlist}: slice instances {slices}, expected u_slice0 to u_slice5")

    body = read(args.slice_netlist)
    if module_name(body, args.slice_netlist) != "mcp_slice":
        fail(f"{args.slice_netlist} is not a netlist of mcp_slice")
    names = re.findall(r"^\s*fakeram\w*\s+\\?(\S+)\s*\(", body, re.M)
    for name in names:
        if location(name) is None:
            fail(f"{args.slice_netlist}: macro {name} lies in no bank group or table")

    macros = [(k, name) for k in slices for name in sorted(names)]
    if len(macros) != MACROS:
        fail(f"the netlists hold {len(macros)} macros ({len(names)} a slice), expected {MACROS}")
    return top, body, macros


# ============================================================================
# Simulation
# ============================================================================
def simulate(args, files, plusargs, log):
    command = shlex.split(args.simulator) + [str(files)] + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        fail(f"cannot start the simulator: {error.strerror}")
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if time.monotonic() - start > args.timeout:
            os.killpg(process.pid, signal.SIGKILL)
            os.wait4(process.pid, 0)
            return None, time.monotonic() - start, 0
        time.sleep(0.2)
    code = os.waitstatus_to_exitcode(status)
    return code, time.monotonic() - start, usage.ru_maxrss // 1024


MACRO_LINE = re.compile(r"bist monitor macro width=(\d+) accesses=(\d+) complete=(\d+) broken=(\d+) early=(\d+) "
                        r"extra=(\d+) wrong=(\d+) first_ns=(\S+) last_ns=(\S+) wrong_ns=(\S+) "
                        r"wrong_word=(-?\d+) wrong_bit=(-?\d+) path=(\S+)\.u_bist_monitor$")
SLICE_LINE = re.compile(r"bist monitor slice starts=(\d+) start_ns=(\S+) end_ns=(\S+) done_ns=(\S+) fail_ns=(\S+) "
                        r"busy=(\S) done=(\S) fail=(\S) path=(\S+)\.u_bist_slice_monitor$")
APB_LINE   = re.compile(r"bist monitor apb reads=(\d+) last=(\S+) last_ns=(\S+) path=\S+$")


def parse_log(text, log):
    macros = {}
    slices = {}
    status = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line.startswith("bist monitor "):
            continue
        if found := MACRO_LINE.fullmatch(line):
            where = re.search(r"\.u_slice(\d)\.(.+)$", found.group(13))
            if not where:
                fail(f"{log}:{number}: macro outside a slice: {found.group(13)}")
            key = (int(where.group(1)), where.group(2))
            if key in macros:
                fail(f"{log}:{number}: second report of {key[1]} in slice {key[0]}")
            macros[key] = {
                "accesses": int(found.group(2)), "complete": int(found.group(3)),
                "broken": int(found.group(4)), "early": int(found.group(5)), "extra": int(found.group(6)),
                "wrong": int(found.group(7)), "first_ns": float(found.group(8)),
                "last_ns": float(found.group(9)), "wrong_ns": float(found.group(10)),
                "wrong_word": int(found.group(11)), "wrong_bit": int(found.group(12))}
        elif found := SLICE_LINE.fullmatch(line):
            where = re.search(r"\.u_slice(\d)$", found.group(9))
            if not where or int(where.group(1)) in slices:
                fail(f"{log}:{number}: unexpected slice report {found.group(9)}")
            slices[int(where.group(1))] = {
                "starts": int(found.group(1)), "start_ns": float(found.group(2)),
                "end_ns": float(found.group(3)), "done_ns": float(found.group(4)),
                "fail_ns": float(found.group(5)), "busy": found.group(6), "done": found.group(7),
                "fail": found.group(8)}
        elif found := APB_LINE.fullmatch(line):
            if status is not None:
                fail(f"{log}:{number}: second APB report")
            if not re.fullmatch(r"[0-9a-f]{8}", found.group(2)):
                fail(f"{log}:{number}: BIST_STATUS read {found.group(2)} is not a known value")
            status = (int(found.group(1)), int(found.group(2), 16))
        else:
            fail(f"{log}:{number}: unparsed line: {line}")
    return macros, slices, status


# ============================================================================
# Judgement of one run
# ============================================================================
def judge(expected, macros, slices, status, names):
    """Per-macro results, and the problems of the run."""
    problems = []
    results = {}
    details = []

    missing = [key for key in names if key not in macros]
    unknown = [key for key in macros if key not in names]
    if missing or unknown:
        problems.append(f"{len(missing)} macros without a report, {len(unknown)} reports of unknown macros")
    if sorted(slices) != list(range(6)):
        problems.append(f"slice reports for {sorted(slices)}")

    # APB view
    fail_mask = sum(1 << k for k in expected)
    if status is None or status[0] == 0:
        problems.append("no BIST_STATUS read at the APB port")
    else:
        value = status[1]
        want = (0x3F << 8) | (fail_mask << 16)
        if value != want:
            problems.append(f"last BIST_STATUS read {value:08x}, expected {want:08x}")

    for k in range(6):
        flags = slices.get(k)
        if flags is None:
            continue
        if flags["starts"] != 1 or flags["busy"] != "0" or flags["done"] != "1" or flags["done_ns"] < 0:
            problems.append(f"slice {k}: {flags['starts']} starts, busy {flags['busy']}, done {flags['done']} at the end")
        fail_ns = flags["fail_ns"]
        own = {name: macros[(k, name)] for (s, name) in names if s == k and (k, name) in macros}

        # Accesses of each location, first to last
        windows = {}
        for name, record in own.items():
            place = location(name)
            first, last = windows.get(place, (record["first_ns"], record["last_ns"]))
            windows[place] = (min(first, record["first_ns"]), max(last, record["last_ns"]))

        # The flag names the location of the first wrong read when it rises
        # shortly after that read, inside the location's accesses.
        wrong = sorted((record["wrong_ns"], name) for name, record in own.items() if record["wrong"])
        flagged = None
        lag = None
        if fail_ns >= 0 and wrong:
            first_ns, first_name = wrong[0]
            lag = round((fail_ns - first_ns) / PERIOD_NS + 0.5)
            first, last = windows[location(first_name)]
            if 1 <= lag <= FLAG_LAG and first <= fail_ns <= last + FLAG_LAG * PERIOD_NS:
                flagged = location(first_name)

        for name, record in own.items():
            tested = (record["complete"] == 1 and record["broken"] == 0 and record["extra"] == 0
                      and record["accesses"] >= MARCH_ACCESSES)
            if not tested:
                results[(k, name)] = "NOT TESTED"
                problems.append(f"slice {k} {name}: {record['complete']} complete March runs, "
                                f"{record['broken']} broken, {record['extra']} accesses out of order, "
                                f"{record['early']} before the first")
            elif record["wrong"] and location(name) == flagged and record["wrong_ns"] < fail_ns:
                results[(k, name)] = "found"
            elif record["wrong"] and 0 <= fail_ns < record["wrong_ns"]:
                results[(k, name)] = "masked"
            elif record["wrong"]:
                results[(k, name)] = "MISSED"
                problems.append(f"slice {k} {name}: {record['wrong']} wrong reads that the BIST did not flag")
            elif fail_ns < 0 or fail_ns > record["last_ns"] + FLAG_LAG * PERIOD_NS:
                results[(k, name)] = "pass"
            else:
                results[(k, name)] = "after fail"

        # The flag against the planted fault
        place = expected.get(k)
        if place is None:
            if fail_ns >= 0:
                during = [where for where, (first, last) in windows.items() if first <= fail_ns <= last]
                problems.append(f"slice {k}: BIST fail at {fail_ns:.2f} ns (in {' '.join(during) or 'no test'}), "
                                f"no fault expected")
            if wrong:
                problems.append(f"slice {k}: {len(wrong)} macros read wrong data, no fault expected")
            continue
        if fail_ns < 0:
            problems.append(f"slice {k}: no BIST fail, fault expected in {place}")
            continue
        if not wrong:
            problems.append(f"slice {k}: BIST fail at {fail_ns:.2f} ns, but no macro read wrong data")
            continue
        record = own[first_name]
        names_there = [name.rsplit(".", 1)[-1] for name in own if results[(k, name)] == "found"]
        details.append(f"slice {k}: fail in {flagged}, expected {place}, {lag} cycles after the first wrong read "
                       f"({first_name} word {record['wrong_word']} bit {record['wrong_bit']}), "
                       f"faulty: {' '.join(names_there) or 'none'}")
        if flagged is None:
            problems.append(f"slice {k}: BIST fail {lag} cycles after the first wrong read, "
                            f"not within {FLAG_LAG} cycles and the accesses of {location(first_name)}")
        elif flagged != place:
            problems.append(f"slice {k}: BIST fail in {flagged}, expected {place}")

    return results, details, problems


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of mcp_top")
    parser.add_argument("--slice-netlist", required=True, help="netlist of mcp_slice")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--package", required=True, help="RTL package that the testbench imports")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, its package first")
    parser.add_argument("--testbench", nargs="+", required=True, help="monitors, then the wrapper last")
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    parser.add_argument("--expect", nargs="+", default=[], help="RUN=SLICE:LOCATION,... of the planted faults")
    parser.add_argument("--runs", nargs="+", choices=("clean",) + BENCH_RUNS, default=["clean", *BENCH_RUNS])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    expected = parse_expect(args.expect)
    expected["clean"] = {}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    top, body, names = macros_of(args)
    cells = sorted(Path(args.cells).glob("*.v"))
    if not cells:
        fail(f"no cell models in {args.cells}")
    files = [str(p) for p in cells if p.name != "dff.v"]
    for path in args.models + [args.package] + args.bench + args.testbench:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    files += args.models
    for index, text in enumerate([top, body]):
        copy = work / f"netlist_{index}.v"
        copy.write_text(regular_vt(text))
        files.append(str(copy))
    files += [args.package] + args.testbench + args.bench
    (work / "bench.f").write_text("\n".join(files) + "\n")
    (work / "clean.f").write_text("\n".join(["+define+BIST_CLEAN"] + files) + "\n")

    # Runs
    table = {}
    failed = 0
    for run in args.runs:
        log = work / f"{run}.log"
        if run == "clean":
            code, seconds, megabytes = simulate(args, work / "clean.f", [], log)
        else:
            code, seconds, megabytes = simulate(args, work / "bench.f", [f"+test={run}"], log)
        text = log.read_text()
        problems = []
        if code is None:
            problems.append(f"simulation stopped at its {args.timeout} s limit")
        elif code != 0:
            problems.append(f"simulator exit {code}")
        if run == "clean":
            verdict = re.search(r"^bist clean: pass$", text, re.M)
        else:
            verdict = re.search(rf"^test {run}: \d+ copies checked, 0 errors.*\nBENCH PASS$", text, re.M)
        if not verdict:
            problems.append("no passing verdict of the testbench")
        errors = [line for line in text.splitlines() if re.match(r"\W*(error|fatal)\b", line, re.I)]
        if errors:
            problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()}")

        macros, slices, status = parse_log(text, log)
        results, details, found = judge(expected[run], macros, slices, status, names)
        problems += found
        for key in names:
            table.setdefault(key, {})[run] = results.get(key, "NO REPORT")

        reads = f"{status[1]:08x}" if status else "none"
        tested = sum(1 for key in names if results.get(key) not in (None, "NOT TESTED"))
        passed = sum(1 for key in names if results.get(key) == "pass")
        print(f"run {run}: {tested} of {MACROS} macros tested, {passed} pass, BIST_STATUS {reads}, "
              f"{seconds:.0f} s, {megabytes} MB")
        for line in details:
            print(f"    {line}")
        if problems:
            failed += 1
            print(f"    FAIL, see {log}")
            for line in problems[:12]:
                print(f"    {line}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")

    # Per-macro table
    print()
    print("pass: whole March C- sequence, every read right, fail flag still low after the last access")
    print("found: wrong data read in the bank group or table where the fail flag rose, before it rose")
    print("masked: wrong data read after the flag had risen; after fail: no wrong data, flag already up")
    print()
    print(f"{'slice':<7}{'macro':<34}" + "".join(f"{run:<13}" for run in args.runs))
    for key in names:
        print(f"{key[0]:<7}{key[1]:<34}" + "".join(f"{table[key][run]:<13}" for run in args.runs))
    print()

    if "clean" in args.runs:
        clean = sum(1 for key in names if table[key]["clean"] == "pass")
        print(f"bist netlist mcp_top: {clean} of {MACROS} macros tested and passing without faults")
    print(f"bist netlist mcp_top: {len(args.runs) - failed} of {len(args.runs)} runs pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
