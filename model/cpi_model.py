"""Bit-exact reference model of marfik_cpi at its ports and registers."""

import math

BLOCK_SYMBOLS = 36
HISTORY_BLOCKS = 56
PHASE_WORDS = 64
WEIGHT_WORDS = 256
BANK_WORDS = 256
WINDOWS = (8, 16, 32, 56)

# register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_PERIOD = 0x008
ADDR_INIT_PHASE = 0x00C
ADDR_INIT_FREQ = 0x010
ADDR_INIT_RATE = 0x014
ADDR_CMD = 0x018
ADDR_STATUS = 0x01C
ADDR_MODEL_PHASE = 0x020
ADDR_MODEL_FREQ = 0x024
ADDR_MODEL_RATE = 0x028
ADDR_PASS_CYCLES = 0x02C
ADDR_ERR_SHORT = 0x030
ADDR_ERR_ORPHAN = 0x034
ADDR_ERR_PARITY = 0x038
ADDR_ERR_RESTART = 0x03C
ADDR_BLOCKS = 0x040

# SRAM windows
PHASE_BASE = 0x400
PHASE_END = 0x600
WEIGHT_BASE = 0x800
WEIGHT_END = 0x1000

CTRL_RESET = 0x00000007
PERIOD_RESET = 0x000005C4
ID_VALUE = 0x4D430100

KIND_LIVE_MODEL = 0
KIND_BLOCK_SUM = 1
KIND_REFINED_MODEL = 2

M16 = (1 << 16) - 1
M32 = (1 << 32) - 1
M40 = (1 << 40) - 1


# fixed-width arithmetic
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def field(word, low, bits):
    return wrap(word >> low, bits)


# quarter-wave sine table, rounded half away from zero
def _table_entry(i):
    value = 1023.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024.0)
    return int(math.floor(value + 0.5))


SINE_TABLE = tuple(_table_entry(i) for i in range(256))

# CORDIC angles in 2^-20 cycle
CORDIC_ANGLES = tuple(int(math.floor((1 << 20) * math.atan(2.0 ** -i) / (2.0 * math.pi) + 0.5)) for i in range(16))


def sincos(theta):
    x = (theta >> 30) & 0x3FF
    quadrant = x >> 8
    a = x & 0xFF
    if quadrant == 0:
        return SINE_TABLE[255 - a], SINE_TABLE[a]
    if quadrant == 1:
        return -SINE_TABLE[a], SINE_TABLE[255 - a]
    if quadrant == 2:
        return -SINE_TABLE[255 - a], -SINE_TABLE[a]
    return SINE_TABLE[a], -SINE_TABLE[255 - a]


def evaluate(phase, freq, rate, tau):
    """Model (u40, s40, s40) at offset tau: returns (phase, freq) there, u40 and s40."""
    product = rate * tau
    h = product >> 17
    freq_tau = wrap(freq + (product >> 16), 40)
    phase_tau = (phase + tau * (freq + h)) & M40
    return phase_tau, freq_tau


def block_phase(phase_b, freq_b, rate, s):
    return (phase_b + s * freq_b + s * s * (rate >> 17)) & M40


def time_offset(t, t_ref):
    return saturate(wrap(t - t_ref, 32), 27)


def dechirp(symbols, phase_b, freq_b, rate, lanes):
    """Block sum (s28, s28) of 36 (i, q) symbols, added per lane (s25) and then across lanes."""
    lane_i = [0] * lanes
    lane_q = [0] * lanes
    for s, (i, q) in enumerate(symbols):
        c, sn = sincos(block_phase(phase_b, freq_b, rate, s))
        lane = s % lanes
        lane_i[lane] = wrap(lane_i[lane] + i * c + q * sn, 25)
        lane_q[lane] = wrap(lane_q[lane] + q * c - i * sn, 25)
    return wrap(sum(lane_i), 28), wrap(sum(lane_q), 28)


def cordic(block_i, block_q):
    """Residual angle e (s16, 2^-16 cycle) of a block sum."""
    peak = max(v if v >= 0 else ~v for v in (block_i, block_q))
    k = max(0, peak.bit_length() - 16)
    x0 = block_i >> k
    y0 = block_q >> k

    if x0 < 0:
        x, y, z = wrap(-x0 << 4, 24), wrap(-y0 << 4, 24), 1 << 19
    else:
        x, y, z = wrap(x0 << 4, 24), wrap(y0 << 4, 24), 0

    for i in range(16):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 24), wrap(y - (x >> i), 24), (z + CORDIC_ANGLES[i]) & 0xFFFFF
        else:
            x, y, z = wrap(x - (y >> i), 24), wrap(y + (x >> i), 24), (z - CORDIC_ANGLES[i]) & 0xFFFFF

    return wrap((z + 8) >> 4, 16)


