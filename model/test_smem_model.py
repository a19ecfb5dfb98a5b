import itertools
import random

import pytest

import make_cases
from smem_model import (
    ADDRESS_MASK, CTRL, CTRL_CLEAR, CTRL_ENABLE, CTRL_GATES, CTRL_PEAK_READ_CLEAR, ERROR_COUNT, ID, INDEXED,
    IRREGULAR_COUNT, LANES, LINEAR, LINEAR_COUNT, MERGE_COUNT, PEAK_ENTRIES, RESERVED, ROUND_COUNT, STALL_COUNT,
    STATUS, UNKNOWN, ArraySequencer, Inputs, Sequencer, SmemModel, merge_groups, perform_in_lane_order,
    perform_in_rounds, select_rounds,
)

ALL_LANES = 0xFF


def loads(mode=LINEAR, **fields):
    return Inputs(mode=mode, valid=fields.pop("valid", ALL_LANES), **fields)


def stores(mode=LINEAR, tag=0, **fields):
    data = tuple(tag * LANES + p for p in range(LANES))
    return Inputs(mode=mode, valid=fields.pop("valid", ALL_LANES), store=ALL_LANES, wdata=data, **fields)


def rounds_of(vector):
    rounds, merged = select_rounds(vector.requests())
    return len(rounds), merged


def started(depth=2):
    model = SmemModel(depth)
    sequencer = Sequencer(model)
    sequencer.reset_plan = {0: 0, 6: 1}
    sequencer.idle(12)
    assert model.quiescent()
    return model, sequencer


def cycles_of(sequencer, first, last, key):
    return [entry["cycle"] for entry in sequencer.log if first <= entry["cycle"] <= last and key(entry)]


def fill(sequencer, tag_base=1000):
    for row in range(256):
        sequencer.present(stores(base=8 * row, stride=1, tag=tag_base + row))


# ROUND SELECT

@pytest.mark.parametrize("stride_bits", range(4))
@pytest.mark.parametrize("start_bank", range(8))
def test_odd_stride_linear_classes_pass_one_round(stride_bits, start_bank):
    for high in (0, 8, 1016, 2040):
        stride = (2 * stride_bits + 1 + high) & ADDRESS_MASK
        for row_part in (0, 8, 1024):
            vector = loads(base=start_bank + row_part, stride=stride)
            assert rounds_of(vector) == (1, 0)
            mixed = Inputs(mode=LINEAR, base=start_bank + row_part, stride=stride, valid=ALL_LANES, store=0x5A)
            assert rounds_of(mixed) == (1, 0)


def test_bank_permutations_passing_one_round():
    passing = 0
    for banks in itertools.permutations(range(8)):
        vector = loads(mode=INDEXED, pe_addr=tuple(8 * p + banks[p] for p in range(LANES)))
        passing += rounds_of(vector)[0] == 1
    assert passing == 4096


def bit_reversed(lane):
    return int(f"{lane:03b}"[::-1], 2)


WORKED_CASES = [
    ("stride 4", loads(base=16, stride=4), 4, 0),
    ("stride 1024", loads(base=5, stride=1024), 2, 6),
    ("stride 512", loads(base=3, stride=512), 4, 4),
    ("stride 8", loads(base=7, stride=8), 8, 0),
    ("stride 2", loads(base=1, stride=2), 2, 0),
    ("eight stores to one address", stores(mode=INDEXED, base=77), 8, 0),
    ("lane 3 stores, lanes 1 and 6 load",
     Inputs(mode=INDEXED, base=300, valid=0b01001010, store=0b00001000), 3, 0),
    ("bit-reversed banks", loads(mode=INDEXED, pe_addr=tuple(8 * p + bit_reversed(p) for p in range(LANES))), 2, 0),
    ("lane-private bins", loads(mode=INDEXED, base=1280, pe_addr=tuple(8 * (5 - p) + p for p in range(LANES))), 1, 0),
    ("load, store, load, load", Inputs(mode=INDEXED, base=413, valid=0b1111, store=0b0010), 3, 1),
    ("no valid lane", Inputs(mode=INDEXED), 0, 0),
    ("no valid lane, even stride", Inputs(mode=LINEAR, stride=6), 0, 0),
]


