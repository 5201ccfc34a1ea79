"""Self-test of the reference model, the weights and the generated cases, with numpy cross-checks."""

import math
import os
import random
import sys

# one thread for numpy
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpi_model as cm
import gen_cases
import weights

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_DIR = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.path.join(ROOT, "build", "model")


# rounding constants
def check_tables():
    failures = []
    for i in range(256):
        value = 1023.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024.0)
        if abs(abs(value - math.floor(value)) - 0.5) < 1e-6:
            failures.append(f"TAB[{i}] is a rounding tie")
        if abs(cm.SINE_TABLE[i] - value) > 0.5:
            failures.append(f"TAB[{i}] = {cm.SINE_TABLE[i]} against {value}")
    for i in range(16):
        value = (1 << 20) * math.atan(2.0 ** -i) / (2.0 * math.pi)
        if abs(abs(value - math.floor(value)) - 0.5) < 1e-6 or abs(cm.CORDIC_ANGLES[i] - value) > 0.5:
            failures.append(f"A[{i}] = {cm.CORDIC_ANGLES[i]} against {value}")
    return failures


# CORDIC angle against atan2
def check_cordic(angle_function=cm.cordic, count=4000, seed=5):
    generator = np.random.default_rng(seed)
    failures = []
    for _ in range(count):
        magnitude = 2.0 ** generator.uniform(12, 26.5)
        angle = generator.uniform(-math.pi, math.pi)
        i = int(round(magnitude * math.cos(angle)))
        q = int(round(magnitude * math.sin(angle)))
        reference = np.arctan2(q, i) / (2 * np.pi) * 65536.0
        error = (angle_function(i, q) - reference + 32768.0) % 65536.0 - 32768.0
        if abs(error) > 2.0:
            failures.append(f"cordic({i}, {q}) off by {error:.2f} LSB")
    return failures


def broken_cordic(i, q):
    saved = cm.CORDIC_ANGLES
    cm.CORDIC_ANGLES = (saved[0] + 64,) + saved[1:]
    try:
        return cm.cordic(i, q)
    finally:
        cm.CORDIC_ANGLES = saved


# lane recursion against the direct phase
def check_recursion(lanes, count=200, seed=7):
    rng = random.Random(seed)
    failures = []
    mask = cm.M40
    for _ in range(count):
        phase_b = rng.getrandbits(40)
        freq_b = cm.wrap(rng.getrandbits(40), 40)
        rate = cm.wrap(rng.getrandbits(40), 40)
        r2 = rate >> 17
        for lane in range(lanes):
            theta = (phase_b + lane * freq_b + lane * lane * r2) & mask
            delta = (lanes * freq_b + (2 * lane * lanes + lanes * lanes) * r2) & mask
            rho = (2 * lanes * lanes * r2) & mask
            for s in range(lane, cm.BLOCK_SYMBOLS, lanes):
                if theta != cm.block_phase(phase_b, freq_b, rate, s):
                    failures.append(f"lanes {lanes} lane {lane} symbol {s}")
                theta = (theta + delta) & mask
                delta = (delta + rho) & mask
    return failures


# block sum and residual against floating point
def check_block_sums(block_sum, count=300, seed=9):
    generator = np.random.default_rng(seed)
    failures = []
    step = 1023.0 * 2.0 * math.pi / 2048.0 + 1.0
    for _ in range(count):
        phase_b = int(generator.integers(0, 1 << 40))
        freq_b = cm.wrap(int(generator.integers(-(1 << 32), 1 << 32)), 40)
        rate = cm.wrap(int(generator.integers(-(1 << 28), 1 << 28)), 40)
        symbols = [(int(generator.integers(-512, 512)), int(generator.integers(-512, 512))) for _ in range(36)]
        theta = np.array([cm.block_phase(phase_b, freq_b, rate, s) for s in range(36)], dtype=np.float64) / 2.0 ** 40
        x = np.array([complex(i, q) for i, q in symbols])
        reference = 1023.0 * np.sum(x * np.exp(-2j * np.pi * theta))
        block_i, block_q = block_sum(symbols, phase_b, freq_b, rate)
        bound = step * float(np.sum(np.abs(x)))
        error = abs(complex(block_i, block_q) - reference)
        if error > bound:
            failures.append(f"block sum off by {error:.0f}, bound {bound:.0f}")
        if abs(reference) > 4 * bound:
            angle = cm.cordic(block_i, block_q) / 65536.0
            expected = np.angle(reference) / (2 * np.pi)
            slack = bound / abs(reference) / (2 * np.pi) + 3.0 / 65536.0
            if abs((angle - expected + 0.5) % 1.0 - 0.5) > slack:
                failures.append(f"residual {angle:.5f} against {expected:.5f}")
    return failures


