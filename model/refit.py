"""Refit of the winning hypothesis to its inliers, bit-exact with lg_refit."""

from model.common import to_signed

WORD_BITS = 40
DIAGONAL_BITS = 37
FACTOR_BITS = 38
SOLUTION_BITS = 32
PIVOT_RATIO_BITS = 24
MANT_BITS = 24
MIN_INLIERS = 4

# unknown k is h_k * 2**UNKNOWN_SHIFT[k], with h8 = 1
UNKNOWN_SHIFT = (0, 0, 14, 0, 0, 14, -14, -14)

SUM_NAMES = (
    "xx", "xy", "yy", "q",
    "x", "y", "one", "u", "v",
    "ux", "uy", "vx", "vy",
    "uxx", "uxy", "uyy", "vxx", "vxy", "vyy",
    "qx", "qy", "qxx", "qxy", "qyy",
)
SUM_INDEX = {name: k for k, name in enumerate(SUM_NAMES)}
SUM_BITS = (
    41, 41, 41, 42,
    25, 25, 10, 25, 25,
    41, 41, 41, 41,
    57, 57, 57, 57, 57, 57,
    58, 58, 74, 74, 74,
)

# multiplier schedule of one inlier: (a operand, b operand, sum, shift); two products into
# one sum are never adjacent, because the hardware reads a sum one cycle before it adds
MOMENT_PROGRAM = (
    ("x", "x", "xx", 0),
    ("x", "y", "xy", 0),
    ("y", "y", "yy", 0),
    ("u", "u", "q", 0),
    ("x", "one", "x", 0),
    ("v", "v", "q", 0),
    ("y", "one", "y", 0),
    ("one", "one", "one", 0),
    ("u", "one", "u", 0),
    ("v", "one", "v", 0),
    ("u", "x", "ux", 0),
    ("u", "y", "uy", 0),
    ("v", "x", "vx", 0),
    ("v", "y", "vy", 0),
    ("u", "pxx", "uxx", 0),
    ("u", "pxy", "uxy", 0),
    ("u", "pyy", "uyy", 0),
    ("v", "pxx", "vxx", 0),
    ("v", "pxy", "vxy", 0),
    ("v", "pyy", "vyy", 0),
    ("x", "q", "qx", 0),
    ("y", "q", "qy", 0),
    ("qlow", "pxx", "qxx", 0),
    ("qlow", "pxy", "qxy", 0),
    ("qlow", "pyy", "qyy", 0),
    ("qhigh", "pxx", "qxx", 17),
    ("qhigh", "pxy", "qxy", 17),
    ("qhigh", "pyy", "qyy", 17),
)

# normal equations: (sum, negate) for every entry, None for zero
_P, _N = False, True
NORMAL_MATRIX = (
    (("xx", _P), ("xy", _P), ("x", _P), None, None, None, ("uxx", _N), ("uxy", _N), ("ux", _P)),
    (("xy", _P), ("yy", _P), ("y", _P), None, None, None, ("uxy", _N), ("uyy", _N), ("uy", _P)),
    (("x", _P), ("y", _P), ("one", _P), None, None, None, ("ux", _N), ("uy", _N), ("u", _P)),
    (None, None, None, ("xx", _P), ("xy", _P), ("x", _P), ("vxx", _N), ("vxy", _N), ("vx", _P)),
    (None, None, None, ("xy", _P), ("yy", _P), ("y", _P), ("vxy", _N), ("vyy", _N), ("vy", _P)),
    (None, None, None, ("x", _P), ("y", _P), ("one", _P), ("vx", _N), ("vy", _N), ("v", _P)),
    (("uxx", _N), ("uxy", _N), ("ux", _N), ("vxx", _N), ("vxy", _N), ("vx", _N),
     ("qxx", _P), ("qxy", _P), ("qx", _N)),
    (("uxy", _N), ("uyy", _N), ("uy", _N), ("vxy", _N), ("vyy", _N), ("vy", _N),
     ("qxy", _P), ("qyy", _P), ("qy", _N)),
)

# diagonal sum of every column, the right-hand side's being q
DIAGONAL_SUMS = ("xx", "yy", "one", "xx", "yy", "one", "qxx", "qyy", "q")


def split_match(word, centre_x, centre_y):
    """Centred (x, y, u, v) of a match word: source is the reference, destination the query."""
    query_x = (word >> 48) & 0xFFFF
    query_y = (word >> 32) & 0xFFFF
    ref_x = (word >> 16) & 0xFFFF
    ref_y = word & 0xFFFF
    return ref_x - centre_x, ref_y - centre_y, query_x - centre_x, query_y - centre_y


def moment_sums(match_words, inlier_mask, centre_x, centre_y):
    sums = [0] * len(SUM_NAMES)
    for slot in range(256):
        if not (inlier_mask >> slot) & 1:
            continue
        x, y, u, v = split_match(match_words[slot], centre_x, centre_y)
        q = u * u + v * v
        operand = {
            "x": x, "y": y, "u": u, "v": v, "one": 1,
            "pxx": x * x, "pxy": x * y, "pyy": y * y, "q": q,
            "qlow": q & 0x1FFFF, "qhigh": q >> 17,
        }
        for a, b, name, shift in MOMENT_PROGRAM:
            sums[SUM_INDEX[name]] += (operand[a] * operand[b]) << shift
    for value, bits in zip(sums, SUM_BITS):
        assert to_signed(value, bits) == value
    return sums


def arith_shift(value, shift):
    """value * 2**shift, rounded toward minus infinity."""
    return value << shift if shift >= 0 else value >> -shift