@pytest.mark.parametrize("name,vector,expected_rounds,expected_merged", WORKED_CASES, ids=[c[0] for c in WORKED_CASES])
def test_worked_round_and_merge_counts(name, vector, expected_rounds, expected_merged):
    assert rounds_of(vector) == (expected_rounds, expected_merged)


def random_vector(rng, pool):
    mode = rng.choice([INDEXED, INDEXED, LINEAR])
    return Inputs(mode=mode, base=rng.randrange(2048), offset=rng.randrange(2048),
                  stride=rng.choice([0, 2, 4, 8, 512, 1024, rng.randrange(2048)]),
                  valid=rng.randrange(256), store=rng.randrange(256),
                  pe_addr=tuple(rng.choice(pool) for _ in range(LANES)),
                  wdata=tuple(rng.randrange(1 << 32) for _ in range(LANES)))


def test_rounds_keep_lane_order():
    rng = random.Random(7)
    for trial in range(1500):
        pool = [rng.randrange(2048) for _ in range(rng.choice([1, 2, 3, 6, 16]))]
        vector = random_vector(rng, pool)
        memory = [frozenset([a]) for a in range(2048)]
        by_lane = list(memory)
        expected, _ = perform_in_lane_order(by_lane, vector)
        by_round = list(memory)
        assert perform_in_rounds(by_round, vector) == expected
        assert by_round == by_lane


# MERGES AROUND STORES

def one_by_one(memory, vector):
    results = {}
    memory = dict(memory)
    start = vector.base + vector.offset
    for lane in range(LANES):
        if not vector.valid >> lane & 1:
            continue
        address = (start + vector.pe_addr[lane]) & ADDRESS_MASK
        if vector.store >> lane & 1:
            memory[address] = vector.wdata[lane]
        else:
            results[lane] = memory[address]
    return results, memory


def merges_expected(vector):
    """A load merges when the request before it to its address, if any, is a load."""
    last_kind = {}
    merged = 0
    start = vector.base + vector.offset
    for lane in range(LANES):
        if not vector.valid >> lane & 1:
            continue
        address = (start + vector.pe_addr[lane]) & ADDRESS_MASK
        is_store = bool(vector.store >> lane & 1)
        merged += not is_store and last_kind.get(address) == "load"
        last_kind[address] = "store" if is_store else "load"
    return merged


def check_against_one_by_one(vector):
    addresses = set(vector.addresses())
    before = {a: f"old{a}" for a in addresses}
    expected_results, expected_memory = one_by_one(before, vector)
    memory = [frozenset([f"old{a}"]) for a in range(2048)]
    results = perform_in_rounds(memory, vector)
    for lane in range(LANES):
        want = expected_results.get(lane)
        assert results[lane] == (None if want is None else frozenset([want])), (vector, lane)
    for address in addresses:
        assert memory[address] == frozenset([expected_memory[address]]), (vector, address)


def test_load_store_load_load_groups():
    vector = Inputs(mode=INDEXED, base=413, valid=0b1111, store=0b0010, wdata=tuple(f"lane{p}" for p in range(LANES)))
    assert merge_groups(vector.requests()) == {0: [0], 1: [1], 2: [2, 3]}
    rounds, merged = select_rounds(vector.requests())
    assert rounds == [[0], [1], [2]] and merged == 1
    memory = [frozenset(["old"])] * 2048
    results = perform_in_rounds(memory, vector)
    assert results[:4] == [frozenset(["old"]), None, frozenset(["lane1"]), frozenset(["lane1"])]
    check_against_one_by_one(vector)


