#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the directed cases in tests/cases
# ----------------------------------------------------------------------------

import argparse
import pathlib
import random
import re
import sys

import mcp_model as model

ROOT      = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
PACKAGE   = ROOT / "rtl" / "mcp_pkg.sv"
COMMAND   = "python3 model/gen_cases.py"
ALL       = model.TBL_SELECT_ALL


def package_groups(path=PACKAGE):
    text = path.read_text()
    found = re.search(r"localparam\s+int\s+G\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise RuntimeError(f"no bank group count in {path}")
    return int(found.group(1))


# ---- Case builder ----------------------------------------------------------

class Case:

    def __init__(self, name, seed, summary, events=None):
        self.name = name
        self.summary = summary
        self.events = events
        self.rng = random.Random(seed)
        self.loads = []
        self.inputs = {}

    def load(self, select, stream, enable, offset, destination):
        self.loads.append((select, stream, model.entry(enable, offset, destination)))

    def send(self, cycle, stream, destination=None, corrupt=False):
        if cycle in self.inputs:
            raise ValueError(f"{self.name}: two flits in cycle {cycle}")
        if destination is None:
            destination = self.rng.getrandbits(16)
        low = self.rng.getrandbits(8)
        flit = model.make_flit(stream, destination, self.rng.getrandbits(512), low)
        if corrupt:
            flit = self.corrupt(flit)
        self.inputs[cycle] = flit

    def corrupt(self, flit):
        kind = self.rng.randrange(3)
        if kind == 0:
            return model.Flit(flit.header, flit.payload, flit.crc ^ (1 << self.rng.randrange(32)))
        if kind == 1:
            return model.Flit(flit.header, flit.payload ^ (1 << self.rng.randrange(512)), flit.crc)
        return model.Flit(flit.header ^ (1 << self.rng.randrange(24)), flit.payload, flit.crc)

    def streams(self, count):
        return sorted(self.rng.sample(range(256), count))


# ---- Cases -----------------------------------------------------------------

def links_latency(groups):
    case = Case("links_latency", 1, "Latency and content on every link, with unchanged and rewritten destination IDs", {})
    offsets = [0, 1, 2, 5, 17, 64]
    streams = case.streams(16)
    kept = {}

    # Even streams keep their destination ID on every link, odd streams get a new one per link.
    for index, stream in enumerate(streams):
        if index % 2 == 0:
            kept[stream] = case.rng.getrandbits(16)
            case.load(ALL, stream, True, 0, kept[stream])
            for link in range(1, model.SLICES):
                case.load(link, stream, True, offsets[link], kept[stream])
        else:
            for link in range(model.SLICES):
                case.load(link, stream, True, offsets[link], case.rng.getrandbits(16))

    for cycle in range(240):
        if case.rng.random() < 0.75:
            stream = case.rng.choice(streams)
            case.send(cycle, stream, kept.get(stream))
    return case


def offset_residues(groups):
    case = Case("offset_residues", 2, f"One flit per cycle at offsets in every residue class mod {groups}", {})
    streams = case.streams(4)
    for link in range(model.SLICES):
        offset = 1 + link + 7 * groups * (link // groups)
        for stream in streams:
            case.load(link, stream, True, offset, case.rng.getrandbits(16))

    for cycle in range(200):
        case.send(cycle, streams[cycle % len(streams)])
    return case


def bank_collision(groups):
    events = {model.counter_address(0, model.BANK_COLLISION): 1,
              model.counter_address(1, model.BANK_COLLISION): 1}
    case = Case("bank_collision", 3, "A late write meets the next flit's normal write in one bank group", events)
    streams = case.streams(6)
    first, second = streams[:3], streams[3:]

    # Link 0: the offset-0 copy makes the read real, so the second flit writes late.
    link0 = [0, groups - 1, 2 * groups - 2]
    link1 = [50, 3 * groups - 1, 4 * groups - 2]
    for link in range(model.SLICES):
        for index, stream in enumerate(first):
            offset = link0[index] if link == 0 else 3 + link
            case.load(link, stream, link != 1, offset, case.rng.getrandbits(16))
        for index, stream in enumerate(second):
            case.load(link, stream, link == 1, link1[index], case.rng.getrandbits(16))

    for cycle, stream in zip([9, 10, 11], first):
        case.send(cycle, stream)
    for cycle, stream in zip([250, 301, 302], second):
        case.send(cycle, stream)
    return case


def slot_collision(groups):
    events = {model.counter_address(0, model.SLOT_COLLISION): 1,
              model.counter_address(1, model.SLOT_COLLISION): 1}
    case = Case("slot_collision", 4, "Two copies for one slot, one waiting and one in the same write edge", events)
    streams = case.streams(5)
    link0 = {streams[0]: 10, streams[1]: 7}
    link1 = {streams[2]: 0, streams[3]: groups - 1, streams[4]: groups - 2}
    for link in range(model.SLICES):
        for stream in streams:
            if link == 0:
                enable = stream in link0
                offset = link0.get(stream, 0)
            elif link == 1:
                enable = stream in link1
                offset = link1.get(stream, 0)
            else:
                enable = True
                offset = 4
            case.load(link, stream, enable, offset, case.rng.getrandbits(16))

    case.send(20, streams[0])
    case.send(23, streams[1])
    for cycle, stream in zip([59, 60, 61], streams[2:]):
        case.send(cycle, stream)
    return case


def lap_offsets(groups):
    window = 256 * groups
    case = Case("lap_offsets", 5, "Offsets 0, W-3, W-2 and W-1 behind copies one lap earlier", {})
    first, second = case.streams(2)
    plan = [(0, 0), (window - 3, window - 3), (window - 2, window - 2), (window - 1, window - 1),
            (window - 1, window - 2), (window - 2, window - 1)]
    for link, (offset_first, offset_second) in enumerate(plan):
        case.load(link, first, True, offset_first, case.rng.getrandbits(16))
        case.load(link, second, True, offset_second, case.rng.getrandbits(16))

    for index in range(64):
        case.send(index, first)
        case.send(window + index, second)
    return case


def late_write_idle(groups):
    case = Case("late_write_idle", 6, "Late write only when the read is real (buffer empty)", {})
    first, second = case.streams(2)
    case.load(ALL, first, True, groups - 1, case.rng.getrandbits(16))
    case.load(ALL, second, True, 2 * groups - 2, case.rng.getrandbits(16))
    case.send(0, first)
    case.send(1, second)
    return case


def ingress_crc_errors(groups):
    case = Case("ingress_crc_errors", 7, "Flits with a bad CRC are counted at the ingress and never copied")
    streams = case.streams(10)
    main, (bad, good) = streams[:8], streams[8:]
    for link in range(model.SLICES):
        for stream in main:
            case.load(link, stream, True, 2 + link, case.rng.getrandbits(16))
    case.load(ALL, bad, True, 20, case.rng.getrandbits(16))
    case.load(ALL, good, True, 18, case.rng.getrandbits(16))

    errors = 0
    for cycle in range(150):
        if case.rng.random() < 0.8:
            corrupt = case.rng.random() < 0.15
            errors += corrupt
            case.send(cycle, case.rng.choice(main), corrupt=corrupt)

    # A bad flit's slot stays free for a good one, with no slot collision.
    case.send(200, bad, corrupt=True)
    case.send(202, good)
    case.events = {model.INGRESS_CRC_ERRORS: errors + 1}
    return case


def disabled_entries(groups):
    case = Case("disabled_entries", 8, "Disabled entries make no copy and no event", {})
    streams = case.streams(6)
    enabled = {
        streams[0]: set(),
        streams[1]: {0, 3},
        streams[2]: {0, 1, 2, 3, 4},
        streams[3]: set(range(model.SLICES)),
        streams[4]: set(range(model.SLICES)),
        streams[5]: {5},
    }
    for stream, links in enabled.items():
        for link in range(model.SLICES):
            on = link in links
            offset = 3 * link + 1 if on else case.rng.randrange(8)
            case.load(link, stream, on, offset, case.rng.getrandbits(16))

    # The last write of an entry wins.
    case.load(2, streams[3], False, 7, 0xFFFF)

    for cycle in range(200):
        if case.rng.random() < 0.7:
            case.send(cycle, case.rng.choice(streams))
    return case


def random_mix(groups):
    case = Case("random_mix", 9, "Random streams and small offsets, with collisions of both kinds")
    streams = case.streams(24)
    for link in range(model.SLICES):
        for stream in streams:
            enable = case.rng.random() < 0.9
            case.load(link, stream, enable, case.rng.randrange(4 * groups), case.rng.getrandbits(16))

    for cycle in range(400):
        if case.rng.random() < 0.7:
            case.send(cycle, case.rng.choice(streams), corrupt=case.rng.random() < 0.05)
    return case


BUILDERS = [links_latency, offset_residues, bank_collision, slot_collision, lap_offsets,
            late_write_idle, ingress_crc_errors, disabled_entries, random_mix]


# ---- Files -----------------------------------------------------------------

def in_word(cycle, flit):
    return (cycle << 608) | (1 << 576) | (flit.header << 544) | (flit.payload << 32) | flit.crc


def out_word(copy):
    return (copy.cycle << 608) | (copy.link << 577) | (1 << 576) | (copy.header << 544) | (copy.payload << 32) | copy.crc


def lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def simulate(case, groups):
    port = model.Port(groups)
    for select, stream, data in case.loads:
        if not port.write_table(select, stream, data):
            raise RuntimeError(f"{case.name}: table write refused")
    used = {flit.header >> 24 for flit in case.inputs.values()}
    loaded = {stream for _, stream, _ in case.loads}
    if not used <= loaded:
        raise RuntimeError(f"{case.name}: streams sent without a table entry")

    port.traffic_enable = True
    copies = model.run(port, case.inputs)
    copies.sort(key=lambda copy: (copy.cycle, copy.link))
    counters = port.counters()

    if case.events is not None:
        nonzero = {address: value for address, value in counters.items() if value}
        if nonzero != case.events:
            raise RuntimeError(f"{case.name}: counters {nonzero} where {case.events} was intended")
    return copies, counters


def readme(groups, rows):
    window = 256 * groups
    command = COMMAND if groups == package_groups() else f"{COMMAND} --groups {groups}"
    text = [
        "Directed cases",
        "==============",
        "",
        f"Every file in this folder is generated by ``{command}`` from the reference model",
        f"in model/, for G = {groups} bank groups (W = {window}). Rerunning the command gives identical files,",
        "and ``python3 model/test_model.py`` fails when they differ from a fresh generation.",
        "",
        "1. Cases",
        "--------",
        "",
        "Each case is listed below with the cycle of its last copy, its flit and copy counts",
        "and the counters that end above zero.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Checks",
        "     - Last cycle",
        "     - Flits",
        "     - Copies",
        "     - Counters above zero",
    ]
    for name, summary, last, flits, copies, counters in rows:
        nonzero = ", ".join(f"0x{address:03X} = {value}" for address, value in counters.items() if value) or "none"
        text += [
            f"   * - {name}",
            f"     - {summary}",
            f"     - {last}",
            f"     - {flits}",
            f"     - {copies}",
            f"     - {nonzero}",
        ]
    text += [
        "",
        "2. Files",
        "--------",
        "",
        "Each case NAME has the files below. Words are hexadecimal, one a line, most significant digit first.",
        "Cycle 0 is a cycle whose flit stamp is 0, and cycles without a line in NAME.in have in_valid low.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Word",
        "   * - NAME.tbl",
        "     - 48 bits: [47:40] TBL_SELECT, [39:32] entry, [31:0] entry data, written in file order",
        "   * - NAME.in",
        "     - 640 bits: [639:608] cycle, [576] valid, [575:544] header, [543:32] payload, [31:0] CRC",
        "   * - NAME.out",
        "     - 640 bits: [639:608] cycle on the link, [579:577] link, [576] valid, then as NAME.in;"
        " sorted by cycle, then link",
        "   * - NAME.cnt",
        "     - 64 bits: [63:32] APB address, [31:0] counter value after the case has drained",
        "",
    ]
    return "\n".join(text)


def generate(groups):
    files = {}
    rows = []
    names = []
    for builder in BUILDERS:
        case = builder(groups)
        copies, counters = simulate(case, groups)
        names.append(case.name)

        tables = [(select << 40) | (stream << 32) | data for select, stream, data in case.loads]
        files[f"{case.name}.tbl"] = lines(tables, 12)
        files[f"{case.name}.in"] = lines((in_word(cycle, flit) for cycle, flit in sorted(case.inputs.items())), 160)
        files[f"{case.name}.out"] = lines((out_word(copy) for copy in copies), 160)
        files[f"{case.name}.cnt"] = lines(((address << 32) | value for address, value in counters.items()), 16)

        last = copies[-1].cycle if copies else 0
        rows.append((case.name, case.summary, last, len(case.inputs), len(copies), counters))

    files["list.txt"] = "".join(f"{name}\n" for name in names)
    files["README.rst"] = readme(groups, rows)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR, help="output folder")
    parser.add_argument("--groups", type=int, choices=(2, 3, 4), help="bank groups (default: the package's G)")
    arguments = parser.parse_args()

    groups = package_groups() if arguments.groups is None else arguments.groups
    files = generate(groups)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in arguments.out.iterdir():
        generated = stale.suffix in (".tbl", ".in", ".out", ".cnt") or stale.name in ("list.txt", "README.rst")
        if generated and stale.name not in files:
            stale.unlink()
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
