import argparse
import random
import sys
from pathlib import Path

from smem_model import (
    ADDRESS_MASK, COUNTERS, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, CTRL_PEAK_READ_CLEAR, ERROR_COUNT, ID, IDLE,
    INDEXED, IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT,
    STALL_COUNT, STATUS, WORD_MASK, Inputs, Sequencer, SmemModel, select_rounds,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAGIC = 0x534D5452
HEADER_WORDS = 8
UNKNOWN_TAG = 0xFFFFFFFF
MAX_ALLOWED = 63
ALL = 0xFF

# RECORD LAYOUT
# A record is one clk cycle: a head word with the fields below, then the words its flags call for, in the
# order repeat count, descriptor (2), lane addresses (4), register operation (3), reset value sets.
H_RST_N = 0
H_MODE = 1
H_CHECK = 3
H_STALL = 4
H_RINDEXED = 5
H_RVALID = 6
H_BUSY = 14
H_ENTRIES = 15
H_VECTOR = 18
H_ADDR = 19
H_REGOP = 20
H_SETS = 21
H_REPEAT = 22
MARKERS = {"linear_window": 23, "latency_probe": 24, "indexed_window": 25, "stream": 26, "reg_reset": 27}

OP_READ = 1
OP_WRITE = 2
OP_STREAM = 3
STREAM_CONTROL = 1
STREAM_STATUS = 2

FIRST_CHECKED_CYCLE = 3


def tag(serial, lane):
    return serial << 3 | lane


class Trace:
    def __init__(self, depth, seed):
        self.depth = depth
        self.model = SmemModel(depth)
        self.sequencer = Sequencer(self.model)
        self.rng = random.Random(seed)
        self.serial = 0
        self.driven_addr = (0,) * LANES
        self.notes = {}
        self.marks = []
        self.open_marks = {}
        self.sequencer.reset_plan = {0: 0, 8: 1}
        self.sequencer.idle(12)

    @property
    def cycle(self):
        return self.model.cycle

    # STIMULUS

    def present(self, mode, base=0, offset=0, stride=0, valid=ALL, store=0, pe_addr=None):
        if pe_addr is None:
            pe_addr = self.driven_addr
            if self.rng.random() < 0.1:
                pe_addr = tuple(self.rng.randrange(2048) for _ in range(LANES))
        self.driven_addr = pe_addr
        vector = Inputs(mode=mode, base=base & ADDRESS_MASK, offset=offset & ADDRESS_MASK,
                        stride=stride & ADDRESS_MASK, valid=valid & ALL, store=store & ALL,
                        pe_addr=tuple(a & ADDRESS_MASK for a in pe_addr),
                        wdata=tuple(tag(self.serial, p) for p in range(LANES)))
        self.serial += 1
        return self.sequencer.present(vector, new=True)

    def linear(self, start, stride, valid=ALL, store=0, pe_addr=None):
        split = self.rng.randrange(2048)
        return self.present(LINEAR, split, start - split, stride, valid, store, pe_addr)

    def indexed(self, addresses, valid=ALL, store=0, base=None):
        base = self.rng.randrange(2048) if base is None else base
        offset = self.rng.randrange(2048)
        return self.present(INDEXED, base, offset, self.rng.randrange(2048), valid, store,
                            tuple(a - base - offset for a in addresses))

    def reserved(self):
        return self.present(RESERVED, self.rng.randrange(2048), self.rng.randrange(2048),
                            self.rng.randrange(2048), self.rng.randrange(256), self.rng.randrange(256))

    def idle(self, cycles=1):
        self.sequencer.idle(cycles)

    def drain(self):
        self.sequencer.drain()
        self.idle(2)

    def fill(self):
        for row in range(256):
            self.linear(8 * row, 1, store=ALL)

    def readback(self):
        for row in range(256):
            self.linear(8 * row, 1)

    def reset(self, delay, length):
        self.sequencer.reset_plan = {self.cycle + delay: 0, self.cycle + delay + length: 1}

    # REGISTERS AND MARKERS

    def read(self, address, mask=WORD_MASK):
        return self.sequencer.register(address, None, mask)

    def write(self, address, data):
        self.sequencer.register(address, data)

    def clear_counters(self):
        self.write(CTRL, self.model.ctrl | CTRL_CLEAR)

    def read_counters(self, peak=True):
        addresses = [LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT]
        if peak:
            addresses.append(PEAK_ENTRIES)
        return {a: self.read(a) for a in addresses}

    def note(self, **fields):
        self.notes.setdefault(self.cycle, {}).update(fields)

    def mark(self, name, on):
        if on:
            self.open_marks[name] = self.cycle
        else:
            self.marks.append((name, self.open_marks.pop(name), self.cycle))

    def stream(self, kind, first=0, second=0):
        self.note(stream=(kind, first, second))
        self.mark("stream", True)

    def stream_end(self):
        self.mark("stream", False)

    # OUTPUT

    def words(self):
        """Return the header and the records of the whole run, identical cycles folded into one record."""
        self.drain()
        self.idle(8)
        active = {}
        for name, start, end in self.marks:
            for cycle in range(start, end):
                active.setdefault(cycle, 0)
                active[cycle] |= 1 << MARKERS[name]
        records = []
        driven_addr = None
        pausing = 0
        for entry in self.sequencer.log:
            cycle = entry["cycle"]
            inputs = entry["inputs"]
            output = entry["output"]
            head = (entry["rst_n"] << H_RST_N | inputs.mode << H_MODE | (cycle >= FIRST_CHECKED_CYCLE) << H_CHECK
                    | output.stall << H_STALL | output.rindexed << H_RINDEXED | output.rvalid << H_RVALID
                    | output.busy << H_BUSY | output.entries << H_ENTRIES | active.get(cycle, 0))
            extra = []
            if entry.get("new") and inputs.mode != IDLE:
                head |= 1 << H_VECTOR
                extra += [inputs.base | inputs.offset << 11,
                          inputs.stride | inputs.valid << 11 | inputs.store << 19]
                if inputs.pe_addr != driven_addr:
                    head |= 1 << H_ADDR
                    driven_addr = inputs.pe_addr
                    extra += [inputs.pe_addr[2 * i] | inputs.pe_addr[2 * i + 1] << 16 for i in range(4)]
            regop = entry.get("regop")
            stream = self.notes.get(cycle, {}).get("stream")
            if regop or stream:
                head |= 1 << H_REGOP
                if regop:
                    kind, address, value, mask = regop
                    extra += [(OP_READ if kind == "read" else OP_WRITE) | address << 8, value, mask]
                    pausing += 1
                else:
                    extra += [OP_STREAM | stream[0] << 8, stream[1], stream[2]]
            if entry["reset_sets"]:
                head |= 1 << H_SETS
                extra.append(len(entry["reset_sets"]))
                for address, values in sorted(entry["reset_sets"].items()):
                    assert len(values) <= MAX_ALLOWED
                    extra.append(address | len(values) << 16)
                    extra += sorted(UNKNOWN_TAG if v is None else v for v in values)
            if records and not extra and records[-1][0] & ~(1 << H_REPEAT) == head and not records[-1][1]:
                records[-1][2] += 1
            else:
                records.append([head, extra, 0])
        body = []
        for head, extra, repeat in records:
            if repeat:
                body.append([head | 1 << H_REPEAT, repeat] + extra)
            else:
                body.append([head] + extra)
        header = [MAGIC, self.depth, len(body), len(self.sequencer.log), pausing, 0, 0, 0]
        return header, body


# SCENARIOS

def odd_classes(t):
    for stride_bits in range(4):
        for start_bank in range(8):
            stride = (2 * stride_bits + 1 + 8 * t.rng.randrange(256)) & ADDRESS_MASK
            start = 8 * t.rng.randrange(256) + start_bank
            yield start, stride


def scenario_linear(t):
    t.fill()
    classes = list(odd_classes(t))
    for start, stride in classes:
        t.linear(start, stride)
        t.linear(start, stride, store=ALL)
        t.linear(start, stride)
        t.linear(start + 1, stride, valid=t.rng.randrange(256), store=t.rng.randrange(256))
    for start, stride in classes:
        t.linear(start, stride, valid=t.rng.randrange(256))
        t.idle(t.rng.choice([0, 0, 1, 3]))
    t.linear(2040, 1)
    t.linear(5, 2047, store=ALL)
    t.linear(5, 2047)
    t.drain()
    counts = t.read_counters()
    assert counts[IRREGULAR_COUNT] == 0 and counts[STALL_COUNT] == 0

    for stride, rounds, merged in ((1024, 2, 6), (512, 4, 4)):
        t.clear_counters()
        start = t.rng.randrange(2048)
        t.linear(start, stride)
        t.drain()
        assert (t.read(ROUND_COUNT), t.read(MERGE_COUNT)) == (rounds, merged)
        t.linear(start + 3, stride, store=ALL)
        t.linear(start + 3, stride)
        t.linear(start, stride, store=0x0F)
        t.linear(start, stride)
        t.linear(start + 3, stride + 1)
        t.drain()
        t.read_counters()
    t.readback()
    t.read_counters()


def one_bank_rows(t, rounds, store=0):
    start = t.rng.randrange(2048)
    return start, (1 << rounds) - 1, store & ((1 << rounds) - 1)


def checked_case(t, name, present, rounds, merged):
    """Run one vector alone with cleared counters and hold its round and merge counts to the given figures."""
    t.clear_counters()
    present()
    t.drain()
    got = (t.read(ROUND_COUNT), t.read(MERGE_COUNT))
    assert got == (rounds, merged), (name, got)
    t.read(STALL_COUNT)
    t.read(IRREGULAR_COUNT)


def bit_reverse(lane):
    return int(f"{lane:03b}"[::-1], 2)


def scenario_irregular(t):
    t.fill()
    rng = t.rng

    # table cases
    for store in (0, ALL, 0x96):
        start = 8 * rng.randrange(256) + rng.choice([0, 4])
        checked_case(t, "stride 4", lambda: t.linear(start, 4, store=store), 4, 0)
        t.linear(start, 1)
        t.linear(start + 8, 1)
    for store in (0, ALL):
        base = 8 * rng.randrange(256) & 0x3C0
        addresses = [base + 8 * p + bit_reverse(p) for p in range(LANES)]
        checked_case(t, "bit-reversed banks", lambda: t.indexed(addresses, store=store), 2, 0)
    for _ in range(2):
        address = rng.randrange(2048)
        addresses = [rng.randrange(2048) for _ in range(LANES)]
        addresses[1] = addresses[3] = addresses[6] = address
        checked_case(t, "lanes 1 and 6 load what lane 3 stores",
                     lambda: t.indexed(addresses, valid=0b01001010, store=0b00001000), 3, 0)
        t.linear(address, 1)
    for _ in range(2):
        address = rng.randrange(2048)
        checked_case(t, "eight stores to one address", lambda: t.indexed([address] * LANES, store=ALL), 8, 0)
        t.linear(address, 3, valid=1)
        checked_case(t, "eight stores, stride 0", lambda: t.linear(address, 0, store=ALL), 8, 0)
        t.linear(address, 5)
    for stride, rounds, merged in ((1024, 2, 6), (512, 4, 4), (8, 8, 0), (2, 2, 0), (0, 1, 7)):
        start = rng.randrange(2048)
        checked_case(t, f"stride {stride}", lambda: t.linear(start, stride), rounds, merged)
    checked_case(t, "no valid lane, indexed", lambda: t.indexed([0] * LANES, valid=0), 0, 0)
    checked_case(t, "no valid lane, even stride", lambda: t.linear(rng.randrange(2048), 6, valid=0), 0, 0)
    bins = [1280 + 8 * rng.randrange(32) + p for p in range(LANES)]
    checked_case(t, "lane-private bins", lambda: t.indexed(bins), 1, 0)
    checked_case(t, "lane-private bins, stores", lambda: t.indexed(bins, store=ALL), 1, 0)

    # stall length for every round count
    for rounds in range(9):
        for store in (0, ALL):
            start, valid, stores = one_bank_rows(t, rounds, store)
            checked_case(t, f"{rounds} rounds", lambda: t.linear(start, 8, valid=valid, store=stores), rounds, 0)

    # merges with stores between
    for _ in range(4):
        a, b, c = (rng.randrange(2048) for _ in range(3))
        layout = [a, a, a, a, b, b, c, b]
        vector = Inputs(mode=INDEXED, valid=ALL, store=0b01000100, pe_addr=tuple(layout))
        rounds = len(select_rounds(vector.requests())[0])
        checked_case(t, "loads around stores", lambda: t.indexed(layout, store=0b01000100), rounds, 3)

    # loads and stores of one address in every order
    for _ in range(2):
        address = rng.randrange(2048)
        others = [rng.randrange(2048) for _ in range(4)]
        checked_case(t, "load, store, load, load", lambda: t.indexed([address] * 4 + others, valid=0x0F, store=0x02),
                     3, 1)
        t.linear(address, 1)
    for store in range(256):
        address = rng.randrange(2048)
        t.indexed([address] * LANES, store=store)
        if store % 8 == 7:
            t.linear(address, 1)
    t.drain()
    t.read_counters()
    for store in range(256):
        address = rng.randrange(2048)
        valid = rng.randrange(256)
        t.indexed([address] * LANES, valid=valid | store, store=store)
    t.drain()
    t.read_counters()

    # two rows of one bank, loads and stores interleaved
    for trial in range(96):
        first = rng.randrange(2048)
        second = (first + 8 * rng.randrange(1, 256)) & ADDRESS_MASK
        addresses = [rng.choice([first, second]) for _ in range(LANES)]
        t.indexed(addresses, valid=rng.choice([ALL, rng.randrange(256)]), store=rng.randrange(256))
        if trial % 4 == 3:
            t.linear(first, 1)
            t.linear(second, 1)
    t.drain()
    t.read_counters()

    # back to back irregular, entry waits, mode order
    for _ in range(3):
        for _ in range(6):
            t.indexed([1280 + 8 * rng.randrange(32) + p for p in range(LANES)])
        for _ in range(3):
            start, valid, _ = one_bank_rows(t, rng.randrange(1, 9))
            t.linear(start, 8, valid=valid)
            t.linear(start, 9)
            t.indexed([start + 8 * p for p in range(LANES)], store=rng.randrange(256))
            t.linear(start + 8, 1, store=ALL)
        t.drain()
        t.read_counters()

    # sparse vectors back to back, so entry waits meet every small pending set
    for trial in range(160):
        lanes = rng.sample(range(LANES), rng.choice([1, 1, 2, 3]))
        valid = sum(1 << p for p in lanes)
        targets = [8 * rng.randrange(256) + rng.randrange(8) for _ in range(2)]
        t.indexed([rng.choice(targets) for _ in range(LANES)], valid=valid, store=rng.choice([0, 0, 0, valid]))
    t.drain()
    t.read_counters()

    # random conflicts in small pools
    for trial in range(120):
        pool = [rng.randrange(2048) for _ in range(rng.choice([1, 2, 3, 5, 9]))]
        addresses = [rng.choice(pool) for _ in range(LANES)]
        t.indexed(addresses, valid=rng.choice([ALL, rng.randrange(256)]), store=rng.choice([0, 0, rng.randrange(256)]))
        if trial % 4 == 0:
            t.linear(pool[0], 1)
        if trial % 20 == 19:
            t.drain()
            t.read_counters()
    t.readback()
    t.read_counters()


def sorter_vector(t):
    rng = t.rng
    if rng.random() < 0.2:
        stride = rng.choice([0, 2, 4, 6, 8, 16, 24, 512, 1024, 2 * rng.randrange(1024)])
        t.linear(rng.randrange(2048), stride, valid=rng.choice([ALL, rng.randrange(256)]),
                 store=rng.choice([0, 0, rng.randrange(256)]))
    else:
        targets = [8 * rng.randrange(256) + rng.randrange(8) for _ in range(rng.randrange(1, 9))]
        addresses = [rng.choice(targets) for _ in range(LANES)]
        valid = rng.choice([ALL, ALL, rng.randrange(256)])
        store = 0 if rng.random() < 0.5 else rng.randrange(256) & rng.randrange(256)
        t.indexed(addresses, valid=valid, store=store)


def scenario_sorter(t):
    """Irregular vectors in pairs, so the second of a pair takes the second entry."""
    t.fill()
    for pair in range(900):
        sorter_vector(t)
        sorter_vector(t)
        t.drain()
        if pair % 150 == 149:
            t.read_counters()
    t.readback()
    t.read_counters()


KINDS = ("idle", "linear", "even", "indexed", "reserved")


def present_kind(t, kind):
    rng = t.rng
    if kind == "idle":
        t.idle()
    elif kind == "linear":
        t.linear(rng.randrange(2048), 2 * rng.randrange(1024) + 1, valid=rng.choice([ALL, rng.randrange(256)]),
                 store=rng.choice([0, rng.randrange(256)]))
    elif kind == "even":
        t.linear(rng.randrange(2048), rng.choice([0, 2, 4, 1024, 2 * rng.randrange(1024)]),
                 valid=rng.choice([ALL, rng.randrange(256)]), store=rng.choice([0, rng.randrange(256)]))
    elif kind == "indexed":
        pool = [rng.randrange(2048) for _ in range(3)]
        addresses = [rng.choice(pool) if rng.random() < 0.3 else rng.randrange(2048) for _ in range(LANES)]
        t.indexed(addresses, valid=rng.choice([ALL, rng.randrange(256)]), store=rng.choice([0, rng.randrange(256)]))
    else:
        t.reserved()


def scenario_modes(t):
    t.fill()
    for first in KINDS:
        for second in KINDS:
            for third in KINDS:
                present_kind(t, first)
                present_kind(t, second)
                present_kind(t, third)
        t.drain()
        t.read_counters()
    for _ in range(300):
        present_kind(t, t.rng.choice(KINDS))
    t.drain()
    t.read_counters()
    t.readback()
    t.read_counters()


BUSY = (0, 4, 2, 4, 1)


def random_traffic(t, count, pool_size=None, weights=(2, 4, 2, 4, 1)):
    rng = t.rng
    pool = [rng.randrange(2048) for _ in range(pool_size or 16)]
    for _ in range(count):
        kind = rng.choices(KINDS, weights)[0]
        if kind == "indexed" and pool_size:
            addresses = [rng.choice(pool) for _ in range(LANES)]
            t.indexed(addresses, valid=rng.choice([ALL, rng.randrange(256)]),
                      store=rng.choice([0, ALL, rng.randrange(256)]))
        elif kind == "linear" and pool_size and rng.random() < 0.5:
            t.linear(rng.choice(pool), 2 * rng.randrange(1024) + 1, valid=rng.randrange(256), store=rng.randrange(256))
        else:
            present_kind(t, kind)


LANE_BINS = [1280 + 9 * p for p in range(LANES)]


def peak_pair(t):
    """Take two one-round vectors back to back, which holds two entries at once where the depth allows."""
    t.indexed(LANE_BINS)
    t.indexed(LANE_BINS)
    t.drain()
    peak = t.read(PEAK_ENTRIES)
    assert peak == min(2, t.depth)
    return peak


def reset_case(t, delay, length, traffic, control=CTRL_ENABLE | CTRL_GATES):
    t.write(CTRL, control)
    t.stream(STREAM_CONTROL, control, CTRL_ENABLE)
    t.reset(delay, length)
    traffic()
    random_traffic(t, 30, weights=BUSY)
    t.stream_end()
    t.drain()
    t.readback()
    t.drain()
    assert t.read(CTRL) == CTRL_ENABLE
    t.read_counters()


def scenario_core_reset(t):
    rng = t.rng
    t.fill()
    t.idle(20)

    def eight_stores():
        for _ in range(6):
            address = rng.randrange(2048)
            t.indexed([address] * LANES, store=ALL)
            t.linear(address, 1, store=ALL)

    def fast_stores():
        for _ in range(24):
            t.linear(rng.randrange(2048), 2 * rng.randrange(1024) + 1, store=ALL)

    def waiting():
        for _ in range(10):
            t.indexed([1280 + 8 * rng.randrange(32) + p for p in range(LANES)], store=rng.choice([0, 0x0F]))

    def mixed():
        random_traffic(t, 40, pool_size=4, weights=BUSY)

    for delay in (3, 12, 17):
        reset_case(t, delay, 5 + delay % 3, eight_stores)
    for delay in (5, 9):
        reset_case(t, delay, 4 + delay % 4, fast_stores)
    for delay in (11, 21):
        reset_case(t, delay, 6, waiting)
    reset_case(t, 14, 5, mixed)

    # The reset falls while a pair holds two entries, and one vector follows it. Clearing reads are on before the
    # reset and off after it.
    t.write(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
    peak_pair(t)
    assert t.read(PEAK_ENTRIES) == 0
    t.reset(8, 5)
    t.indexed(LANE_BINS)
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 0
    assert t.read(CTRL) == CTRL_ENABLE
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 1
    assert t.read(PEAK_ENTRIES) == 1
    t.read_counters()

    # clearing reads on when the reset falls
    reset_case(t, 10, 6, waiting, CTRL_ENABLE | CTRL_GATES | CTRL_PEAK_READ_CLEAR)


def scenario_reg_reset(t):
    t.fill()
    t.write(CTRL, CTRL_ENABLE)
    t.note(stream=(STREAM_CONTROL, CTRL_ENABLE, CTRL_ENABLE))
    t.mark("reg_reset", True)
    t.idle(1)
    t.mark("reg_reset", False)
    random_traffic(t, 900, pool_size=12, weights=BUSY)
    t.drain()
    t.read(CTRL)
    t.read_counters()
    t.readback()
    t.read_counters()

    # The peak is raised before the register resets, and the traffic under them never has two entries in use.
    # Clearing reads stay on through the resets.
    t.clear_counters()
    peak = peak_pair(t)
    t.write(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
    t.note(stream=(STREAM_CONTROL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR))
    t.mark("reg_reset", True)
    t.idle(1)
    t.mark("reg_reset", False)
    for _ in range(160):
        present_kind(t, t.rng.choice(("linear", "even", "indexed", "idle")))
        t.drain()
    assert t.read(PEAK_ENTRIES) == peak
    assert t.read(PEAK_ENTRIES) == 0
    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
    t.read_counters()


UNMAPPED = (0x01, 0x02, 0x03, 0x05, 0x0C, 0x0D, 0x0E, 0x11, 0x26, 0x29, 0x2A, 0x2B, 0x2C, 0x30, 0x40, 0x68, 0x80,
            0x84, 0xA8, 0xC4, 0xFC, 0xFF)
READ_ONLY = (ID, STATUS, LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT,
             PEAK_ENTRIES)


def every_counter_traffic(t, repeat=1):
    for _ in range(repeat):
        t.linear(t.rng.randrange(2048), 7)
        t.linear(t.rng.randrange(2048), 1024)
        t.indexed([1280 + 8 * t.rng.randrange(32) + p for p in range(LANES)])
        t.reserved()
        t.linear(t.rng.randrange(2048), 3, store=ALL)
    t.drain()


def scenario_registers(t):
    rng = t.rng
    t.fill()
    t.clear_counters()
    assert t.read(ID) >> 8 == 0x534D03
    t.read(CTRL)
    t.read(STATUS)
    t.read_counters()
    for address in UNMAPPED:
        t.read(address)

    every_counter_traffic(t, 3)
    before = t.read_counters()
    assert all(before.values())
    for address in READ_ONLY + UNMAPPED:
        t.write(address, rng.randrange(1 << 32))
    assert t.read_counters() == before
    t.read(ID)
    t.read(CTRL)
    for address in UNMAPPED:
        t.read(address)

    for value in (0x0, CTRL_GATES, CTRL_ENABLE, CTRL_ENABLE | CTRL_GATES):
        t.write(CTRL, value)
        t.read(CTRL)
        every_counter_traffic(t)
        t.read_counters()
    for value in (CTRL_ENABLE | CTRL_CLEAR, CTRL_CLEAR, CTRL_GATES | CTRL_CLEAR | CTRL_ENABLE, WORD_MASK,
                  0xFFFFFFF8, 0x5A5A5A5A, 0xA5A5A5A5, CTRL_ENABLE):
        every_counter_traffic(t)
        t.write(CTRL, value)
        t.read(CTRL)
        t.read_counters()

    # peak entries
    t.clear_counters()
    assert t.read(PEAK_ENTRIES) == 0
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 1
    t.write(CTRL, CTRL_GATES)
    t.indexed(LANE_BINS)
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 1
    t.write(CTRL, CTRL_ENABLE)
    assert t.read(PEAK_ENTRIES) == 1
    peak = peak_pair(t)
    for value in (0, CTRL_CLEAR, 7, WORD_MASK):
        t.write(PEAK_ENTRIES, value)
        assert t.read(PEAK_ENTRIES) == peak
    t.write(CTRL, CTRL_CLEAR)
    assert t.read(PEAK_ENTRIES) == 0
    every_counter_traffic(t)
    assert t.read(PEAK_ENTRIES) == 0
    t.write(PEAK_ENTRIES, 7)
    assert t.read(PEAK_ENTRIES) == 0

    t.write(CTRL, CTRL_ENABLE)
    t.stream(STREAM_STATUS)
    for _ in range(60):
        t.indexed([1280 + 8 * rng.randrange(32) + p for p in range(LANES)], store=rng.choice([0, 0, ALL]))
        t.linear(rng.randrange(2048), 2 * rng.randrange(4) + 2)
    t.stream_end()
    t.drain()
    t.read(STATUS)
    t.read_counters()

    # clearing reads
    t.write(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
    peak_pair(t)
    assert t.read(PEAK_ENTRIES) == 0
    t.indexed(LANE_BINS)
    t.drain()
    for address in (ID, CTRL, STATUS) + COUNTERS + UNMAPPED:
        t.read(address)
    for value in (0, CTRL_CLEAR, 7, WORD_MASK):
        t.write(PEAK_ENTRIES, value)
    assert t.read(PEAK_ENTRIES) == 1
    assert t.read(PEAK_ENTRIES) == 0

    # clearing read with counting off
    t.indexed(LANE_BINS)
    t.drain()
    t.write(CTRL, CTRL_PEAK_READ_CLEAR)
    t.indexed(LANE_BINS)
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 1
    assert t.read(PEAK_ENTRIES) == 0
    t.indexed(LANE_BINS)
    t.drain()
    assert t.read(PEAK_ENTRIES) == 0

    # set together with a clear, then cleared
    t.write(CTRL, CTRL_ENABLE)
    peak = peak_pair(t)
    t.write(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
    assert t.read(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR
    assert t.read(PEAK_ENTRIES) == 0
    peak_pair(t)
    assert t.read(PEAK_ENTRIES) == 0
    t.write(CTRL, CTRL_ENABLE | CTRL_GATES)
    assert t.read(CTRL) == CTRL_ENABLE | CTRL_GATES
    assert peak_pair(t) == peak
    assert t.read(PEAK_ENTRIES) == peak


PITCH = 61
ROWS = 18
IMAGE = 0
BINS = 1280


def scenario_workload(t):
    for row in range(PITCH * ROWS // 8 + 1):
        t.linear(IMAGE + 8 * row, 1, store=ALL)
    for row in range(32):
        t.linear(BINS + 8 * row, 1, store=ALL)
    t.drain()
    t.clear_counters()
    t.stream(STREAM_STATUS)

    # measured linear window and latency
    t.mark("latency_probe", True)
    first = t.linear(IMAGE + 2 * PITCH + 2, 1)
    t.mark("latency_probe", False)
    for dy in range(5):
        for dx in range(5):
            if dy or dx:
                t.linear(IMAGE + (2 + dy) * PITCH + 2 + dx, 1)
    for dx in range(8):
        last = t.linear(IMAGE + 2 * PITCH + 10 + dx, PITCH)
    t.marks.append(("linear_window", first + 8, last + 9))
    t.drain()

    # measured indexed stream
    t.idle(4)
    t.mark("indexed_window", True)
    for vector in range(32):
        t.indexed([BINS + 8 * ((vector * 5 + 3 * p) % 32) + p for p in range(LANES)])
    t.mark("indexed_window", False)
    t.drain()

    # windows and histogram updates
    for y in range(2, ROWS - 2):
        for x in range(2, PITCH - 10, 8):
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    t.linear(IMAGE + (y + dy) * PITCH + x + dx, 1)
            centre = [min(t.model.memory[IMAGE + y * PITCH + x + p]) for p in range(LANES)]
            bins = [BINS + 8 * ((value * 2654435761 >> 7) % 32) + p for p, value in enumerate(centre)]
            t.indexed(bins)
            t.indexed(bins, store=ALL)
    t.stream_end()
    t.drain()
    # The power run and the release figures use this trace, so it leaves the peak unread.
    t.read_counters(peak=False)


def scenario_mixed(t):
    t.fill()
    for block in range(12):
        pool = t.rng.choice([None, 3, 6, 20])
        random_traffic(t, 150, pool_size=pool)
        if block % 3 == 1:
            t.drain()
            t.write(CTRL, t.rng.choice([CTRL_ENABLE, CTRL_ENABLE | CTRL_GATES, 0, CTRL_ENABLE | CTRL_CLEAR]))
            t.read_counters()
        if block == 7:
            t.write(CTRL, CTRL_ENABLE)
            t.reset(t.rng.randrange(3, 20), 5)
            random_traffic(t, 40, pool_size=5)
            t.drain()
            t.readback()
            t.fill()
    t.drain()
    t.read_counters()
    t.readback()
    t.read_counters()


SCENARIOS = {
    "linear": (scenario_linear, 11),
    "irregular": (scenario_irregular, 12),
    "modes": (scenario_modes, 13),
    "core_reset": (scenario_core_reset, 14),
    "reg_reset": (scenario_reg_reset, 15),
    "registers": (scenario_registers, 16),
    "workload": (scenario_workload, 17),
    "mixed": (scenario_mixed, 18),
    "sorter": (scenario_sorter, 19),
}


def render(header, body, name, depth):
    depths = f"RETURN_DEPTH {depth}" if depth else "any RETURN_DEPTH without a file of its own"
    lines = [f"// Generated by model/make_cases.py ({name}, {depths}) from the reference model in"
             " model/smem_model.py. Do not edit; run the generator instead."]
    lines += [" ".join(f"{w:x}" for w in header)]
    lines += [" ".join(f"{w:x}" for w in record) for record in body]
    return "\n".join(lines) + "\n"


def build(name):
    """Render the run for every depth; the most common rendering needs no depth in its file name."""
    scenario, seed = SCENARIOS[name]
    images = {}
    for depth in range(1, 5):
        trace = Trace(depth, seed)
        scenario(trace)
        images[depth] = trace.words()
    groups = {}
    for depth, (header, body) in images.items():
        groups.setdefault(str(body), []).append(depth)
    shared = max(groups.values(), key=len)
    files = {}
    for depth, (header, body) in images.items():
        if depth == shared[0] and len(shared) > 1:
            files[f"{name}.hex"] = render([header[0], 0] + header[2:], body, name, 0)
        elif depth not in shared or len(shared) == 1:
            files[f"{name}_d{depth}.hex"] = render(header, body, name, depth)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    args = parser.parse_args()
    stale = []
    CASES.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        for file_name, text in build(name).items():
            path = CASES / file_name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
    if stale:
        print("out of date:", " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