@pytest.mark.parametrize("pattern,groups", [
    ("LSLL", {0: [0], 1: [1], 2: [2, 3]}),
    ("LLSLL", {0: [0, 1], 2: [2], 3: [3, 4]}),
    ("LSLSLL", {0: [0], 1: [1], 2: [2], 3: [3], 4: [4, 5]}),
    ("SLLSL", {0: [0], 1: [1, 2], 3: [3], 4: [4]}),
    ("L.S.L.LL", {0: [0], 2: [2], 4: [4, 6, 7]}),
    ("LLLSSLLL", {0: [0, 1, 2], 3: [3], 4: [4], 5: [5, 6, 7]}),
])
def test_interleaved_groups_on_one_address(pattern, groups):
    valid = sum(1 << p for p, kind in enumerate(pattern) if kind != ".")
    store = sum(1 << p for p, kind in enumerate(pattern) if kind == "S")
    vector = Inputs(mode=INDEXED, base=1999, valid=valid, store=store, wdata=tuple(range(LANES)))
    assert merge_groups(vector.requests()) == groups
    merged = sum(len(lanes) - 1 for lanes in groups.values())
    assert rounds_of(vector) == (len(groups), merged)
    check_against_one_by_one(vector)


def test_every_pattern_on_one_address():
    for kinds in itertools.product("-LS", repeat=LANES):
        valid = sum(1 << p for p, kind in enumerate(kinds) if kind != "-")
        store = sum(1 << p for p, kind in enumerate(kinds) if kind == "S")
        vector = Inputs(mode=INDEXED, base=645, valid=valid, store=store, wdata=tuple(range(LANES)))
        merged = merges_expected(vector)
        assert rounds_of(vector) == (bin(valid).count("1") - merged, merged), kinds
        check_against_one_by_one(vector)


@pytest.mark.parametrize("second", [8, 1024, 1, 5])
def test_two_addresses_interleaved(second):
    rng = random.Random(second)
    first = 264
    one_bank = (first ^ (first + second)) & 7 == 0
    for trial in range(1500):
        pe_addr = tuple(rng.choice([0, second]) for _ in range(LANES))
        vector = Inputs(mode=INDEXED, base=first, valid=rng.choice([0xFF, rng.randrange(256)]),
                        store=rng.randrange(256), pe_addr=pe_addr, wdata=tuple(range(LANES)))
        rounds, merged = rounds_of(vector)
        assert merged == merges_expected(vector)
        if one_bank:
            assert rounds == bin(vector.valid).count("1") - merged
        check_against_one_by_one(vector)


def test_lane_order_outcomes():
    memory = [frozenset(["old"])] * 2048
    vector = Inputs(mode=INDEXED, base=300, valid=0b01001010, store=0b00001000,
                    wdata=tuple(f"lane{p}" for p in range(LANES)))
    results, _ = perform_in_lane_order(memory, vector)
    assert results[1] == frozenset(["old"])
    assert results[6] == frozenset(["lane3"])
    assert memory[300] == frozenset(["lane3"])

    memory = [UNKNOWN] * 2048
    perform_in_lane_order(memory, stores(mode=INDEXED, base=77, tag=3))
    assert memory[77] == frozenset([3 * LANES + 7])


# TIMING

def test_fast_path_latency_and_rate():
    model, sequencer = started()
    fill(sequencer)
    sequencer.idle(12)
    presented = model.cycle
    for row in range(40):
        sequencer.present(loads(base=8 * row + 3, stride=2 * (row % 4) + 1))
    sequencer.drain()
    sequencer.idle(2)
    delivered = cycles_of(sequencer, presented, model.cycle, lambda e: e["output"].rvalid)
    assert delivered == list(range(presented + 9, presented + 49))
    assert not any(e["output"].stall for e in sequencer.log if e["cycle"] >= presented)
    first = next(e for e in sequencer.log if e["cycle"] == presented + 9)
    assert first["output"].rvalid == ALL_LANES and not first["output"].rindexed
    assert first["output"].rdata[0] == frozenset([1000 * LANES + 3])