def broken_block_sum(symbols, phase_b, freq_b, rate):
    block_i, block_q = cm.dechirp(symbols, phase_b, freq_b, rate, 6)
    return block_q, block_i


# weights against numpy least squares
def check_weights(words, period=1476):
    failures = []
    for w, n in enumerate(weights.WINDOWS):
        t = -np.arange(n, dtype=np.float64) * period
        basis = np.stack([np.ones(n), t, t * t / 2.0], axis=1)
        solution = np.linalg.lstsq(basis, np.eye(n), rcond=None)[0]
        for k in range(weights.POSITIONS):
            fields = weights.unpack_word(words[64 * w + k])
            if k >= n:
                if words[64 * w + k]:
                    failures.append(f"window {n} position {k} not zero")
                continue
            for kind, shift in enumerate(weights.SCALE_SHIFTS):
                expected = solution[kind, k] * 2.0 ** shift
                if abs(fields[kind] - expected) > 0.5 + 1e-6 * abs(expected):
                    failures.append(f"window {n} position {k} weight {'pfr'[kind]}: {fields[kind]} against {expected:.2f}")
    return failures


def check_weight_range(period):
    try:
        weights.weight_words(period)
    except ValueError as error:
        return [str(error)]
    return []


# every result is independent of slots that are not valid
def check_invalid_slots(name, lanes=6):
    config, stream = gen_cases.CASES[name]()
    reference = cm.run_case(config, stream.symbols, stream.between, lanes=lanes)
    model = cm.CpiModel(lanes)
    rng = random.Random(3)
    model.banks = [[rng.getrandbits(48) for _ in range(cm.BANK_WORDS)] for _ in range(lanes)]
    model.phases = [rng.getrandbits(64) for _ in range(cm.PHASE_WORDS)]
    filled = cm.run_case(config, stream.symbols, stream.between, lanes=lanes, model=model)
    return [] if filled == reference else [f"{name}: results depend on never-written SRAM contents"]


def check_lanes(name):
    config, stream = gen_cases.CASES[name]()
    six = cm.run_case(config, stream.symbols, stream.between, lanes=6)
    four = cm.run_case(config, stream.symbols, stream.between, lanes=4)
    return [] if six == four else [f"{name}: LANES 4 and 6 differ"]


# no step in the live residual after a frame header
def header_step(symbols_filter=None):
    config, stream = gen_cases.case_workload(snr_db=None)
    symbols = stream.symbols if symbols_filter is None else symbols_filter(stream.symbols)
    records, _ = cm.run_case(config, symbols)
    rows = gen_cases.tracking(stream, records)
    first = next(r["block"] for r in rows if r["applied"])
    steady = [r for r in rows if r["block"] >= first + 4]
    after = [r["residual"] for r in steady if r["header"]]
    inside = [r["residual"] for r in steady if not r["header"]]
    return float(np.mean(after)) - float(np.mean(inside)), float(np.max(np.abs(inside)))


def check_header_step(symbols_filter=None):
    step, peak = header_step(symbols_filter)
    print(f"  noise-free step at headers {step:+.6f} cycle, largest residual inside frames {peak:.6f} cycle")
    return [] if abs(step) < 0.002 and peak < 0.002 else [f"step at headers {step:+.5f} cycle"]


