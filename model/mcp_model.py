# ----------------------------------------------------------------------------
# mcp_model.py  Cycle-level reference model of the fan-out port
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import crc

SLICES         = 6
TABLE_ENTRIES  = 256
ROWS_PER_GROUP = 256
LATENCY        = 14
COUNTER_MAX    = 0xFFFFFFFF

# Edges counted from the port register edge of a flit
DECISION_EDGE = 7
READ_EDGE     = 9
READ_TO_OUT   = LATENCY - READ_EDGE

# Slice events, in counter order
SLOT_COLLISION = 0
BANK_COLLISION = 1
OFFSET_RANGE   = 2
CRC_MISMATCH   = 3
EVENT_NAMES    = ("slot collision", "bank collision", "offset out of range", "egress CRC mismatch")

# Register addresses
INGRESS_CRC_ERRORS = 0x080
SLICE_COUNTERS     = 0x100
TBL_SELECT_ALL     = 7


def counter_address(link, event):
    return SLICE_COUNTERS + 0x10 * link + 4 * event


def counter_addresses():
    addresses = [INGRESS_CRC_ERRORS]
    for link in range(SLICES):
        for event in range(len(EVENT_NAMES)):
            addresses.append(counter_address(link, event))
    return addresses


# ---- Formats ---------------------------------------------------------------

def header(stream, destination, low=0):
    return (stream << 24) | (destination << 8) | low


def entry(enable, offset, destination):
    return (int(enable) << 31) | (offset << 16) | destination


def decode_entry(word):
    return bool(word >> 31), (word >> 16) & 0x3FF, word & 0xFFFF


def rewrite_header(old_header, destination):
    return (old_header & 0xFF0000FF) | (destination << 8)


@dataclass(frozen=True)
class Flit:
    header: int
    payload: int
    crc: int


def make_flit(stream, destination, payload, low=0):
    word = header(stream, destination, low)
    return Flit(word, payload, crc.crc32_serial(word, payload))


@dataclass(frozen=True)
class Copy:
    cycle: int
    link: int
    header: int
    payload: int
    crc: int
    flit_cycle: int
    offset: int


@dataclass(frozen=True)
class Stored:
    header: int
    payload: int
    crc: int
    flit_cycle: int
    offset: int


@dataclass(frozen=True)
class Arrival:
    flit: Flit
    cycle: int
    stamp: int
    crc_error: bool


@dataclass(frozen=True)
class Decision:
    flit_cycle: int
    stream: int
    slot: int
    late: bool
    outcome: str


class ModelError(Exception):
    pass


def saturate(value):
    return min(value + 1, COUNTER_MAX)


# ---- Slice -----------------------------------------------------------------

class Slice:

    def __init__(self, link, groups):
        self.link = link
        self.groups = groups
        self.window = ROWS_PER_GROUP * groups
        self.table = [0] * TABLE_ENTRIES
        self.reset()

    def reset(self):
        self.slots = [None] * self.window
        self.writes = {}
        self.pending = {}
        self.outputs = {}
        self.counters = [0] * len(EVENT_NAMES)
        self.inject_armed = False
        self.log = []

    def busy(self):
        return bool(self.writes or self.outputs or any(self.slots))

    def count(self, event):
        self.counters[event] = saturate(self.counters[event])

    def next_read(self, slot, edge):
        return edge + 1 + (slot + READ_EDGE - edge - 1) % self.window

    def edge(self, edge, arrival):
        # Release read
        read_slot = (edge - READ_EDGE) % self.window
        read_group = None
        stored = self.slots[read_slot]
        if stored is not None:
            self.slots[read_slot] = None
            read_group = read_slot % self.groups
            self.outputs[edge + READ_TO_OUT] = self.egress(edge + READ_TO_OUT, stored)

        # Writes landing at this edge
        written_groups = set()
        for slot, stored in self.writes.pop(edge, ()):
            group = slot % self.groups
            if group == read_group:
                raise ModelError(f"link {self.link} edge {edge}: write and read in group {group}")
            if group in written_groups:
                raise ModelError(f"link {self.link} edge {edge}: two writes in group {group}")
            if self.slots[slot] is not None:
                raise ModelError(f"link {self.link} edge {edge}: write over a stored copy in slot {slot}")
            written_groups.add(group)
            self.slots[slot] = stored
            self.pending[slot] -= 1
            if self.pending[slot] == 0:
                del self.pending[slot]

        if arrival is not None:
            self.decide(edge, arrival)

    def decide(self, edge, arrival):
        flit = arrival.flit
        stream = flit.header >> 24
        enable, offset, destination = decode_entry(self.table[stream])

        # Precedence: ingress CRC error, disabled entry, offset, slot, bank
        if arrival.crc_error:
            self.log.append(Decision(arrival.cycle, stream, None, False, "crc error"))
            return
        if not enable:
            self.log.append(Decision(arrival.cycle, stream, None, False, "disabled"))
            return
        if offset >= self.window:
            self.count(OFFSET_RANGE)
            self.log.append(Decision(arrival.cycle, stream, None, False, "offset range"))
            return

        slot = (arrival.stamp + offset) % self.window
        group = slot % self.groups

        # The slot read at the normal write edge is stamp - 1. Write one edge later only
        # when that read really happens, because a late write on an idle buffer would
        # meet the next flit's normal write in its group and drop that copy.
        previous = (arrival.stamp - 1) % self.window
        late = (offset + 1) % self.groups == 0 and self.slots[previous] is not None
        write_edge = edge + (2 if late else 1)

        # A copy read at or before the write edge leaves its slot free for this one.
        occupied = self.slots[slot] is not None and self.next_read(slot, edge) > write_edge
        if occupied or slot in self.pending:
            self.count(SLOT_COLLISION)
            self.log.append(Decision(arrival.cycle, stream, slot, late, "slot collision"))
            return

        if any(other % self.groups == group for other, _ in self.writes.get(write_edge, ())):
            self.count(BANK_COLLISION)
            self.log.append(Decision(arrival.cycle, stream, slot, late, "bank collision"))
            return

        # Header rewrite and CRC adjustment
        new_header = rewrite_header(flit.header, destination)
        stored_crc = flit.crc ^ crc.rewrite_adjustment(flit.header, new_header)
        payload = flit.payload
        if self.inject_armed:
            payload ^= 1
            self.inject_armed = False

        stored = Stored(new_header, payload, stored_crc, arrival.cycle, offset)
        self.writes.setdefault(write_edge, []).append((slot, stored))
        self.pending[slot] = self.pending.get(slot, 0) + 1
        self.log.append(Decision(arrival.cycle, stream, slot, late, "written"))

    def egress(self, cycle, stored):
        regenerated = crc.crc32_parallel(stored.header, stored.payload)
        out_crc = regenerated
        if regenerated != stored.crc:
            out_crc = regenerated ^ crc.CRC_MASK
            self.count(CRC_MISMATCH)
        return Copy(cycle, self.link, stored.header, stored.payload, out_crc, stored.flit_cycle, stored.offset)