def one_bank_rows(rounds, store=False, base=64):
    valid = (1 << rounds) - 1
    return Inputs(mode=LINEAR, base=base, stride=8, valid=valid, store=valid if store else 0,
                  wdata=tuple(range(LANES)))


@pytest.mark.parametrize("rounds", range(9))
@pytest.mark.parametrize("store", [False, True])
def test_irregular_timing_table(rounds, store):
    model, sequencer = started()
    vector = one_bank_rows(rounds, store)
    assert rounds_of(vector)[0] == rounds
    taken = sequencer.present(vector)
    sequencer.drain()
    sequencer.idle(2)
    sequencer.idle(4)
    end = max(rounds, 2)
    stalled = cycles_of(sequencer, taken, model.cycle, lambda e: e["output"].stall)
    assert stalled == list(range(taken, taken + end + 1))
    shown = cycles_of(sequencer, taken, model.cycle, lambda e: e["output"].rvalid)
    if store or rounds == 0:
        assert shown == []
    else:
        assert shown == [taken + rounds + 9]
        entry = next(e for e in sequencer.log if e["cycle"] == taken + rounds + 9)
        assert entry["output"].rindexed and entry["output"].rvalid == vector.valid


def test_entry_wait_adds_to_every_row():
    model, sequencer = started(depth=1)
    first = sequencer.present(one_bank_rows(1))
    second = sequencer.present(one_bank_rows(3, base=65))
    sequencer.drain()
    sequencer.idle(2)
    assert second == first + 4
    wait = (first + 3 + 8) - (second + 3)
    stalled = cycles_of(sequencer, second, model.cycle, lambda e: e["output"].stall)
    assert stalled == list(range(second, second + 3 + wait + 1))
    shown = cycles_of(sequencer, second, model.cycle, lambda e: e["output"].rvalid)
    assert shown == [first + 10, second + 3 + 9 + wait]


def bins_vector(row):
    return loads(mode=INDEXED, base=1280, pe_addr=tuple(8 * ((row + 3 * p) % 32) + p for p in range(LANES)))


@pytest.mark.parametrize("depth,cycles_per_vector", [(1, 8), (2, 4), (3, 4), (4, 4)])
def test_indexed_rate_per_depth(depth, cycles_per_vector):
    model, sequencer = started(depth)
    taken = [sequencer.present(bins_vector(row)) for row in range(41)]
    steady = taken[8:]
    assert (steady[-1] - steady[0]) / (len(steady) - 1) == cycles_per_vector
    sequencer.drain()
    sequencer.idle(2)
    shown = cycles_of(sequencer, taken[0], model.cycle, lambda e: e["output"].rvalid)
    assert len(shown) == len(taken)


def test_irregular_and_linear_back_to_back_in_order():
    model, sequencer = started()
    fill(sequencer)
    sequencer.idle(10)
    store_edge = sequencer.present(stores(mode=INDEXED, base=40, tag=900,
                                          pe_addr=tuple(8 * p + p for p in range(LANES))))
    load_edge = sequencer.present(loads(base=40, stride=9))
    assert load_edge == store_edge + 4
    sequencer.drain()
    sequencer.idle(2)
    shown = [e for e in sequencer.log if e["output"].rvalid and e["cycle"] > store_edge]
    assert [e["cycle"] for e in shown] == [load_edge + 8]
    assert shown[0]["output"].rdata == tuple(frozenset([900 * LANES + p]) for p in range(LANES))

    irregular_edge = sequencer.present(loads(base=40, stride=2))
    linear_edge = sequencer.present(loads(base=41, stride=9))
    sequencer.drain()
    sequencer.idle(2)
    shown = [e["cycle"] for e in sequencer.log if e["output"].rvalid and e["cycle"] > irregular_edge]
    assert shown == [irregular_edge + 11, irregular_edge + 12]
    assert linear_edge + 8 == irregular_edge + 12


# RESET