def noisy_pair_residuals(unwrap_when_tracking=False):
    config, stream = gen_cases.case_noisy_pair()
    model = cm.CpiModel(4)
    model.unwrap_when_tracking = unwrap_when_tracking
    records, _ = cm.run_case(config, stream.symbols, stream.between, lanes=4, model=model)
    rows = gen_cases.tracking(stream, records)
    return [r["residual"] for r in rows if r["block"] >= gen_cases.NOISY_PAIR_BLOCK + 4]


def check_noisy_pair(unwrap_when_tracking=False):
    later = noisy_pair_residuals(unwrap_when_tracking)
    peak = max(abs(v) for v in later)
    print(f"  largest live residual after the noisy pair {peak:.4f} cycle")
    return [] if peak < 0.1 else [f"live residual {peak:.3f} cycle after the noisy pair"]


def constant_gaps(symbols):
    return [(st, gen_cases.GAP_FRAME if st else gap, i, q) for st, gap, i, q in symbols]


# generated files against a fresh model run
def read_list(path, width):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != gen_cases.HEADER_LINE:
        raise ValueError(f"{path}: missing generated-by line")
    values = []
    for line in lines[1:]:
        if len(line) != width or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path}: bad line {line!r}")
        if line == "f" * width:
            return values
        values.append(int(line, 16))
    raise ValueError(f"{path}: no sentinel")


