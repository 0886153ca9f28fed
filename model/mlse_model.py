from dataclasses import dataclass, field

# FORMATS
LANES = 64
GROUPS = 8
MACROS = 8
ENTRIES = 1024
LEVEL_MIN = -(1 << 23)
LEVEL_MAX = (1 << 23) - 1
NOISE_MAX = (1 << 20) - 1
HITS_MAX = 4095
RECORD_LEVEL_MIN = -(1 << 18)
RECORD_LEVEL_MAX = (1 << 18) - 1
COUNT_MASK = (1 << 32) - 1
DATA_MASK = (1 << 56) - 1

# Pipeline offsets in core cycles, counted from the edge that samples an input at the partition pins
P4_AFTER_BEAT = 3            # beat sampled at n reaches its bank register at n + 3
P4_AFTER_REQUEST = 1         # table request sampled at t reaches it at t + 1
OUT_AFTER_P4 = 4             # records, tbl_done and counts leave at P4 + 4
STALE_CYCLES = 2             # a read misses the writes of the two previous bank cycles
SWEEP_ROWS = 128
SWEEP_RECORD_DELAY = 4       # sweep row r leaves at release + 4 + r

TBL_READ = 0
TBL_WRITE = 1
TBL_RAW = 2

CTRL_RESET = 0x064           # level shift 4, noise shift 6, freeze 0
PLL_CFG_RESET = 0x0005
ID_VALUE = 0x4D4C5345
DIMENSION_NAMES = ("xi", "xq", "yi", "yq")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# TABLE ENTRY
def entry_parity(word):
    parity = 0
    for slice_index in range(8):
        bits = (word >> (7 * slice_index)) & 0x7F
        parity |= (bin(bits).count("1") & 1) << slice_index
    return parity


def with_parity(data):
    data &= DATA_MASK
    return (entry_parity(data) << 56) | data


def parity_ok(word):
    return entry_parity(word) == (word >> 56) & 0xFF


def make_entry(level, noise, hits):
    data = (level & 0xFFFFFF) | ((noise & 0xFFFFF) << 24) | ((hits & 0xFFF) << 44)
    return with_parity(data)


def entry_fields(word):
    return signed(word, 24), (word >> 24) & 0xFFFFF, (word >> 44) & 0xFFF


def record_level(level):
    return clamp((level + 16) >> 5, RECORD_LEVEL_MIN, RECORD_LEVEL_MAX)


def make_record(index, level):
    return ((index & 0x3FF) << 19) | (record_level(level) & 0x7FFFF)


def update_entry(read_word, base_word, sample, level_shift, noise_shift):
    read_level, read_noise, _ = entry_fields(read_word)
    base_level, base_noise, base_hits = entry_fields(base_word)
    error = (sample << 16) - read_level
    noise_error = (abs(error) >> 4) - read_noise
    level = clamp(base_level + (error >> level_shift), LEVEL_MIN, LEVEL_MAX)
    noise = clamp(base_noise + (noise_error >> noise_shift), 0, NOISE_MAX)
    hits = min(base_hits + 1, HITS_MAX)
    return make_entry(level, noise, hits)


# PATTERN INDEX AND ALLOCATION
def lane_decisions(det_dec):
    return [(det_dec >> (2 * lane)) & 3 for lane in range(LANES)]


def lane_samples(det_sample):
    return [signed(det_sample >> (8 * lane), 8) for lane in range(LANES)]


def pattern_indices(decisions, previous):
    """previous holds the decisions of lanes 60 to 63 of the last valid beat."""
    index = 0
    for symbol in previous:
        index = (index << 2) | symbol
    indices = []
    for symbol in decisions:
        index = ((index << 2) | symbol) & 0x3FF
        indices.append(index)
    return indices


def bank_of(index, num_banks):
    return index & (num_banks - 1)