def test_core_reset_timing_and_allowed_values():
    model, sequencer = started()
    fill(sequencer)
    sequencer.idle(10)
    k = model.cycle + 12
    m = k + 6
    sequencer.reset_plan = {k - 1: 0, m - 1: 1}
    taken = {}
    for index in range(14):
        if index % 3 == 2:
            vector = stores(mode=INDEXED, base=500, tag=2000 + index)
        else:
            vector = stores(base=8 * index, stride=1, tag=3000 + index)
        taken[sequencer.present(vector)] = (index, vector)
    log = {e["cycle"]: e for e in sequencer.log}
    assert all(log[c]["output"].stall for c in range(k + 1, m + 1))
    assert not log[m + 1]["output"].stall
    assert log[m + 1]["inputs"].mode != 0 and m + 2 in taken
    assert not any(log[c]["output"].rvalid for c in range(k + 2, m + 2))

    sets = log[k + 2]["reset_sets"]
    inflight_500 = [index for edge, (index, vector) in taken.items()
                    if vector.mode == INDEXED and k - 12 < edge <= k + 1]
    lanes_500 = {(2000 + i) * LANES + p for i in inflight_500 for p in range(LANES)}
    assert inflight_500 and lanes_500 < sets[500] and len(sets[500]) == len(lanes_500) + 1
    for edge, (index, vector) in taken.items():
        if vector.mode == LINEAR and edge + 8 <= k + 1:
            assert 8 * index not in sets
        elif vector.mode == LINEAR and edge <= k + 1:
            assert sets[8 * index] == {(3000 + index) * LANES, (1000 + index) * LANES}


def test_reset_clears_counters_and_control():
    model, sequencer = started()
    sequencer.register(CTRL, CTRL_GATES)
    assert sequencer.register(CTRL) == CTRL_GATES
    sequencer.present(loads(base=1, stride=3))
    sequencer.reset_plan = {model.cycle + 2: 0, model.cycle + 8: 1}
    sequencer.idle(20)
    assert sequencer.register(CTRL) == CTRL_ENABLE
    sequencer.present(loads(base=1, stride=3))
    assert sequencer.register(LINEAR_COUNT) == 1


# REGISTERS

def test_register_map():
    model, sequencer = started(depth=3)
    assert sequencer.register(ID) == 0x534D0303
    assert sequencer.register(0x0C) == 0
    assert sequencer.register(0xFC) == 0
    sequencer.present(one_bank_rows(3))
    sequencer.present(loads(base=5, stride=1024))
    sequencer.present(Inputs(mode=RESERVED))
    sequencer.present(loads(base=2, stride=5))
    expected = {LINEAR_COUNT: 1, IRREGULAR_COUNT: 2, ROUND_COUNT: 5, MERGE_COUNT: 6,
                STALL_COUNT: 4 + 3, ERROR_COUNT: 1, STATUS: 0}
    for address, value in expected.items():
        assert sequencer.register(address) == value
    sequencer.register(STALL_COUNT, 1234)
    sequencer.register(ID, 0)
    assert sequencer.register(STALL_COUNT) == 7
    sequencer.register(CTRL, 0)
    sequencer.present(one_bank_rows(2))
    assert sequencer.register(ROUND_COUNT) == 5
    sequencer.register(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_GATES)
    assert sequencer.register(CTRL) == CTRL_ENABLE | CTRL_GATES
    assert all(sequencer.register(a) == 0 for a in (LINEAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT))


def test_peak_entries():
    model, sequencer = started(depth=3)
    assert sequencer.register(PEAK_ENTRIES) == 0
    sequencer.present(bins_vector(0))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 1
    sequencer.register(PEAK_ENTRIES, 7)
    assert sequencer.register(PEAK_ENTRIES) == 1

    # counting off holds the peak
    sequencer.register(CTRL, 0)
    for row in range(4):
        sequencer.present(bins_vector(row))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 1
    sequencer.register(CTRL, CTRL_ENABLE)
    for row in range(4):
        sequencer.present(bins_vector(row))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 2

    # the clear, then the core reset
    sequencer.register(CTRL, CTRL_CLEAR | CTRL_ENABLE)
    assert sequencer.register(PEAK_ENTRIES) == 0
    sequencer.present(bins_vector(0))
    sequencer.present(bins_vector(1))
    sequencer.reset_plan = {model.cycle + 2: 0, model.cycle + 8: 1}
    sequencer.idle(20)
    assert sequencer.register(PEAK_ENTRIES) == 0