def check_case_files(name, directory=CASE_DIR):
    base = os.path.join(directory, name)
    config = [(v >> 32, v & cm.M32) for v in read_list(base + ".cfg", 11)]
    symbols = [((v >> 36) & 1, (v >> 20) & 0xFFFF, cm.field(v, 10, 10), cm.field(v, 0, 10))
               for v in read_list(base + ".sym", 10)]
    between = []
    if os.path.exists(base + ".apb"):
        between = [(v >> 44, (v >> 32) & 0xFFF, v & cm.M32) for v in read_list(base + ".apb", 15)]
    expected = [(v >> 104, (v >> 96) & 0xFF, v & ((1 << 96) - 1)) for v in read_list(base + ".exp", 27)]
    summary = read_list(base + ".sum", 24)

    failures = []
    if len(symbols) >= 6000:
        failures.append(f"{name}: {len(symbols)} symbols")
    records, counters = cm.run_case(config, symbols, between)
    if records != expected:
        failures.append(f"{name}: records differ from {name}.exp")
    packed = ((counters["err_short"] << 80) | (counters["err_orphan"] << 64) | (counters["err_parity"] << 48)
              | (counters["err_restart"] << 32) | counters["blocks"])
    if summary != [packed]:
        failures.append(f"{name}: counters differ from {name}.sum")
    if [r[0] for r in records] != [0, 1, 2] * (len(records) // 3):
        failures.append(f"{name}: record order")
    return failures


def check_corrupted_case(name="after_reset"):
    os.makedirs(SCRATCH, exist_ok=True)
    for suffix in (".cfg", ".sym", ".exp", ".sum"):
        with open(os.path.join(CASE_DIR, name + suffix)) as source:
            lines = source.read().splitlines()
        if suffix == ".exp":
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
        with open(os.path.join(SCRATCH, name + suffix), "w") as target:
            target.write("\n".join(lines) + "\n")
    return check_case_files(name, SCRATCH)


# register behaviour
def check_registers():
    model = cm.CpiModel(4)
    failures = []
    expected = {cm.ADDR_ID: 0x4D430104, cm.ADDR_CTRL: 7, cm.ADDR_PERIOD: 0x5C4, cm.ADDR_STATUS: 0, cm.ADDR_CMD: 0}
    for addr, value in expected.items():
        if model.apb_read(addr) != (value, False):
            failures.append(f"reset value at {addr:#05x}: {model.apb_read(addr)}")
    if model.apb_read(0x044) != (0, True) or not model.apb_write(0x044, 1) or model.apb_read(0x600) != (0, True):
        failures.append("access outside the map")
    model.apb_write(cm.WEIGHT_BASE + 8 * 255 + 4, 0x12345678)
    model.apb_write(cm.WEIGHT_BASE + 8 * 255, 0x9ABCDEF0)
    model.apb_write(cm.WEIGHT_BASE + 8 * 255 + 4, 0x0BADF00D)
    if model.weights[255] != 0x0BADF00D9ABCDEF0 or any(model.weights[:255]):
        failures.append("weight halves")
    model.err_orphan = 9
    model.apb_write(cm.ADDR_ERR_ORPHAN, 0)
    model.apb_write(cm.ADDR_INIT_FREQ, 0xFFFFFFFF)
    model.apb_write(cm.ADDR_CMD, 1)
    if model.err_orphan or model.freq != -256:
        failures.append("counter clear or model load")
    return failures


def check_malformed():
    config, stream = gen_cases.case_malformed()
    records, counters = cm.run_case(config, stream.symbols, stream.between)
    failures = []
    expected = {"err_short": 5, "err_orphan": 10, "err_parity": 0, "err_restart": 1, "blocks": 82}
    if counters != expected:
        failures.append(f"malformed counters {counters}")
    applied = [(data >> 80) & 1 for kind, _, data in records if kind == cm.KIND_BLOCK_SUM]
    gaps = [n for n in range(1, len(applied)) if applied[n - 1] and not applied[n]]
    if gaps != [28, 44, 60]:
        failures.append(f"live correction dropped at blocks {gaps}, expected restart 28, window 44, load 60")
    return failures


def main():
    words = weights.weight_words()
    bad_words = list(words)
    bad_words[64 + 3] ^= 1 << 30

    checks = [
        ("tables", check_tables, False),
        ("cordic against atan2", check_cordic, False),
        ("cordic with a wrong angle (must fail)", lambda: check_cordic(broken_cordic, count=200), True),
        ("recursion, 6 lanes", lambda: check_recursion(6), False),
        ("recursion, 4 lanes", lambda: check_recursion(4), False),
        ("block sums against numpy", lambda: check_block_sums(lambda *a: cm.dechirp(*a, 6)), False),
        ("block sums with I and Q swapped (must fail)", lambda: check_block_sums(broken_block_sum, 20), True),
        ("weights against lstsq", lambda: check_weights(words), False),
        ("weights with one bit flipped (must fail)", lambda: check_weights(bad_words), True),
        ("weights at P = 1182 (must fail)", lambda: check_weight_range(1182), True),
        ("weights at P = 1183", lambda: check_weight_range(1183), False),
        ("never-written slots, malformed", lambda: check_invalid_slots("malformed"), False),
        ("never-written slots, malformed, 4 lanes", lambda: check_invalid_slots("malformed", lanes=4), False),
        ("never-written slots, workload", lambda: check_invalid_slots("workload"), False),
        ("LANES 4 against 6, malformed", lambda: check_lanes("malformed"), False),
        ("malformed outcomes", check_malformed, False),
        ("no step at headers", check_header_step, False),
        ("header gap given as P (must fail)", lambda: check_header_step(constant_gaps), True),
        ("no lasting error after a noisy pair", check_noisy_pair, False),
        ("unwrapping while tracking (must fail)", lambda: check_noisy_pair(True), True),
    ]
    checks.append(("registers", check_registers, False))
    checks.append(("case files with one record changed (must fail)", check_corrupted_case, True))
    for name in gen_cases.CASES:
        checks.append((f"case files {name}", lambda name=name: check_case_files(name), False))

    failed = 0
    for label, function, must_fail in checks:
        # a crash never counts as the expected failure
        try:
            failures = function()
            ok = bool(failures) if must_fail else not failures
        except Exception as error:
            failures = [f"{type(error).__name__}: {error}"]
            ok = False
        print(f"{'PASS' if ok else 'FAIL'}  {label}")
        if not ok:
            failed += 1
            for line in failures[:5]:
                print(f"      {line}")
    print(f"{len(checks) - failed} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
