from dataclasses import dataclass, field

LANES = 8
WORDS = 2048
ADDRESS_MASK = WORDS - 1
WORD_MASK = 0xFFFFFFFF

IDLE = 0
LINEAR = 1
INDEXED = 2
RESERVED = 3

# REGISTER MAP
ID = 0x00
CTRL = 0x04
STATUS = 0x08
LINEAR_COUNT = 0x10
IRREGULAR_COUNT = 0x14
ROUND_COUNT = 0x18
MERGE_COUNT = 0x1C
STALL_COUNT = 0x20
ERROR_COUNT = 0x24
PEAK_ENTRIES = 0x28
COUNTERS = (LINEAR_COUNT, IRREGULAR_COUNT, ROUND_COUNT, MERGE_COUNT, STALL_COUNT, ERROR_COUNT)
ID_PREFIX = 0x534D03
CTRL_RESET = 0x1
CTRL_ENABLE = 0x1
CTRL_CLEAR = 0x2
CTRL_GATES = 0x4
CTRL_PEAK_READ_CLEAR = 0x8

# PIPELINE DISTANCES IN EDGES
FAST_TO_OUTPUT = 8      # P0 to R3
ROUND_TO_OUTPUT = 7     # RND to R3

# A word holds the set of values it may have: one value, None while never written, and several where a core
# reset cut vectors short.
UNKNOWN = frozenset([None])


def bank_of(address):
    return address & 7


def shares_link(lane_a, bank_a, lane_b, bank_b):
    for stage in (1, 2, 3):
        lane_bits = 3 - stage
        lane_mask = (1 << lane_bits) - 1
        if (lane_a ^ lane_b) & lane_mask == 0 and (bank_a >> lane_bits) == (bank_b >> lane_bits):
            return True
    return False


@dataclass
class Inputs:
    mode: int = IDLE
    base: int = 0
    offset: int = 0
    stride: int = 0
    valid: int = 0
    store: int = 0
    pe_addr: tuple = (0,) * LANES
    wdata: tuple = (0,) * LANES

    @property
    def irregular(self):
        return self.mode == INDEXED or (self.mode == LINEAR and self.stride % 2 == 0)

    def addresses(self):
        start = self.base + self.offset
        if self.mode == INDEXED:
            return [(start + self.pe_addr[p]) & ADDRESS_MASK for p in range(LANES)]
        return [(start + p * self.stride) & ADDRESS_MASK for p in range(LANES)]

    def requests(self):
        """Valid lanes in lane order as (lane, is_store, address)."""
        addresses = self.addresses()
        return [(p, bool(self.store >> p & 1), addresses[p]) for p in range(LANES) if self.valid >> p & 1]

    @property
    def load_lanes(self):
        return self.valid & ~self.store & 0xFF


# CONFLICT SORTER

def merge_groups(requests):
    """Map each leader lane to the lanes of its group, leader first."""
    groups = {}
    leader_of = {}
    for index, (lane, is_store, address) in enumerate(requests):
        leader = lane
        if not is_store:
            for earlier, earlier_store, earlier_address in requests[:index]:
                if earlier_store or earlier_address != address:
                    continue
                store_between = any(s and a == address and earlier < p < lane for p, s, a in requests)
                if not store_between:
                    leader = leader_of[earlier]
                    break
        leader_of[lane] = leader
        groups.setdefault(leader, []).append(lane)
    return groups


def conflict_matrix(requests, groups):
    bank = {lane: bank_of(address) for lane, _, address in requests}
    leaders = sorted(groups)
    conflict = {}
    for i in leaders:
        for j in leaders:
            if i != j:
                conflict[i, j] = any(shares_link(p, bank[p], q, bank[q]) for p in groups[i] for q in groups[j])
    return conflict