def test_peak_clearing_read():
    model, sequencer = started(depth=3)
    sequencer.register(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR | CTRL_GATES)
    assert sequencer.register(CTRL) == CTRL_ENABLE | CTRL_PEAK_READ_CLEAR | CTRL_GATES
    sequencer.present(bins_vector(0))
    sequencer.present(bins_vector(1))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 2
    assert sequencer.register(PEAK_ENTRIES) == 0

    # other reads and writes leave it
    sequencer.present(bins_vector(0))
    sequencer.drain()
    for address in (ID, CTRL, STATUS, LINEAR_COUNT, 0x2C):
        sequencer.register(address)
    sequencer.register(PEAK_ENTRIES, 0)
    assert sequencer.register(PEAK_ENTRIES) == 1

    # counting off
    sequencer.present(bins_vector(0))
    sequencer.drain()
    sequencer.register(CTRL, CTRL_PEAK_READ_CLEAR)
    sequencer.present(bins_vector(0))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 1
    sequencer.present(bins_vector(0))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 0

    # bit 3 off again
    sequencer.register(CTRL, CTRL_ENABLE)
    sequencer.present(bins_vector(0))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 1
    assert sequencer.register(PEAK_ENTRIES) == 1


def test_peak_clearing_read_cycle():
    """A read in the first or last cycle of an entry returns the peak before it, and that cycle is not counted."""
    model, sequencer = started(depth=3)
    sequencer.register(CTRL, CTRL_ENABLE | CTRL_CLEAR | CTRL_PEAK_READ_CLEAR)
    for offset, read, after in ((9, 1, 0), (3, 0, 1)):
        taken = sequencer.present(bins_vector(0))
        while model.cycle < taken + offset:
            model.step(Inputs())
        assert model.output.entries == 1
        assert model.reg_read(PEAK_ENTRIES) == read
        sequencer.drain()
        assert sequencer.register(PEAK_ENTRIES) == after


def test_peak_clearing_read_and_resets():
    model, sequencer = started(depth=3)
    sequencer.register(CTRL, CTRL_ENABLE | CTRL_PEAK_READ_CLEAR)
    sequencer.present(bins_vector(0))
    sequencer.drain()
    sequencer.reset_plan = {model.cycle + 2: 0, model.cycle + 8: 1}
    sequencer.idle(20)
    assert sequencer.register(CTRL) == CTRL_ENABLE
    sequencer.present(bins_vector(0))
    sequencer.drain()
    assert sequencer.register(PEAK_ENTRIES) == 1
    assert sequencer.register(PEAK_ENTRIES) == 1


def test_peak_entries_follow_status():
    model, sequencer = started(depth=2)
    start = model.cycle
    for row in range(6):
        sequencer.present(bins_vector(row))
        sequencer.idle(row % 3)
    sequencer.drain()
    counts = [entry["output"].entries for entry in sequencer.log if entry["cycle"] >= start]
    assert max(counts) == 2
    assert sequencer.register(PEAK_ENTRIES) == 2


def test_case_files_are_current():
    for name in make_cases.SCENARIOS:
        for file_name, text in make_cases.build(name).items():
            assert (make_cases.CASES / file_name).read_text() == text, file_name


def test_status_during_stream():
    model, sequencer = started(depth=2)
    for row in range(6):
        sequencer.present(bins_vector(row))
    seen = {entry["output"].status for entry in sequencer.log}
    assert {status & 1 for status in seen} == {0, 1} and {status >> 1 & 1 for status in seen} == {0, 1}
    assert max(entry["output"].entries for entry in sequencer.log) == 2


# SEVERAL BLOCKS ON ONE SEQUENCER

