"""Least-squares weights of the estimator for a nominal block period, packed as weight SRAM words."""

from fractions import Fraction
import sys

WINDOWS = (8, 16, 32, 56)
POSITIONS = 64
WEIGHT_BITS = 21

# LSB of wp, wf and wr as powers of two
SCALE_SHIFTS = (19, 31, 44)


def round_half_away(value):
    if value >= 0:
        return int(value + Fraction(1, 2))
    return -int(-value + Fraction(1, 2))


def solve3(matrix, vector):
    rows = [list(matrix[i]) + [vector[i]] for i in range(3)]
    for col in range(3):
        pivot = next(r for r in range(col, 3) if rows[r][col] != 0)
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(3):
            if r != col and rows[r][col] != 0:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][3] / rows[i][i] for i in range(3)]


def exact_weights(n, period):
    """Rows of (M^T M)^-1 M^T for u(t) = a + b t + c t^2 / 2 on t_k = -k * period, as fractions."""
    basis = [[Fraction(1), Fraction(-k * period), Fraction(k * k * period * period, 2)] for k in range(n)]
    normal = [[sum(row[i] * row[j] for row in basis) for j in range(3)] for i in range(3)]

    # column k of the pseudo-inverse is the solution for a unit residual at position k
    columns = [solve3(normal, basis[k]) for k in range(n)]
    return [[columns[k][kind] for k in range(n)] for kind in range(3)]


def scaled_weights(n, period):
    limit = 1 << (WEIGHT_BITS - 1)
    exact = exact_weights(n, period)
    scaled = []
    for kind, shift in enumerate(SCALE_SHIFTS):
        row = [round_half_away(value * (1 << shift)) for value in exact[kind]]
        for k, value in enumerate(row):
            if not -limit <= value < limit:
                raise ValueError(f"weight {'pfr'[kind]}[{k}] of window {n} at period {period} is {value}, outside s21")
        scaled.append(row)
    return scaled


def pack_word(wp, wf, wr):
    mask = (1 << WEIGHT_BITS) - 1
    return (wp & mask) | ((wf & mask) << 21) | ((wr & mask) << 42)


def weight_words(period=1476):
    words = [0] * (len(WINDOWS) * POSITIONS)
    for w, n in enumerate(WINDOWS):
        wp, wf, wr = scaled_weights(n, period)
        for k in range(n):
            words[POSITIONS * w + k] = pack_word(wp[k], wf[k], wr[k])
    return words


def unpack_word(word):
    def field(shift):
        value = (word >> shift) & ((1 << WEIGHT_BITS) - 1)
        return value - (1 << WEIGHT_BITS) if value >> (WEIGHT_BITS - 1) else value
    return field(0), field(21), field(42)


if __name__ == "__main__":
    period = int(sys.argv[1]) if len(sys.argv) > 1 else 1476
    for w, n in enumerate(WINDOWS):
        rows = scaled_weights(n, period)
        peaks = [max(abs(v) for v in row) for row in rows]
        print(f"N={n:2d}  largest |wp| {peaks[0]:7d}  |wf| {peaks[1]:7d}  |wr| {peaks[2]:7d}"
              f"  bits {' '.join(str(p.bit_length()) for p in peaks)}")
