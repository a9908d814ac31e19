#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Tests of the CRC forms, the model and the cases
# ----------------------------------------------------------------------------

import random
import re
import sys
import traceback
import zlib

import crc
import gen_cases
import mcp_model as model
from mcp_model import Port, entry, make_flit, run

TESTS = []


class Failure(Exception):
    pass


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise Failure(message)


def zlib_crc(header, payload):
    return zlib.crc32(header.to_bytes(4, "little") + payload.to_bytes(64, "little"))


def random_message(rng):
    return rng.getrandbits(32), rng.getrandbits(512)


def start(groups=3, loads=(), direct=()):
    port = Port(groups)
    for select, stream, data in loads:
        check(port.write_table(select, stream, data), f"table write refused: {select} {stream} {data:08x}")
    for link, stream, data in direct:
        port.load_entry(link, stream, data)
    port.traffic_enable = True
    return port


def copies_on(copies, link):
    return [copy for copy in copies if copy.link == link]


def nonzero(port):
    return {address: value for address, value in port.counters().items() if value}


# ---- Independent reference -------------------------------------------------

def interval_reference(groups, tables, inputs):
    # Decides each copy from the release slots of the copies accepted before it,
    # without the model's slot array or edge loop.
    window = 256 * groups
    copies = []
    counters = {address: 0 for address in model.counter_addresses()}
    for cycle, flit in inputs.items():
        if zlib_crc(flit.header, flit.payload) != flit.crc:
            counters[model.INGRESS_CRC_ERRORS] += 1

    for link in range(model.SLICES):
        releases = set()
        writes = {}
        for cycle in sorted(inputs):
            flit = inputs[cycle]
            if zlib_crc(flit.header, flit.payload) != flit.crc:
                continue
            word = tables[link].get(flit.header >> 24)
            check(word is not None, f"stream {flit.header >> 24} has no entry on link {link}")
            enable, offset, destination = word >> 31, (word >> 16) & 0x3FF, word & 0xFFFF
            if not enable:
                continue
            if offset >= window:
                counters[model.counter_address(link, model.OFFSET_RANGE)] += 1
                continue

            release = cycle + offset
            late = (offset + 1) % groups == 0 and (cycle - 1) in releases
            write = cycle + 8 + int(late)
            if any(other % window == release % window and other + 9 > write for other in releases):
                counters[model.counter_address(link, model.SLOT_COLLISION)] += 1
                continue
            if release % groups in writes.get(write, set()):
                counters[model.counter_address(link, model.BANK_COLLISION)] += 1
                continue

            releases.add(release)
            writes.setdefault(write, set()).add(release % groups)
            new_header = (flit.header & 0xFF0000FF) | (destination << 8)
            copies.append((release + 14, link, new_header, flit.payload, zlib_crc(new_header, flit.payload)))

        # No write may meet the read of its own bank group.
        for release in releases:
            read = release + 9
            check(release % groups not in writes.get(read, set()),
                  f"link {link}: write and read in group {release % groups} at edge {read}")

    return sorted(copies), counters


def model_copies(copies):
    return sorted((copy.cycle, copy.link, copy.header, copy.payload, copy.crc) for copy in copies)


# ---- CRC -------------------------------------------------------------------

@test
def serial_crc_matches_zlib():
    rng = random.Random(11)
    messages = [(0, 0), (0xFFFFFFFF, (1 << 512) - 1), (1, 0), (0, 1 << 511)]
    messages += [random_message(rng) for _ in range(200)]
    for header, payload in messages:
        expected = zlib_crc(header, payload)
        got = crc.crc32_serial(header, payload)
        check(got == expected, f"serial {got:08x}, zlib {expected:08x} for header {header:08x}")


@test
def parallel_crc_matches_serial():
    rng = random.Random(12)
    for _ in range(300):
        header, payload = random_message(rng)
        serial = crc.crc32_serial(header, payload)
        parallel = crc.crc32_parallel(header, payload)
        check(serial == parallel, f"serial {serial:08x}, parallel {parallel:08x}")


@test
def matrix_built_from_unit_vectors():
    check(len(crc.MATRIX) == 32, f"{len(crc.MATRIX)} rows")
    check(all(row >> crc.MESSAGE_BITS == 0 for row in crc.MATRIX), "row wider than 544 bits")
    last = sum(((row >> (crc.MESSAGE_BITS - 1)) & 1) << j for j, row in enumerate(crc.MATRIX))
    check(last == crc.POLY_REFLECTED, f"column 543 is {last:08x}")
    for i in range(crc.MESSAGE_BITS):
        column = sum(((row >> i) & 1) << j for j, row in enumerate(crc.MATRIX))
        check(column == crc.linear_serial(1 << i), f"column {i} differs from the serial unit vector")