def started_array(naive=False, blocks=2):
    array = ArraySequencer([SmemModel(depth=3) for _ in range(blocks)], naive)
    for block in array.blocks:
        block.reset_plan = {0: 0, 6: 1}
    array.idle(12)
    assert all(block.model.quiescent() for block in array.blocks)
    return array


def uneven_stores():
    """Block 0 stores to eight rows of bank 0 (eight rounds), block 1 to eight banks (one round)."""
    return [stores(mode=INDEXED, base=64, tag=10, pe_addr=tuple(8 * p for p in range(LANES))),
            stores(mode=INDEXED, base=64, tag=11, pe_addr=tuple(3 * p for p in range(LANES)))]


def store_then_read_back(array):
    for row in range(8, 12):
        array.present([stores(base=8 * row, stride=1, tag=100 * block + row) for block in range(2)])
    array.idle(12)
    stored = array.present(uneven_stores())
    read = array.present([loads(base=64, stride=3)] * 2)
    array.drain()
    array.idle(2)
    return stored, read


def read_back_data(block):
    if block == 1:
        return tuple(frozenset([11 * LANES + p]) for p in range(LANES))
    addresses = [64 + 3 * p for p in range(LANES)]
    filled = [frozenset([(address // 8) * LANES + address % 8]) for address in addresses]
    return (frozenset([10 * LANES]),) + tuple(filled[1:])


def shown_after(block, edge):
    return [entry for entry in block.log if entry["cycle"] > edge and entry["output"].rvalid]


def test_array_rule_takes_next_vector_once():
    array = started_array()
    stored, read = store_then_read_back(array)
    a = stored[0][0]
    assert stored == [[a], [a]]
    w = a + max(8, 2) + 3
    assert read == [[w], [w]]
    for index, block in enumerate(array.blocks):
        shown = shown_after(block, a)
        assert [entry["cycle"] for entry in shown] == [w + 8]
        output = shown[0]["output"]
        assert output.rvalid == ALL_LANES and not output.rindexed
        assert output.rdata == read_back_data(index)


# Block 1's stall falls at a + 3, so the naive sequencer gives it the load in every cycle until block 0's stall
# falls at a + 9.
def test_array_naive_sequencer_repeats_next_vector():
    array = started_array(naive=True)
    stored, read = store_then_read_back(array)
    a = stored[0][0]
    assert read[0] == [a + 10]
    assert read[1] == list(range(a + 4, a + 11))
    shown = shown_after(array.blocks[1], a)
    assert len(shown) == len(read[1]) > 1
    assert all(entry["output"].rdata == read_back_data(1) for entry in shown)


def shifted_bins_vector(row):
    return loads(mode=INDEXED, base=1280, pe_addr=tuple(8 * ((row + 5 * p) % 32) + (p + 3) % 8 for p in range(LANES)))


def test_array_indexed_stream_rate():
    array = started_array()
    vectors = [[bins_vector(row), shifted_bins_vector(row)] for row in range(16)]
    assert all(rounds_of(vector)[0] == 1 for pair in vectors for vector in pair)
    taken = []
    for pair in vectors:
        edges = array.present(pair)
        assert edges[0] == edges[1] and len(edges[0]) == 1
        taken.append(edges[0][0])
    # The next vector is presented in cycle a + max(R, 2) + 2 and taken at the edge after it.
    assert [later - earlier for earlier, later in zip(taken, taken[1:])] == [max(1, 2) + 3] * 15
    array.drain()
    array.idle(2)
    for block in array.blocks:
        assert len(shown_after(block, taken[0] - 1)) == len(taken)


@pytest.mark.parametrize("naive,counts", [(False, [1, 1]), (True, [1, 7])])
def test_array_reserved_mode_counted(naive, counts):
    array = started_array(naive)
    array.present(uneven_stores())
    array.present([Inputs(mode=RESERVED)] * 2)
    array.drain()
    assert [block.model.reg_read(ERROR_COUNT) for block in array.blocks] == counts