def select_rounds(requests):
    """Return (rounds, merged): each round is the list of leader lanes issued together."""
    groups = merge_groups(requests)
    conflict = conflict_matrix(requests, groups)
    leaders = sorted(groups)
    pending = set(leaders)
    rounds = []
    while pending:
        selected = [i for i in leaders
                    if i in pending and not any(j in pending and conflict[i, j] for j in leaders if j < i)]
        rounds.append(selected)
        pending -= set(selected)
    merged = sum(len(lanes) - 1 for lanes in groups.values())
    return rounds, merged


def perform_in_lane_order(memory, vector):
    """Apply a vector to memory as one lane at a time; return load results and stores made."""
    results = [None] * LANES
    stores = []
    for lane, is_store, address in vector.requests():
        if is_store:
            stores.append((address, vector.wdata[lane], memory[address]))
            memory[address] = frozenset([vector.wdata[lane]])
        else:
            results[lane] = memory[address]
    return results, stores


def perform_in_rounds(memory, vector):
    """Apply a vector round by round as the banks see it, each leader once, loads broadcast to the group."""
    requests = vector.requests()
    groups = merge_groups(requests)
    rounds, _ = select_rounds(requests)
    address = {lane: a for lane, _, a in requests}
    is_store = {lane: s for lane, s, _ in requests}
    results = [None] * LANES
    for selected in rounds:
        banks = [bank_of(address[leader]) for leader in selected]
        assert len(banks) == len(set(banks)), "two leaders of one round on one bank"
        for leader in selected:
            if is_store[leader]:
                memory[address[leader]] = frozenset([vector.wdata[leader]])
            else:
                for lane in groups[leader]:
                    results[lane] = memory[address[leader]]
    return results


# CYCLE MODEL

@dataclass
class Outputs:
    stall: bool = True
    rvalid: int = 0
    rdata: tuple = (None,) * LANES
    rindexed: bool = False
    busy: bool = False
    entries: int = 0

    @property
    def status(self):
        return int(self.busy) | int(self.stall) << 1 | self.entries << 4


@dataclass
class Taken:
    vector: Inputs
    edge: int
    irregular: bool
    rounds: list
    merged: int
    results: list
    stores: list
    due: int = None

    @property
    def loads(self):
        return self.vector.load_lanes


@dataclass
class SorterState:
    taken: Taken
    issued: int = 0
    entry: list = None

    @property
    def needs_entry(self):
        return self.taken.loads != 0

    @property
    def lacks_entry(self):
        return self.needs_entry and self.entry is None

    @property
    def remaining(self):
        return len(self.taken.rounds) - self.issued


@dataclass
class Delivery:
    rvalid: int
    rdata: tuple
    rindexed: bool