@test
def zero_message_constant():
    check(crc.divide(0) == 0x10D76EAD, f"CRC of zeros is {crc.divide(0):08x}")
    check(zlib_crc(0, 0) == 0x10D76EAD, "zlib CRC of 68 zero bytes")
    check(crc.crc32_parallel(0, 0) == crc.CRC_OF_ZERO_MESSAGE, "parallel CRC of zeros")


@test
def affine_identity():
    rng = random.Random(13)
    for _ in range(200):
        a = crc.message(*random_message(rng))
        b = crc.message(*random_message(rng))
        left = crc.divide(a ^ b)
        right = crc.divide(a) ^ crc.divide(b) ^ crc.CRC_OF_ZERO_MESSAGE
        check(left == right, f"CRC(a^b) {left:08x} against {right:08x}")
        check(crc.linear_part(a ^ b) == crc.linear_part(a) ^ crc.linear_part(b), "linear part not linear")
        check(crc.divide(a) == crc.linear_part(a) ^ crc.CRC_OF_ZERO_MESSAGE, "CRC is not Lin + constant")


@test
def adjustment_equals_recomputation():
    rng = random.Random(14)
    for _ in range(300):
        old_header, payload = random_message(rng)
        new_header = model.rewrite_header(old_header, rng.getrandbits(16))
        adjusted = zlib_crc(old_header, payload) ^ crc.rewrite_adjustment(old_header, new_header)
        check(adjusted == zlib_crc(new_header, payload), "adjusted CRC differs from recomputation")
        same = model.rewrite_header(old_header, (old_header >> 8) & 0xFFFF)
        check(same == old_header, "rewrite with the same destination changed the header")
        check(crc.rewrite_adjustment(old_header, same) == 0, "adjustment not zero for an unchanged destination")


@test
def package_constants_match():
    text = gen_cases.PACKAGE.read_text()
    groups = gen_cases.package_groups()
    check(Port().groups == groups, f"model default G {Port().groups}, package G {groups}")
    check(re.search(r"localparam\s+int\s+W\s*=\s*256\s*\*\s*G\s*;", text), "package W is not 256 * G")
    check(re.search(r"CRC_POLY_REFLECTED\s*=\s*32'hEDB88320", text), "package polynomial differs")
    check(re.search(r"CRC_OF_ZERO_MSG\s*=\s*32'h10D76EAD", text), "package zero-message constant differs")


# ---- Design review findings ------------------------------------------------

@test
def unchanged_and_rewritten_destination():
    rng = random.Random(21)
    kept = 0x1234
    loads = [(model.TBL_SELECT_ALL, 5, entry(True, 3, kept)), (model.TBL_SELECT_ALL, 6, entry(True, 3, 0xBEEF))]
    port = start(loads=loads)
    flits = {0: make_flit(5, kept, rng.getrandbits(512), 0x5A), 1: make_flit(6, 0x0042, rng.getrandbits(512), 0xA5)}
    copies = run(port, flits)
    check(len(copies) == 12, f"{len(copies)} copies, 12 expected")
    check(not nonzero(port), f"events {nonzero(port)}")
    for copy in copies:
        source = flits[copy.flit_cycle]
        check(copy.cycle == copy.flit_cycle + 17, f"latency {copy.cycle - copy.flit_cycle}")
        if copy.flit_cycle == 0:
            check(copy.header == source.header and copy.crc == source.crc, "unchanged destination altered the copy")
        else:
            check(copy.header == model.header(6, 0xBEEF, 0xA5), f"header {copy.header:08x}")
            check(copy.crc == zlib_crc(copy.header, source.payload), "rewritten copy has a wrong CRC")


@test
def every_residue_at_one_flit_per_cycle():
    flits_per_run = 300
    rng = random.Random(22)
    flits = {cycle: make_flit(9, cycle & 0xFFFF, rng.getrandbits(512)) for cycle in range(flits_per_run)}
    for groups in (2, 3, 4):
        for first in range(0, 2 * groups + 6, model.SLICES):
            direct = [(link, 9, entry(True, first + link, 0x77)) for link in range(model.SLICES)]
            port = start(groups, direct=direct)
            copies = run(port, flits)
            check(not nonzero(port), f"G {groups}: events {nonzero(port)}")
            for link in range(model.SLICES):
                cycles = [copy.cycle for copy in copies_on(copies, link)]
                offset = first + link
                expected = list(range(offset + 14, offset + 14 + flits_per_run))
                check(cycles == expected, f"G {groups} offset {offset}: copies not one per cycle at 14 + offset")