def allocate(indices, rotation, pointers, num_banks):
    """Returns {bank: lane} for the groups that get a bank, and the new lane pointers."""
    lane_banks = [bank_of(index, num_banks) for index in indices]
    reach = [0] * GROUPS
    for lane, bank in enumerate(lane_banks):
        reach[lane // 8] |= 1 << bank

    # first pass
    group_bank = [None] * GROUPS
    taken = 0
    for bank in range(num_banks):
        group = (bank + rotation) % GROUPS
        if reach[group] >> bank & 1:
            group_bank[group] = bank
            taken |= 1 << bank

    # second pass
    requests = {}
    for group in range(GROUPS):
        if group_bank[group] is not None:
            continue
        for step in range(num_banks):
            bank = (group + rotation + step) % num_banks
            if reach[group] >> bank & 1 and not taken >> bank & 1:
                requests.setdefault(bank, []).append(group)
                break
    for bank, groups in requests.items():
        winner = min(groups, key=lambda group: (group - rotation) % GROUPS)
        group_bank[winner] = bank

    # lane pick
    new_pointers = list(pointers)
    grants = {}
    for group in range(GROUPS):
        bank = group_bank[group]
        if bank is None:
            continue
        for step in range(8):
            offset = (pointers[group] + step) % 8
            if lane_banks[8 * group + offset] == bank:
                grants[bank] = 8 * group + offset
                new_pointers[group] = (offset + 1) % 8
                break
    return grants, new_pointers


# PARTITION
@dataclass
class DimensionOutputs:
    upd_valid: int = 0
    upd_record: int = 0
    tbl_done: int = 0
    tbl_rdata: int = 0
    stat_ready: int = 0
    stat_accepted: int = 0
    stat_dropped: int = 0
    stat_frozen: int = 0
    stat_parity: int = 0

    def update_bus(self):
        return (self.upd_valid << 232) | self.upd_record


@dataclass
class BankOp:
    kind: str                # "update", "read", "write" or "raw"
    index: int
    sample: int = 0
    wdata: int = 0


@dataclass
class Emission:
    records: dict = field(default_factory=dict)
    tbl_done: int = 0
    tbl_rdata: int = 0
    accepted: int = 0
    dropped: int = 0
    frozen: int = 0
    parity: int = 0


class Dimension:
    """One mlse_dim, cycle by cycle at its pins. Each step() is one rising edge of clk."""

    def __init__(self, num_banks=8):
        assert num_banks in (4, 8)
        self.num_banks = num_banks
        self.cycle = 0
        self.macro = [[0] * (ENTRIES // MACROS) for _ in range(MACROS)]
        self._clear()
        self.in_reset = True
        self.outputs = DimensionOutputs()

    def _clear(self):
        self.previous = [0, 0, 0, 0]
        self.rotation = 0
        self.pointers = [0] * GROUPS
        self.ready = False
        self.sweep_start = None
        self.beat_stage = None            # beat sampled at the last edge
        self.candidates = {}              # P4 cycle -> {bank: BankOp}
        self.beat_counts = {}             # P4 cycle -> [accepted, dropped, frozen]
        self.requests = {}                # P4 cycle -> BankOp
        self.in_flight = [[] for _ in range(self.num_banks)]   # (P4 cycle, index, word)
        self.emissions = {}
        self.counters = [0, 0, 0, 0]

    # exact entry, every operation applied
    def entry(self, index):
        word = self.macro[index & 7][index >> 3]
        for ops in self.in_flight:
            for _, op_index, op_word in ops:
                if op_index == index:
                    word = op_word
        return word

    def step(self, rst_n=1, det_valid=0, det_dec=0, det_sample=0, cfg_level_shift=4,
             cfg_noise_shift=6, cfg_freeze=0, tbl_valid=0, tbl_op=0, tbl_index=0, tbl_wdata=0):
        self.cycle += 1
        cycle = self.cycle

        # RESET
        if not rst_n:
            self._clear()
            self.in_reset = True
            self.outputs = DimensionOutputs()
            return self.outputs
        if self.in_reset:
            self.in_reset = False
            self.sweep_start = cycle
            for rows in self.macro:
                rows[:] = [0] * len(rows)
        taking = self.outputs.stat_ready

        # The freeze that a beat sees is the pin value one edge after the beat, the one that P3 uses.
        if self.beat_stage is not None:
            self._allocate(cycle - 1, *self.beat_stage, cfg_freeze & 1)
            self.beat_stage = None

        # The shifts are sampled one edge after P4, as the P6 error terms form.
        self._bank_cycle(cycle - 1, cfg_level_shift & 15, cfg_noise_shift & 15)

        # input registers
        if det_valid and taking:
            self.beat_stage = (det_dec, det_sample)
        if tbl_valid and taking:
            kind = {TBL_READ: "read", TBL_WRITE: "write", TBL_RAW: "raw"}.get(tbl_op)
            if kind is not None:
                self.requests[cycle + P4_AFTER_REQUEST] = BankOp(kind, tbl_index & 0x3FF,
                                                                 wdata=tbl_wdata)

        self.outputs = self._emit(cycle)
        return self.outputs

    def _allocate(self, sampled, det_dec, det_sample, freeze):
        decisions = lane_decisions(det_dec)
        indices = pattern_indices(decisions, self.previous)
        grants, self.pointers = allocate(indices, self.rotation, self.pointers, self.num_banks)
        self.previous = decisions[60:]
        self.rotation = (self.rotation + 1) % GROUPS
        p4 = sampled + P4_AFTER_BEAT
        if freeze:
            self.beat_counts[p4] = [0, 0, GROUPS]
            return
        self.beat_counts[p4] = [len(grants), GROUPS - len(grants), 0]
        samples = lane_samples(det_sample)
        self.candidates[p4] = {bank: BankOp("update", indices[lane], sample=samples[lane])
                               for bank, lane in grants.items()}

    def _bank_cycle(self, p4, level_shift, noise_shift):
        candidates = self.candidates.pop(p4, {})
        counts = self.beat_counts.pop(p4, [0, 0, 0])
        request = self.requests.pop(p4, None)
        emission = Emission()
        if request is not None:
            bank = bank_of(request.index, self.num_banks)
            if bank in candidates:
                del candidates[bank]
                counts[0] -= 1
                counts[1] += 1
            candidates[bank] = request
        emission.accepted, emission.dropped, emission.frozen = counts

        for bank, op in candidates.items():
            ops = self.in_flight[bank]

            # writes land in the macro STALE_CYCLES + 1 bank cycles after they enter
            while ops and ops[0][0] <= p4 - STALE_CYCLES - 1:
                _, index, word = ops.pop(0)
                self.macro[index & 7][index >> 3] = word
            read_word = self.macro[op.index & 7][op.index >> 3]
            base_word = None
            for _, index, word in ops:
                if index == op.index:
                    base_word = word
            if base_word is None:
                base_word = read_word
                if op.kind in ("update", "read") and not parity_ok(read_word):
                    emission.parity += 1

            if op.kind == "read":
                emission.tbl_done = 1
                emission.tbl_rdata = base_word
                continue
            if op.kind == "update":
                new_word = update_entry(read_word, base_word, op.sample, level_shift, noise_shift)
            elif op.kind == "write":
                new_word = with_parity(op.wdata)
                emission.tbl_done = 1
            else:
                new_word = op.wdata & ((1 << 64) - 1)
                emission.tbl_done = 1
            ops.append((p4, op.index, new_word))
            emission.records[bank] = make_record(op.index, signed(new_word, 24))
        if candidates or any(counts):
            self.emissions[p4 + OUT_AFTER_P4] = emission

    def _emit(self, cycle):
        out = DimensionOutputs()

        # sweep records
        row = cycle - self.sweep_start - SWEEP_RECORD_DELAY
        if 0 <= row < SWEEP_ROWS:
            out.upd_valid = 0xFF
            for macro in range(MACROS):
                out.upd_record |= make_record(8 * row + macro, 0) << (29 * macro)
        if row >= SWEEP_ROWS:
            self.ready = True
        out.stat_ready = int(self.ready)

        emission = self.emissions.pop(cycle, None)
        if emission is not None:
            for lane, record in emission.records.items():
                out.upd_valid |= 1 << lane
                out.upd_record |= record << (29 * lane)
            out.tbl_done = emission.tbl_done
            out.tbl_rdata = emission.tbl_rdata
            for slot, amount in enumerate((emission.accepted, emission.dropped,
                                           emission.frozen, emission.parity)):
                self.counters[slot] = (self.counters[slot] + amount) & COUNT_MASK
        out.stat_accepted, out.stat_dropped, out.stat_frozen, out.stat_parity = self.counters
        return out

    def run_until_ready(self, limit=200):
        self.step(rst_n=0)
        for _ in range(limit):
            if self.step().stat_ready:
                return
        raise RuntimeError("sweep did not finish")


# TOP LEVEL
PIN_STAGES_IN = 2            # south pin register and spine stage
PIN_STAGES_OUT = 2
CFG_DELAY = 2                # CTRL reaches the partition pins two core cycles after its write


@dataclass
class TableAccess:
    dimension: int
    op: int
    index: int
    wdata: int
    issued: bool = False
    abandoned: bool = False
    done: bool = False
    resp: int = 0


class Top:
    """mlse_top: four partitions behind the pin and spine stages, and the AXI register effects.

    The AXI side is modelled per transaction. A table access is presented to its partition at the
    next core step and completes with that partition's tbl_done, or with SLVERR on a core reset."""

    OKAY = 0
    SLVERR = 2

    def __init__(self, num_banks=8):
        self.dimensions = [Dimension(num_banks) for _ in DIMENSION_NAMES]
        self.ctrl = CTRL_RESET
        self.pll_cfg = PLL_CFG_RESET
        self.pll_word = PLL_CFG_RESET
        self.pll_loads = []
        self.pll_busy = False
        self.pll_held = None
        self.lock = True
        self.lock_lost = False
        self.test_mode = False
        self.tbl_rdata = 0
        self.access = None
        self.reset(core=True, axi=True)

    def _axi_clear(self):
        self.ctrl = CTRL_RESET
        self.tbl_ctrl = 0
        self.tbl_wdata = 0

    # RESETS
    def reset(self, core=True, axi=False):
        if core:
            if self.access is not None and not self.access.done:
                self.access.done = True
                self.access.resp = self.SLVERR
            self.access = None
            self.pipe_in = [[None] * PIN_STAGES_IN for _ in self.dimensions]
            self.pipe_out = [[0] * PIN_STAGES_OUT for _ in self.dimensions]
            self.cfg_pipe = [self.ctrl] * CFG_DELAY
            for dimension in self.dimensions:
                dimension.step(rst_n=0)
        if axi:
            # An access already presented to its partition still completes there, with no response.
            if self.access is not None and not self.access.issued:
                self.access = None
            if self.access is not None:
                self.access.abandoned = True
            self._axi_clear()
        if core and axi:
            self.pll_cfg = PLL_CFG_RESET
            self.pll_word = PLL_CFG_RESET
            self.pll_busy = False
            self.pll_held = None
            self.lock_lost = False

    @property
    def core_ready(self):
        return all(dimension.outputs.stat_ready for dimension in self.dimensions)

    # CORE CYCLE
    def step(self, beats=None):
        """beats: one (valid, dec, sample) for every dimension, or a single one for all four."""
        if beats is None:
            beats = (0, 0, 0)
        if not isinstance(beats, list):
            beats = [beats] * len(self.dimensions)
        self.cfg_pipe.append(self.ctrl)
        ctrl = self.cfg_pipe.pop(0)
        outputs = []
        for number, dimension in enumerate(self.dimensions):
            self.pipe_in[number].append(beats[number])
            valid, dec, sample = self.pipe_in[number].pop(0) or (0, 0, 0)
            request = {}
            access = self.access
            if access is not None and access.dimension == number and not access.issued:
                access.issued = True
                request = dict(tbl_valid=1, tbl_op=access.op, tbl_index=access.index,
                               tbl_wdata=access.wdata)
            result = dimension.step(det_valid=valid, det_dec=dec, det_sample=sample,
                                    cfg_level_shift=ctrl & 15, cfg_noise_shift=(ctrl >> 4) & 15,
                                    cfg_freeze=(ctrl >> 8) & 1, **request)
            if result.tbl_done and access is not None and access.dimension == number:
                access.done = True
                access.resp = self.OKAY
                if access.op == TBL_READ and not access.abandoned:
                    self.tbl_rdata = result.tbl_rdata
                self.access = None
            self.pipe_out[number].append(result.update_bus())
            outputs.append(self.pipe_out[number].pop(0))
        return outputs

    # AXI REGISTERS
    def axi_write(self, address, data):
        """Returns the write response, a pending TableAccess for TBL_CTRL, or None when the write
        is held (AWREADY low)."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == 0x004:
            self.ctrl = data & 0x1FF
        elif address == 0x008:
            if data >> 3 & 1:
                self.lock_lost = False
        elif address == 0x00C:
            if self.pll_busy:
                return None
            self.pll_cfg = data & 0xFFFF
            if not self.test_mode:
                self.pll_busy = True
                self.pll_loads.append(self.pll_cfg)
        elif address == 0x010:
            if self.access is not None:
                return None
            self.tbl_ctrl = data & 0x333FF
            op = (data >> 16) & 3
            if op == 3 or not self.core_ready:
                return self.SLVERR
            self.access = TableAccess((data >> 12) & 3, op, data & 0x3FF, self.tbl_wdata)
            return self.access
        elif address == 0x014:
            self.tbl_wdata = (self.tbl_wdata & ~0xFFFFFFFF) | data
        elif address == 0x018:
            self.tbl_wdata = (self.tbl_wdata & 0xFFFFFFFF) | (data << 32)
        return self.OKAY

    def axi_read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.ctrl
        if address == 0x008:
            return (int(self.core_ready) | int(self.lock) << 1 | int(self.pll_busy) << 2
                    | int(self.lock_lost) << 3)
        if address == 0x00C:
            return self.pll_cfg
        if address == 0x010:
            return self.tbl_ctrl
        if address == 0x014:
            return self.tbl_wdata & 0xFFFFFFFF
        if address == 0x018:
            return self.tbl_wdata >> 32
        if address == 0x01C:
            return self.tbl_rdata & 0xFFFFFFFF
        if address == 0x020:
            return self.tbl_rdata >> 32
        if 0x100 <= address < 0x140:
            outputs = self.dimensions[(address - 0x100) >> 4].outputs
            return (outputs.stat_accepted, outputs.stat_dropped, outputs.stat_frozen,
                    outputs.stat_parity)[(address >> 2) & 3]
        return 0

    # PLL CONTROL EVENTS
    def pll_acknowledge(self):
        """The load of the word in pll_loads[-1] has finished and clock_run is high again."""
        self.pll_word = self.pll_loads[-1]
        self.pll_busy = False

    def set_lock(self, lock):
        if self.lock and not lock and not self.pll_busy:
            self.lock_lost = True
        self.lock = bool(lock)

    # CONVENIENCE
    def table_access(self, dimension, op, index, wdata=0, limit=32):
        """Runs one access to completion on an idle stream and returns (resp, rdata)."""
        self.axi_write(0x014, wdata & 0xFFFFFFFF)
        self.axi_write(0x018, wdata >> 32)
        access = self.axi_write(0x010, (op << 16) | (dimension << 12) | index)
        if not isinstance(access, TableAccess):
            return access, None
        for _ in range(limit):
            self.step()
            if access.done:
                rdata = self.tbl_rdata if op == TBL_READ else None
                return access.resp, rdata
        raise RuntimeError("table access did not complete")

    def run_until_ready(self, limit=300):
        for _ in range(limit):
            self.step()
            if self.core_ready:
                return
        raise RuntimeError("sweep did not finish")