@dataclass
class SmemModel:
    depth: int = 2
    memory: list = field(default_factory=lambda: [UNKNOWN] * WORDS)

    def __post_init__(self):
        assert 1 <= self.depth <= 4
        self.cycle = 0
        self.sync = [False, False]
        self.reset_sets = {}
        self._clear_core()
        self.output = Outputs()

    def _clear_core(self):
        self.stall_reg = False
        self.p0 = None
        self.p1 = None
        self.sorter = None
        self.entries = []       # [taken edge, freed edge or None] per return-buffer entry
        self.deliveries = {}
        self.inflight = []
        self.ctrl = CTRL_RESET
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.peak = 0
        self.peak_cleared = False   # a clear in this cycle, which is then not counted

    @property
    def in_reset(self):
        return not self.sync[1]

    def quiescent(self):
        return (self.sync[0] and not self.in_reset and not self.stall_reg and self.p0 is None and self.p1 is None
                and self.sorter is None and not self.deliveries and not self.entries)

    def step(self, inputs, rst_n=1):
        """Advance one clk edge with the inputs presented in the current cycle; return the next cycle's outputs."""
        edge = self.cycle + 1
        before = self.output
        in_reset = self.in_reset
        self.sync = [bool(rst_n), self.sync[0]]
        self.reset_sets = {}
        if in_reset:
            self._reset_edge()
            delivery = None
        else:
            delivery = self._edge(edge, inputs, before)
        self.cycle = edge
        self.output = self._outputs(delivery)
        return self.output

    def _count(self, counter, amount=1):
        if self.ctrl & CTRL_ENABLE:
            self.counters[counter] = (self.counters[counter] + amount) & WORD_MASK

    def _reset_edge(self):
        allowed = {}
        for taken in self.inflight:
            for address, value, old in taken.stores:
                allowed.setdefault(address, set(old)).add(value)
        for address, values in allowed.items():
            self.memory[address] = frozenset(values)
        self.reset_sets = allowed
        self._clear_core()

    def _entries_busy(self, edge):
        return sum(1 for entry in self.entries if entry[1] is None or entry[1] >= edge)

    def _edge(self, edge, inputs, before):
        if self.ctrl & CTRL_ENABLE and not self.peak_cleared:
            self.peak = max(self.peak, before.entries)
        self.peak_cleared = False
        if before.stall:
            self._count(STALL_COUNT)
        if inputs.mode == RESERVED and not before.stall:
            self._count(ERROR_COUNT)
        taken = None
        if not before.stall and inputs.mode in (LINEAR, INDEXED):
            taken = self._take(edge, inputs)

        # sorter: entry, round issue
        sorter_before = self.sorter
        if self.sorter is not None:
            state = self.sorter
            if state.lacks_entry and self._entries_busy(edge) < self.depth:
                state.entry = [edge, None]
                self.entries.append(state.entry)
            if not state.lacks_entry and state.remaining > 0:
                state.issued += 1
                self._count(ROUND_COUNT)
                if state.remaining == 0:
                    due = edge + ROUND_TO_OUTPUT
                    state.taken.due = due
                    if state.needs_entry:
                        state.entry[1] = due
                        self._schedule(due, state.taken)
            if state.remaining == 0:
                self.sorter = None

        # P1 to CM
        if self.p1 is not None and self.p1.irregular:
            assert self.sorter is None, "sorter still busy when the next vector reaches CM"
            self.sorter = SorterState(self.p1)
            self._count(MERGE_COUNT, self.p1.merged)

        # stall flop
        stall = ((taken is not None and taken.irregular)
                 or (self.p0 is not None and self.p0.irregular)
                 or (self.p1 is not None and self.p1.irregular))
        if sorter_before is not None and self.sorter is sorter_before:
            if sorter_before.lacks_entry or sorter_before.remaining >= 2:
                stall = True
        self.stall_reg = stall
        self.p1 = self.p0
        self.p0 = taken

        # delivery and bookkeeping
        delivery = self.deliveries.pop(edge, None)
        self.entries = [entry for entry in self.entries if entry[1] is None or entry[1] > edge]
        self.inflight = [t for t in self.inflight if t.due is None or t.due > edge]
        return delivery

    def _take(self, edge, inputs):
        vector = Inputs(**vars(inputs))
        results, stores = perform_in_lane_order(self.memory, vector)
        irregular = vector.irregular
        if irregular:
            rounds, merged = select_rounds(vector.requests())
            self._count(IRREGULAR_COUNT)
        else:
            rounds, merged = [], 0
            self._count(LINEAR_COUNT)
        taken = Taken(vector, edge, irregular, rounds, merged, results, stores)
        if not irregular:
            taken.due = edge + FAST_TO_OUTPUT
            if taken.loads:
                self._schedule(taken.due, taken)
        if stores:
            self.inflight.append(taken)
        return taken

    def _schedule(self, edge, taken):
        assert edge not in self.deliveries, f"two deliveries at edge {edge}"
        self.deliveries[edge] = Delivery(taken.loads, tuple(taken.results), taken.irregular)

    def _outputs(self, delivery):
        stall = self.stall_reg or self.in_reset
        busy = self.sorter is not None
        entries = sum(1 for entry in self.entries if entry[0] <= self.cycle)
        if delivery is None:
            return Outputs(stall, 0, (None,) * LANES, False, busy, entries)
        return Outputs(stall, delivery.rvalid, delivery.rdata, delivery.rindexed, busy, entries)

    # REGISTER PORT

    def reg_read(self, address):
        assert not self.in_reset
        if address == ID:
            return ID_PREFIX << 8 | self.depth
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.output.status
        if address == PEAK_ENTRIES:
            peak = self.peak
            if self.ctrl & CTRL_PEAK_READ_CLEAR:
                self.peak = 0
                self.peak_cleared = True
            return peak
        return self.counters.get(address, 0)

    def reg_write(self, address, data):
        assert not self.in_reset
        if address == CTRL:
            self.ctrl = data & (CTRL_ENABLE | CTRL_GATES | CTRL_PEAK_READ_CLEAR)
            if data & CTRL_CLEAR:
                self.counters = dict.fromkeys(COUNTERS, 0)
                self.peak = 0
                self.peak_cleared = True