@test
def offsets_behind_one_lap():
    window = 768
    rng = random.Random(23)
    offsets = [0, window - 3, window - 2, window - 1, window - 4, 1]
    direct = [(link, 3, entry(True, offset, 0x55)) for link, offset in enumerate(offsets)]
    port = start(direct=direct)
    count = window + 96
    flits = {cycle: make_flit(3, 0x66, rng.getrandbits(512)) for cycle in range(count)}
    copies = run(port, flits)
    check(not nonzero(port), f"events {nonzero(port)}")
    for link, offset in enumerate(offsets):
        cycles = [copy.cycle for copy in copies_on(copies, link)]
        check(cycles == [cycle + 14 + offset for cycle in range(count)], f"offset {offset}: copies lost or late")
    late = [decision for decision in port.slices[3].log if decision.late]
    check(len(late) == count - window, f"offset W-1 wrote {len(late)} copies late, {count - window} expected")


@test
def two_copies_for_one_slot():
    direct = [(0, 1, entry(True, 10, 0x11)), (0, 2, entry(True, 7, 0x22))]
    port = start(direct=direct)
    flits = {20: make_flit(1, 0, 1), 23: make_flit(2, 0, 2)}
    copies = run(port, flits)
    check(nonzero(port) == {model.counter_address(0, model.SLOT_COLLISION): 1}, f"counters {nonzero(port)}")
    check([(copy.flit_cycle, copy.cycle) for copy in copies] == [(20, 44)], "waiting copy not kept alone")


@test
def late_write_only_when_read_is_real():
    for groups in (2, 3, 4):
        direct = []
        for link in range(model.SLICES):
            direct += [(link, 0xA0, entry(True, groups - 1, 0x0A)), (link, 0xB0, entry(True, 2 * groups - 2, 0x0B))]
        port = start(groups, direct=direct)
        copies = run(port, {0: make_flit(0xA0, 0, 3), 1: make_flit(0xB0, 0, 4)})
        check(not nonzero(port), f"G {groups}: events {nonzero(port)}")
        check(len(copies) == 12, f"G {groups}: {len(copies)} copies, 12 expected")
        check(not any(decision.late for decision in port.slices[0].log), f"G {groups}: write late on an idle buffer")


@test
def bank_collision_counted_once():
    for groups in (2, 3, 4):
        offsets = {0xC0: 0, 0xC1: groups - 1, 0xC2: 2 * groups - 2}
        direct = [(0, stream, entry(True, offset, 0x0C)) for stream, offset in offsets.items()]
        for link in range(1, model.SLICES):
            direct += [(link, stream, entry(False, 0, 0)) for stream in offsets]
        port = start(groups, direct=direct)
        flits = {9: make_flit(0xC0, 0, 5), 10: make_flit(0xC1, 0, 6), 11: make_flit(0xC2, 0, 7)}
        copies = run(port, flits)
        check(nonzero(port) == {model.counter_address(0, model.BANK_COLLISION): 1}, f"G {groups}: {nonzero(port)}")
        check(sorted(copy.flit_cycle for copy in copies) == [9, 10], f"G {groups}: wrong copies delivered")
        check(port.slices[0].log[1].late, f"G {groups}: second copy not written late")


@test
def same_edge_slot_collision_is_a_slot_collision():
    direct = [(0, 1, entry(True, 0, 1)), (0, 2, entry(True, 2, 2)), (0, 3, entry(True, 1, 3))]
    port = start(direct=direct)
    copies = run(port, {59: make_flit(1, 0, 1), 60: make_flit(2, 0, 2), 61: make_flit(3, 0, 3)})
    check(nonzero(port) == {model.counter_address(0, model.SLOT_COLLISION): 1}, f"counters {nonzero(port)}")
    check(sorted(copy.flit_cycle for copy in copies_on(copies, 0)) == [59, 60], "wrong copy dropped")


# ---- Precedence, injection, counters ---------------------------------------