def trunc_shift(value, shift):
    """value * 2**shift, truncated toward zero."""
    magnitude = arith_shift(abs(value), shift)
    return -magnitude if value < 0 else magnitude


def column_scales(sums):
    """Power-of-two scale of every column (and row), from the diagonal sums."""
    scales = []
    for name in DIAGONAL_SUMS:
        length = sums[SUM_INDEX[name]].bit_length()
        scales.append((DIAGONAL_BITS - length) >> 1)
    return scales


def build_matrix(sums, scales):
    matrix = []
    for r in range(8):
        row = []
        for c in range(9):
            entry = NORMAL_MATRIX[r][c]
            if entry is None:
                row.append(0)
                continue
            name, negate = entry
            value = arith_shift(sums[SUM_INDEX[name]], scales[r] + scales[c])
            row.append(-value if negate else value)
        matrix.append(row)
    return matrix


def restoring_divide(numerator, divisor):
    """Quotient truncated toward zero and an overflow flag (|quotient| >= 2**39 or divisor 0)."""
    n = abs(numerator)
    d = abs(divisor)
    overflow = (n >> (WORD_BITS - 1)) >= d
    if d == 0:
        magnitude = (1 << (WORD_BITS - 1)) - 1
    else:
        magnitude = (n // d) & ((1 << (WORD_BITS - 1)) - 1)
    negative = (numerator < 0) != (divisor < 0)
    return (-magnitude if negative else magnitude), overflow


def fits(value, bits=WORD_BITS):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def eliminate(matrix):
    """Forward elimination with partial pivoting on logical rows; returns a trace."""
    a = [row[:] for row in matrix]
    order = list(range(8))
    largest_diagonal = max(a[k][k] for k in range(8))
    threshold = largest_diagonal >> PIVOT_RATIO_BITS
    singular = False
    overflow = False
    steps = []
    for k in range(8):
        best = k
        for i in range(k + 1, 8):
            if abs(a[order[i]][k]) > abs(a[order[best]][k]):
                best = i
        order[k], order[best] = order[best], order[k]
        pivot_row = order[k]
        pivot = a[pivot_row][k]
        if abs(pivot) < threshold:
            singular = True
        factors = []
        widest = 0
        for i in range(k + 1, 8):
            row = order[i]
            factor, divide_overflow = restoring_divide(a[row][k] << FACTOR_BITS, pivot)
            overflow |= divide_overflow
            factors.append(factor)
            for j in range(k + 1, 9):
                value = a[row][j] - ((factor * a[pivot_row][j]) >> FACTOR_BITS)
                widest = max(widest, abs(value).bit_length())
                if not fits(value):
                    overflow = True
                    value = to_signed(value, WORD_BITS)
                a[row][j] = value
        steps.append({"pivot_row": pivot_row, "pivot": pivot, "factors": factors,
                      "matrix": [r[:] for r in a], "order": order[:], "widest": widest})
    return a, order, threshold, singular, overflow, steps


def back_substitute(a, order):
    solution = [0] * 8
    overflow = False
    for k in range(7, -1, -1):
        row = order[k]
        acc = a[row][8] << SOLUTION_BITS
        for j in range(k + 1, 8):
            acc -= a[row][j] * solution[j]
        solution[k], divide_overflow = restoring_divide(acc, a[row][k])
        overflow |= divide_overflow
    return solution, overflow


def output_scaling(solution, scales):
    """Shared exponent and 24-bit mantissas; h8 = 1 exactly."""
    exponents = [scales[k] - scales[8] - SOLUTION_BITS - UNKNOWN_SHIFT[k] for k in range(8)]
    top = 1
    for value, e in zip(solution, exponents):
        if value != 0:
            top = max(top, abs(value).bit_length() + e)
    exp = top - (MANT_BITS - 1)
    mantissas = [trunc_shift(value, e - exp) for value, e in zip(solution, exponents)]
    overflow = exp > 0
    mantissas.append(1 << -exp if exp <= 0 else 0)
    return mantissas, exp, overflow


def refit(match_words, inlier_mask, centre_x, centre_y):
    """Full refit; returns a dict with the result and every intermediate value."""
    sums = moment_sums(match_words, inlier_mask, centre_x, centre_y)
    scales = column_scales(sums)
    matrix = build_matrix(sums, scales)
    reduced, order, threshold, singular, elim_overflow, steps = eliminate(matrix)
    solution, back_overflow = back_substitute(reduced, order)
    mantissas, exp, scale_overflow = output_scaling(solution, scales)
    few = sums[SUM_INDEX["one"]] < MIN_INLIERS
    solved = not (few or singular or elim_overflow or back_overflow or scale_overflow)
    if not solved:
        mantissas = [0] * 9
        exp = 0
    return {
        "solved": solved,
        "mantissas": mantissas,
        "exp": exp,
        "sums": sums,
        "scales": scales,
        "matrix": matrix,
        "threshold": threshold,
        "steps": steps,
        "order": order,
        "solution": solution,
        "few": few,
        "singular": singular,
        "overflow": elim_overflow or back_overflow or scale_overflow,
    }


def apply(mantissas, exp, x, y):
    """Map a centred source point with a result, in floating point (for tests)."""
    h = [m * 2.0 ** exp for m in mantissas]
    w = 2.0 ** 14
    xp = h[0] * x + h[1] * y + w * h[2]
    yp = h[3] * x + h[4] * y + w * h[5]
    wp = h[6] * x + h[7] * y + w * h[8]
    return w * xp / wp, w * yp / wp