def parity20(value):
    return bin(value & 0xFFFFF).count("1") & 1


def unpack_weights(word):
    return field(word, 0, 21), field(word, 21, 21), field(word, 42, 21)


def correction(sums):
    """(dphi, df, dr) in model units from the three s51 accumulators, each reduced to 40 bits."""
    ap, af, ar = (wrap(a, 51) for a in sums)
    return (ap << 5) & M40, wrap(af >> 7, 40), wrap(ar >> 4, 40)


def top32(value):
    return (value >> 8) & M32


class CpiModel:
    """Register state, framing and block sequence of marfik_cpi, one accepted symbol at a time."""

    def __init__(self, lanes=4):
        if lanes not in (4, 6):
            raise ValueError("LANES must be 4 or 6")
        self.lanes = lanes
        # The plan's first rule, which also unwraps once acquired; kept to show review case R12.
        self.unwrap_when_tracking = False
        self.lane_symbols = BLOCK_SYMBOLS // lanes
        self.weights = [0] * WEIGHT_WORDS
        self.reset()

    # core reset: everything but the weight SRAM
    def reset(self):
        self.ctrl = CTRL_RESET
        self.period = PERIOD_RESET
        self.init_phase = 0
        self.init_freq = 0
        self.init_rate = 0
        self.err_short = 0
        self.err_orphan = 0
        self.err_parity = 0
        self.err_restart = 0
        self.blocks = 0
        self.pass_cycles = 0

        # never-written SRAM words read as zero here, and no result depends on them
        self.banks = [[0] * BANK_WORDS for _ in range(self.lanes)]
        self.phases = [0] * PHASE_WORDS

        self.block_open = False
        self.open_symbols = []
        self.open_gap = 0
        self.load_pending = False

        self.window = (CTRL_RESET >> 1) & 3
        self.history = 0
        self.acquired = False
        self.first_block = True
        self.t_ref = 0
        self.partial = (0, 0, 0)
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.records = []

    def load_model(self):
        self.phase = (self.init_phase << 8) & M40
        self.freq = wrap(self.init_freq << 8, 40)
        self.rate = wrap(self.init_rate << 8, 40)
        self.history = 0
        self.acquired = False
        self.first_block = True
        self.partial = (0, 0, 0)

    # APB
    def apb_write(self, addr, data):
        """Returns True when the access ends with apb_pslverr."""
        addr &= 0xFFC
        data &= M32
        if WEIGHT_BASE <= addr < WEIGHT_END:
            word, half = (addr - WEIGHT_BASE) >> 3, (addr >> 2) & 1
            self.weights[word] = self._merge(self.weights[word], half, data)
            return False
        if PHASE_BASE <= addr < PHASE_END:
            word, half = (addr - PHASE_BASE) >> 3, (addr >> 2) & 1
            self.phases[word] = self._merge(self.phases[word], half, data)
            return False
        if addr == ADDR_CTRL:
            self.ctrl = data & 0x7
        elif addr == ADDR_PERIOD:
            self.period = data & M16
        elif addr == ADDR_INIT_PHASE:
            self.init_phase = data
        elif addr == ADDR_INIT_FREQ:
            self.init_freq = data
        elif addr == ADDR_INIT_RATE:
            self.init_rate = data
        elif addr == ADDR_CMD:
            if data & 1:
                if self.block_open:
                    self.load_pending = True
                else:
                    self.load_model()
        elif addr == ADDR_ERR_SHORT:
            self.err_short = 0
        elif addr == ADDR_ERR_ORPHAN:
            self.err_orphan = 0
        elif addr == ADDR_ERR_PARITY:
            self.err_parity = 0
        elif addr == ADDR_ERR_RESTART:
            self.err_restart = 0
        elif addr in (ADDR_ID, ADDR_STATUS, ADDR_MODEL_PHASE, ADDR_MODEL_FREQ, ADDR_MODEL_RATE,
                      ADDR_PASS_CYCLES, ADDR_BLOCKS):
            pass
        else:
            return True
        return False

    def apb_read(self, addr):
        """Returns (data, pslverr)."""
        addr &= 0xFFC
        if WEIGHT_BASE <= addr < WEIGHT_END:
            word, half = (addr - WEIGHT_BASE) >> 3, (addr >> 2) & 1
            return (self.weights[word] >> (32 * half)) & M32, False
        if PHASE_BASE <= addr < PHASE_END:
            word, half = (addr - PHASE_BASE) >> 3, (addr >> 2) & 1
            return (self.phases[word] >> (32 * half)) & M32, False
        newest = (self.blocks - 1) & 0xFF if self.blocks else 0
        registers = {
            ADDR_ID: ID_VALUE | self.lanes,
            ADDR_CTRL: self.ctrl,
            ADDR_PERIOD: self.period,
            ADDR_INIT_PHASE: self.init_phase,
            ADDR_INIT_FREQ: self.init_freq,
            ADDR_INIT_RATE: self.init_rate,
            ADDR_CMD: 0,
            ADDR_STATUS: (int(self.acquired) << 1) | (self.history << 8) | (newest << 16),
            ADDR_MODEL_PHASE: top32(self.phase),
            ADDR_MODEL_FREQ: top32(self.freq),
            ADDR_MODEL_RATE: top32(self.rate),
            ADDR_PASS_CYCLES: self.pass_cycles,
            ADDR_ERR_SHORT: self.err_short,
            ADDR_ERR_ORPHAN: self.err_orphan,
            ADDR_ERR_PARITY: self.err_parity,
            ADDR_ERR_RESTART: self.err_restart,
            ADDR_BLOCKS: self.blocks & M32,
        }
        if addr in registers:
            return registers[addr], False
        return 0, True

    @staticmethod
    def _merge(word, half, data):
        shift = 32 * half
        return (word & ~(M32 << shift) & ((1 << 64) - 1)) | (data << shift)

    # pilot port
    def symbol(self, start, gap, i, q):
        """Take one accepted symbol; returns the records that its commit produces (empty list if none)."""
        if not self.ctrl & 1:
            raise RuntimeError("symbol offered while CTRL.ENABLE is clear")
        i = wrap(i, 10)
        q = wrap(q, 10)

        if start:
            effective = gap & M16
            if self.block_open:
                self.err_short = min(self.err_short + 1, M16)
                effective = min(self.open_gap + effective, (1 << 20) - 1)
            self.block_open = True
            self.open_gap = effective
            self.open_symbols = []
        elif not self.block_open:
            self.err_orphan = min(self.err_orphan + 1, M16)
            return []

        s = len(self.open_symbols)
        self._bank_write(self.blocks % HISTORY_BLOCKS, s, i, q)
        self.open_symbols.append((i, q))
        if len(self.open_symbols) < BLOCK_SYMBOLS:
            return []

        self.block_open = False
        records = self._commit()
        if self.load_pending:
            self.load_pending = False
            self.load_model()
        self.records.extend(records)
        return records

    def _lane_address(self, slot, s):
        m = (BLOCK_SYMBOLS * slot + s) // self.lanes
        return s % self.lanes, m >> 1, m & 1

    def _bank_write(self, slot, s, i, q):
        lane, word, half = self._lane_address(slot, s)
        value = (i & 0x3FF) | ((q & 0x3FF) << 10)
        value |= parity20(value) << 20
        shift = 21 * half
        bank = self.banks[lane]
        bank[word] = (bank[word] & ~(0x1FFFFF << shift)) | (value << shift)

    def _bank_read(self, slot, valid):
        symbols = []
        for s in range(BLOCK_SYMBOLS):
            lane, word, half = self._lane_address(slot, s)
            value = (self.banks[lane][word] >> (21 * half)) & 0x1FFFFF
            if valid and parity20(value) != (value >> 20) & 1:
                self.err_parity = min(self.err_parity + 1, M16)
            symbols.append((field(value, 0, 10), field(value, 10, 10)))
        return symbols

    def _weights(self, k):
        return unpack_weights(self.weights[64 * self.window + k])

    def _accumulate(self, residuals, offset=0):
        sums = [0, 0, 0]
        for k, u in enumerate(residuals):
            for kind, w in enumerate(self._weights(k + offset)):
                sums[kind] = wrap(sums[kind] + w * u, 51)
        return tuple(sums)

    def _record(self, kind, block, data):
        return (kind, block & 0xFF, data & ((1 << 96) - 1))

    def _model_record(self, kind, block):
        data = top32(self.phase) | (top32(self.freq) << 32) | (top32(self.rate) << 64)
        return self._record(kind, block, data)

    # block sequence, from the commit to the end of sweep 2
    def _commit(self):
        block = self.blocks
        slot = block % HISTORY_BLOCKS
        self.blocks += 1
        records = []

        # window change and restart are taken before the live update
        selected = (self.ctrl >> 1) & 3
        if selected != self.window:
            self.window = selected
            self.acquired = False
        n = WINDOWS[self.window]

        if self.first_block:
            self.first_block = False
            t = 0
            tau = 0
            self.history = 1
        else:
            t = (self.t_ref + self.open_gap) & M32
            tau = time_offset(t, self.t_ref)
            if self.open_gap > self.period * (4 + n) // 4:
                self.history = 1
                self.acquired = False
                self.err_restart = min(self.err_restart + 1, M16)
            else:
                self.history = min(self.history + 1, HISTORY_BLOCKS)

        # live block and live update
        phase_b, freq_b = evaluate(self.phase, self.freq, self.rate, tau)
        block_i, block_q = dechirp(self.open_symbols, phase_b, freq_b, self.rate, self.lanes)
        e_new = cordic(block_i, block_q)

        applied = self.acquired
        if applied:
            w0 = self._weights(0)
            sums = tuple(w0[kind] * e_new + self.partial[kind] for kind in range(3))
            dphi, dfreq, drate = correction(sums)
            self.phase = (phase_b + dphi) & M40
            self.freq = wrap(freq_b + dfreq, 40)
            self.rate = wrap(self.rate + drate, 40)
        else:
            self.phase = phase_b
            self.freq = freq_b
        self.t_ref = t
        self.phases[slot] = t | ((e_new & M16) << 32)

        records.append(self._model_record(KIND_LIVE_MODEL, block))
        sum_data = (block_i & M32) | ((block_q & M32) << 32) | ((e_new & M16) << 64) | (int(applied) << 80)
        records.append(self._record(KIND_BLOCK_SUM, block, sum_data))

        # pass over every slot, each under the model at its own time
        for j in range(HISTORY_BLOCKS):
            position = (slot - j) % HISTORY_BLOCKS
            valid = position < self.history
            t_j = self.phases[j] & M32
            phase_j, freq_j = evaluate(self.phase, self.freq, self.rate, time_offset(t_j, self.t_ref))
            stored = self._bank_read(j, valid)
            e_j = cordic(*dechirp(stored, phase_j, freq_j, self.rate, self.lanes))
            self.phases[j] = (self.phases[j] & ~(M16 << 32)) | ((e_j & M16) << 32)
        self.pass_cycles = HISTORY_BLOCKS * self.lane_symbols

        # sweep 1
        residuals = []
        times = []
        if self.history >= n:
            for k in range(n):
                word = self.phases[(slot - k) % HISTORY_BLOCKS]
                e_k = field(word, 32, 16)
                times.append(word & M32)
                if (self.acquired and not self.unwrap_when_tracking) or k == 0:
                    u = e_k
                else:
                    u = saturate(e_k + (1 << 16) * ((residuals[-1] - e_k + (1 << 15)) >> 16), 24)
                residuals.append(u)
            dphi, dfreq, drate = correction(self._accumulate(residuals))
            self.phase = (self.phase + dphi) & M40
            self.freq = wrap(self.freq + dfreq, 40)
            self.rate = wrap(self.rate + drate, 40)
            self.acquired = True
        records.append(self._model_record(KIND_REFINED_MODEL, block))

        # sweep 2, partial sums for the next live update
        if self.acquired:
            second = []
            for k in range(n - 1):
                c_k, _ = evaluate(dphi, dfreq, drate, time_offset(times[k], self.t_ref))
                second.append(wrap(residuals[k] - (wrap(c_k, 40) >> 24), 16))
            self.partial = self._accumulate(second, offset=1)
        else:
            self.partial = (0, 0, 0)

        return records

    def counters(self):
        return {
            "err_short": self.err_short,
            "err_orphan": self.err_orphan,
            "err_parity": self.err_parity,
            "err_restart": self.err_restart,
            "blocks": self.blocks & M32,
        }


def run_case(config, symbols, between=(), lanes=4, model=None):
    """Run one case: config is [(addr, data)], symbols [(start, gap, i, q)], between [(start_index, addr, data)]."""
    model = model or CpiModel(lanes)
    for addr, data in config:
        model.apb_write(addr, data)

    pending = sorted(between, key=lambda entry: entry[0])
    cursor = 0
    start_index = 0
    records = []
    for start, gap, i, q in symbols:
        if start:
            while cursor < len(pending) and pending[cursor][0] == start_index:
                if model.block_open:
                    raise RuntimeError(f"APB write before start {start_index} while a block is open")
                model.apb_write(pending[cursor][1], pending[cursor][2])
                cursor += 1
            start_index += 1
        records.extend(model.symbol(start, gap, i, q))
    if cursor != len(pending):
        raise RuntimeError("APB writes left after the last start symbol")
    return records, model.counters()