@test
def precedence_of_drops():
    direct = [(0, 1, entry(True, 20, 1)), (0, 2, entry(True, 18, 2)), (0, 3, entry(True, 900, 3)),
              (0, 4, entry(False, 18, 4))]
    port = start(direct=direct)
    bad = make_flit(1, 0, 1)
    bad = model.Flit(bad.header, bad.payload, bad.crc ^ 1)
    flits = {10: bad, 12: make_flit(2, 0, 2), 13: make_flit(3, 0, 3), 14: make_flit(4, 0, 4)}
    copies = run(port, flits)
    expected = {model.INGRESS_CRC_ERRORS: 1, model.counter_address(0, model.OFFSET_RANGE): 1}
    check(nonzero(port) == expected, f"counters {nonzero(port)}")
    check([copy.flit_cycle for copy in copies_on(copies, 0)] == [12], "good copy behind a bad flit lost")
    check(not port.write_table(0, 3, entry(True, 768, 3)), "offset of W accepted over APB")
    check(not port.write_table(6, 3, entry(True, 1, 3)), "TBL_SELECT 6 accepted")
    check(port.write_table(7, 3, entry(True, 767, 3)), "offset W - 1 refused")


@test
def error_injection_one_shot():
    direct = [(0, 1, entry(True, 5, 1)), (0, 2, entry(True, 2, 2))]
    port = start(direct=direct)
    port.inject(0b000001)
    flits = {0: make_flit(1, 0, 10), 3: make_flit(2, 0, 20), 4: make_flit(1, 0, 30)}
    copies = copies_on(run(port, flits), 0)
    expected = {model.counter_address(0, model.SLOT_COLLISION): 1, model.counter_address(0, model.CRC_MISMATCH): 1}
    check(nonzero(port) == expected, f"counters {nonzero(port)}")
    check([copy.flit_cycle for copy in copies] == [0, 4], "slot-collided copy not dropped")
    first, second = copies
    check(first.payload == 10 ^ 1, "payload bit 0 not inverted")
    check(first.crc == zlib_crc(first.header, first.payload) ^ 0xFFFFFFFF, "mismatch CRC not inverted")
    check(second.crc == zlib_crc(second.header, second.payload) and second.payload == 30, "flag not one-shot")


@test
def dropped_copy_keeps_injection():
    direct = [(0, 1, entry(True, 10, 1)), (0, 2, entry(True, 7, 2)), (0, 3, entry(True, 1, 3))]
    port = start(direct=direct)
    flits = {20: make_flit(1, 0, 100), 23: make_flit(2, 0, 200), 24: make_flit(3, 0, 300)}
    copies = []
    while port.cycle < 80:
        if port.cycle == 28:
            port.inject(1)
        copies += [copy for copy in port.step(flits.get(port.cycle)) if copy is not None and copy.link == 0]
    check([copy.flit_cycle for copy in copies] == [24, 20], "wrong copies delivered")
    check(copies[0].payload == 300 ^ 1 and copies[1].payload == 100, "injection not kept for the next written copy")
    expected = {model.counter_address(0, model.SLOT_COLLISION): 1, model.counter_address(0, model.CRC_MISMATCH): 1}
    check(nonzero(port) == expected, f"counters {nonzero(port)}")


@test
def traffic_enable_gates_ingress():
    port = start(loads=[(7, 1, entry(True, 0, 1))])
    port.traffic_enable = False
    bad = make_flit(1, 0, 1)
    copies = run(port, {0: make_flit(1, 0, 1), 1: model.Flit(bad.header, bad.payload, bad.crc ^ 1)})
    check(not copies and not nonzero(port), "flits accepted with traffic disabled")


@test
def counters_saturate_and_clear():
    port = Port()
    address = model.counter_address(2, model.BANK_COLLISION)
    check(address == 0x124, f"address 0x{address:03X}")
    check(len(model.counter_addresses()) == 25, "counter count")
    port.slices[2].counters[model.BANK_COLLISION] = model.COUNTER_MAX
    port.slices[2].count(model.BANK_COLLISION)
    check(port.counter(address) == model.COUNTER_MAX, "counter wrapped")
    port.clear_counter(address)
    check(port.counter(address) == 0, "write did not clear")
    port.ingress_crc_errors = 7
    port.clear_counter(model.INGRESS_CRC_ERRORS)
    check(port.counter(model.INGRESS_CRC_ERRORS) == 0, "ingress counter not cleared")


# ---- Random traffic against the reference ----------------------------------

