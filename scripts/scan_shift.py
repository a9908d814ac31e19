#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------------
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

INVERT = str.maketrans("01", "10")


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Inputs
# ============================================================================
def read_chains(path):
    """Chain index, scan port and flip-flop count from the flow's chain file."""
    chains = []
    with_port = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            with_port = "port" in words
            continue
        if with_port and len(words) == 5 and words[0].isdigit() and words[1].isdigit() and words[2].isdigit():
            chains.append((int(words[0]), int(words[1]), int(words[2])))
        elif not with_port and len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            chains.append((int(words[0]), int(words[0]), int(words[1])))
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def scan_width(text, path):
    found = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not found:
        fail(f"{path}: no scan_in bus")
    return int(found.group(1)) + 1


def module_name(text, path):
    found = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not found:
        fail(f"{path}: no module")
    return found.group(1)


# The kit's cell models exist for the regular Vt only. The three Vt flavours
# share their function, so the copy names every cell by its regular twin.
def regular_vt(text):
    return re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)


# ============================================================================
# Expected chains by scan port
# ============================================================================
def expected_chains(args, level, top_text):
    expected = {}
    for chain, port, length in read_chains(args.chains):
        expected[port] = (f"{level} chain {chain}", length)
    if level == "mcp_slice":
        return expected

    # The slices' chains run through the hardened blocks, chain j of slice k
    # on scan port k * S + j.
    slice_chains = read_chains(args.slice_chains)
    slices = sorted(int(k) for k in re.findall(r"^\s*mcp_slice\s+u_slice(\d+)\b", top_text, re.M))
    if slices != list(range(len(slices))) or not slices:
        fail(f"{args.netlist}: slice instances {slices} are not u_slice0 upward")
    for k in slices:
        for chain, _, length in slice_chains:
            port = k * len(slice_chains) + chain
            if port in expected:
                fail(f"scan port {port} is claimed by both {expected[port][0]} and slice {k} chain {chain}")
            expected[port] = (f"u_slice{k} chain {chain}", length)
    return expected


# ============================================================================
# Diagnosis of a failed chain
# ============================================================================
def explain(output, inputs, own_port):
    """Name the input and shift that the output follows, if any does."""
    cycles = len(output)
    known = re.search(r"[01]", output)
    if not known:
        return "never known"
    unknown = [m.start() for m in re.finditer(r"[^01]", output)]
    if unknown and unknown[-1] >= cycles - 64:
        return f"unknown up to cycle {unknown[-1]}"
    order = [own_port] + [p for p in sorted(inputs) if p != own_port]
    for port in order:
        source = inputs[port]
        for shift in range(1, cycles - 64):
            window = output[shift:]
            if window == source[:cycles - shift]:
                return f"follows scan port {port} after {shift} cycles, true"
            if window == source[:cycles - shift].translate(INVERT):
                return f"follows scan port {port} after {shift} cycles, inverted"
    return "follows no scan port at any length"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    text = read(args.netlist)
    level = module_name(text, args.netlist)
    width = scan_width(text, args.netlist)
    netlists = [(args.netlist, text)]
    if level == "mcp_top":
        if not args.slice_netlist or not args.slice_chains:
            fail("the top needs --slice-netlist and --slice-chains")
        slice_text = read(args.slice_netlist)
        if module_name(slice_text, args.slice_netlist) != "mcp_slice":
            fail(f"{args.slice_netlist} is not a netlist of mcp_slice")
        netlists.append((args.slice_netlist, slice_text))
    elif level != "mcp_slice":
        fail(f"{args.netlist}: unknown level {level}")

    expected = expected_chains(args, level, text)
    missing = sorted(set(range(width)) - set(expected))
    extra = sorted(set(expected) - set(range(width)))
    if missing or extra:
        fail(f"{width} scan ports, none in a chain file: {missing}, beyond the ports: {extra}")

    # Each scan port gets a pseudo-random sequence of its own, long enough to
    # fill the longest chain and then pass through it entirely.
    longest = max(length for _, length in expected.values())
    cycles = 2 * longest + 64
    inputs = {}
    for port in range(width):
        bits = random.Random(7919 + port).getrandbits(cycles)
        inputs[port] = format(bits, f"0{cycles}b")
    with open(work / "patterns.txt", "w") as out:
        for cycle in range(cycles):
            out.write("".join(inputs[port][cycle] for port in reversed(range(width))) + "\n")

    # Simulation
    files = [str(p) for p in sorted(Path(args.cells).glob("*.v")) if p.name != "dff.v"]
    files += args.models
    for index, (path, body) in enumerate(netlists):
        copy = work / f"netlist_{index}.v"
        copy.write_text(regular_vt(body))
        files.append(str(copy))
    files.append(args.testbench)
    defines = [f"+define+SCAN_WIDTH={width}"] + (["+define+SCAN_TOP"] if level == "mcp_top" else [])
    (work / "files.f").write_text("\n".join(defines + files) + "\n")

    results = work / "results.txt"
    results.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + [str(work / "files.f"),
                                             f"+cycles={cycles}",
                                             f"+patterns={work / 'patterns.txt'}",
                                             f"+results={results}"]
    with open(work / "sim.log", "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation passed its {args.timeout} s limit, see {work / 'sim.log'}")
        except OSError as error:
            fail(f"cannot start the simulator: {error.strerror}")
    if run.returncode != 0:
        fail(f"simulation exited {run.returncode}, see {work / 'sim.log'}")

    rows = results.read_text().split() if results.exists() else []
    if len(rows) != cycles or any(len(row) != width for row in rows):
        fail(f"{results} holds {len(rows)} of {cycles} cycles")

    # The bit driven in cycle t leaves in cycle t + L, inverted when L is odd
    # because every SDFH drives its successor from QN.
    failed = 0
    print(f"{'port':<6}{'chain':<20}{'length':>7}  {'polarity':<9}{'bits':>6}{'wrong':>7}  result")
    for port in range(width):
        name, length = expected[port]
        output = "".join(row[width - 1 - port] for row in rows).lower()
        sent = inputs[port][:cycles - length]
        if length % 2:
            sent = sent.translate(INVERT)
        seen = output[length:]
        wrong = sum(1 for a, b in zip(seen, sent) if a != b)
        verdict = "pass" if wrong == 0 else "FAIL  " + explain(output, inputs, port)
        failed += wrong != 0
        polarity = "inverted" if length % 2 else "true"
        print(f"{port:<6}{name:<20}{length:>7}  {polarity:<9}{len(sent):>6}{wrong:>7}  {verdict}")

    print(f"scan shift {level}: {width - failed} of {width} chains pass, {cycles} shift cycles")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