class Sequencer:
    """Presents vectors to the model as the array's sequencer does and logs every cycle."""

    def __init__(self, model):
        self.model = model
        self.rst_n = 0
        self.reset_plan = {}
        self.log = []

    def _cycle(self, inputs, **notes):
        cycle = self.model.cycle
        if cycle in self.reset_plan:
            self.rst_n = self.reset_plan.pop(cycle)
        output = self.model.output
        self.log.append(dict(cycle=cycle, inputs=inputs, rst_n=self.rst_n, output=output,
                             reset_sets=self.model.reset_sets, **notes))
        self.model.step(inputs, self.rst_n)
        return output

    def present(self, inputs, **notes):
        """Present one vector, holding it while stalled; return the edge that took it."""
        while True:
            output = self._cycle(inputs, **notes)
            notes = {}
            if not output.stall:
                return self.model.cycle

    def idle(self, cycles=1, **notes):
        for _ in range(cycles):
            self.present(Inputs(), **notes)

    def drain(self, **notes):
        while not self.model.quiescent() or self.model.output.rvalid:
            self.present(Inputs(), **notes)

    def register(self, address, data=None, mask=WORD_MASK):
        """Perform a register access at a quiescent point; return the value read."""
        self.drain()
        if data is None:
            value = self.model.reg_read(address)
            self._cycle(Inputs(), regop=("read", address, value, mask))
            return value
        self.model.reg_write(address, data)
        self._cycle(Inputs(), regop=("write", address, data, mask))
        return None


# ARRAY OF BLOCKS

class ArraySequencer:
    """One sequencer broadcasting each descriptor to several blocks, each with its own lanes and stall."""

    def __init__(self, models, naive=False):
        self.blocks = [Sequencer(model) for model in models]
        self.naive = naive
        self.stalls_low = False

    def _cycle(self, vectors):
        outputs = [block._cycle(vector) for block, vector in zip(self.blocks, vectors)]
        self.stalls_low = not any(output.stall for output in outputs)
        return outputs

    def present(self, vectors, limit=1000):
        """Present one vector, each block with its own lanes, until all take it; return each block's take edges."""
        assert len({(v.mode, v.base, v.offset, v.stride) for v in vectors}) == 1, "blocks given different descriptors"
        idle = [Inputs()] * len(self.blocks)
        edges = [[] for _ in self.blocks]
        for _ in range(limit):
            # The naive sequencer shows the vector in every cycle, so a block whose stall has already fallen takes
            # it again in each cycle until the last stall falls.
            shown = self.naive or self.stalls_low
            outputs = self._cycle(vectors if shown else idle)
            if not shown:
                continue
            for block, output, taken in zip(self.blocks, outputs, edges):
                if not output.stall:
                    taken.append(block.model.cycle)
            if not any(output.stall for output in outputs):
                return edges
        # Blocks out of phase on irregular vectors can keep the naive sequencer from ever seeing every stall low.
        raise AssertionError(f"no cycle with every stall low within {limit} cycles")

    def idle(self, cycles=1):
        for _ in range(cycles):
            self._cycle([Inputs()] * len(self.blocks))

    def drain(self):
        while not all(block.model.quiescent() and not block.model.output.rvalid for block in self.blocks):
            self.idle()