@test
def random_traffic_matches_reference():
    rng = random.Random(31)
    events = [0] * len(model.EVENT_NAMES)
    for trial in range(24):
        groups = (2, 3, 4)[trial % 3]
        window = 256 * groups
        streams = rng.sample(range(256), 12)
        tables = [{} for _ in range(model.SLICES)]
        direct = []
        for link in range(model.SLICES):
            for stream in streams:
                if rng.random() < 0.2:
                    offset = rng.choice([window - 3, window - 2, window - 1, window, 1000])
                else:
                    offset = rng.randrange(5 * groups)
                word = entry(rng.random() < 0.9, offset, rng.getrandbits(16))
                tables[link][stream] = word
                direct.append((link, stream, word))
        flits = {}
        density = rng.choice([0.3, 0.7, 1.0])
        for cycle in range(rng.choice([200, window + 100])):
            if rng.random() < density:
                flit = make_flit(rng.choice(streams), rng.getrandbits(16), rng.getrandbits(512), rng.getrandbits(8))
                if rng.random() < 0.05:
                    flit = model.Flit(flit.header, flit.payload, flit.crc ^ (1 << rng.randrange(32)))
                flits[cycle] = flit

        port = start(groups, direct=direct)
        copies = run(port, flits)
        expected_copies, expected_counters = interval_reference(groups, tables, flits)
        check(model_copies(copies) == expected_copies, f"trial {trial} G {groups}: copies differ from the reference")
        check(port.counters() == expected_counters, f"trial {trial} G {groups}: counters differ from the reference")
        for link in range(model.SLICES):
            for event in range(len(events)):
                events[event] += expected_counters[model.counter_address(link, event)]

    # Every drop rule must have been exercised for the comparison to mean anything.
    check(all(events[:3]), f"random traffic gave events {events[:3]}")


# ---- Generated cases -------------------------------------------------------

def read_words(path, digits):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        check(re.fullmatch(f"[0-9a-f]{{{digits}}}", line), f"{path.name}:{number}: not a {digits}-digit word")
        words.append(int(line, 16))
    return words


@test
def cases_equal_fresh_generation():
    fresh = gen_cases.generate(gen_cases.package_groups())
    folder = gen_cases.CASES_DIR
    check(folder.is_dir(), f"{folder} is missing")
    present = {path.name for path in folder.iterdir() if path.is_file()}
    check(present == set(fresh), f"files differ: extra {sorted(present - set(fresh))}, missing {sorted(set(fresh) - present)}")
    for name, text in fresh.items():
        check((folder / name).read_text() == text, f"{name} differs from a fresh generation")


@test
def cases_agree_with_reference():
    folder = gen_cases.CASES_DIR
    groups = gen_cases.package_groups()
    names = (folder / "list.txt").read_text().split()
    check(len(names) >= 8, f"{len(names)} cases listed")
    for name in names:
        tables = [{} for _ in range(model.SLICES)]
        for word in read_words(folder / f"{name}.tbl", 12):
            select, stream, data = word >> 40, (word >> 32) & 0xFF, word & 0xFFFFFFFF
            check(select in (0, 1, 2, 3, 4, 5, 7), f"{name}: TBL_SELECT {select}")
            for link in (range(model.SLICES) if select == 7 else [select]):
                tables[link][stream] = data

        flits = {}
        for word in read_words(folder / f"{name}.in", 160):
            cycle = word >> 608
            check((word >> 576) & ((1 << 32) - 1) == 1, f"{name}: input cycle {cycle} has stray bits or no valid")
            check(cycle not in flits, f"{name}: two flits in cycle {cycle}")
            mask = (1 << 32) - 1
            flits[cycle] = model.Flit((word >> 544) & mask, (word >> 32) & ((1 << 512) - 1), word & mask)

        copies = []
        for word in read_words(folder / f"{name}.out", 160):
            mask = (1 << 32) - 1
            check((word >> 576) & 1 and (word >> 580) & ((1 << 28) - 1) == 0, f"{name}: malformed output word")
            copies.append((word >> 608, (word >> 577) & 7, (word >> 544) & mask, (word >> 32) & ((1 << 512) - 1), word & mask))
        check(copies == sorted(copies), f"{name}: outputs not sorted by cycle and link")

        counters = {word >> 32: word & 0xFFFFFFFF for word in read_words(folder / f"{name}.cnt", 16)}
        expected_copies, expected_counters = interval_reference(groups, tables, flits)
        check(copies == expected_copies, f"{name}: copies differ from the reference")
        check(counters == expected_counters, f"{name}: counters differ from the reference")


# ---- Runner ----------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Failure as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}: exception")
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