# ---- Port ------------------------------------------------------------------

class Port:

    def __init__(self, groups=3):
        if not 2 <= groups <= 4:
            raise ValueError(f"bank groups must be 2 to 4, not {groups}")
        self.groups = groups
        self.window = ROWS_PER_GROUP * groups
        self.slices = [Slice(link, groups) for link in range(SLICES)]
        self.reset()

    def reset(self):
        # Core reset: tables keep their contents
        self.cycle = 0
        self.traffic_enable = False
        self.ingress_crc_errors = 0
        self.arrivals = {}
        for unit in self.slices:
            unit.reset()

    # ---- Registers ----

    def write_table(self, select, index, data):
        if select == 6 or not 0 <= select <= TBL_SELECT_ALL:
            return False
        if decode_entry(data)[1] >= self.window:
            return False
        targets = range(SLICES) if select == TBL_SELECT_ALL else [select]
        for link in targets:
            self.slices[link].table[index] = data
        return True

    def load_entry(self, link, index, data):
        self.slices[link].table[index] = data

    def read_table(self, link, index):
        return self.slices[link].table[index]

    def inject(self, mask):
        for link in range(SLICES):
            if (mask >> link) & 1:
                self.slices[link].inject_armed = True

    def counter(self, address):
        if address == INGRESS_CRC_ERRORS:
            return self.ingress_crc_errors
        link, event = self.locate_counter(address)
        return self.slices[link].counters[event]

    def clear_counter(self, address):
        if address == INGRESS_CRC_ERRORS:
            self.ingress_crc_errors = 0
            return
        link, event = self.locate_counter(address)
        self.slices[link].counters[event] = 0

    def locate_counter(self, address):
        link, rest = divmod(address - SLICE_COUNTERS, 0x10)
        if not 0 <= link < SLICES or rest % 4 or rest // 4 >= len(EVENT_NAMES):
            raise KeyError(f"no counter at 0x{address:03X}")
        return link, rest // 4

    def counters(self):
        return {address: self.counter(address) for address in counter_addresses()}

    # ---- Cycle ----

    def busy(self):
        return bool(self.arrivals) or any(unit.busy() for unit in self.slices)

    def step(self, flit=None):
        cycle = self.cycle
        copies = [unit.outputs.pop(cycle, None) for unit in self.slices]

        # Ingress
        if flit is not None and self.traffic_enable:
            crc_error = crc.crc32_serial(flit.header, flit.payload) != flit.crc
            if crc_error:
                self.ingress_crc_errors = saturate(self.ingress_crc_errors)
            stamp = cycle % self.window
            self.arrivals[cycle + DECISION_EDGE] = Arrival(flit, cycle, stamp, crc_error)

        # Slices, at the edge that ends this cycle
        arrival = self.arrivals.pop(cycle, None)
        for unit in self.slices:
            unit.edge(cycle, arrival)

        self.cycle += 1
        return copies


def run(port, inputs):
    copies = []
    last = max(inputs, default=-1)
    while port.cycle <= last or port.busy():
        for copy in port.step(inputs.get(port.cycle)):
            if copy is not None:
                copies.append(copy)
    return copies
