import math
import re
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import cases_generator  # noqa: E402
from model.common import unpack  # noqa: E402
from model.generator import (  # noqa: E402
    LFSR_MASK,
    SEED_ZERO_SUBSTITUTE,
    generate,
    homography,
    hypothesis,
    initial_state,
    is_degenerate_quad,
    lfsr_step,
    sample_indices,
    square_to_quad,
)
CORNERS = [(-30720, -17280), (30720, -17280), (30720, 17280), (-30720, 17280)]
FOCAL = 3000 * 16

# corner error of the generator arithmetic against the exact four-point map, in pixels
ARITHMETIC_BOUND = 0.5
# corner error against the synthetic motion, which adds the rounding of the samples
MOTION_BOUND = 0.5


def package_constant(name):
    text = (ROOT / "rtl" / "lg_pkg.sv").read_text()
    match = re.search(rf"{name}\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    return int(match.group(1).replace("_", ""), 16)


def gf2_matrix_power(columns, exponent):
    """Power of a 32 x 32 GF(2) matrix given as 32 column words."""

    def multiply(a, b):
        out = []
        for column in b:
            word = 0
            for row in range(32):
                if column >> row & 1:
                    word ^= a[row]
            out.append(word)
        return out

    result = [1 << i for i in range(32)]
    base = list(columns)
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def test_lfsr_is_maximal_length():
    columns = [lfsr_step(1 << i) for i in range(32)]
    period = (1 << 32) - 1
    identity = [1 << i for i in range(32)]
    assert gf2_matrix_power(columns, period) == identity
    for prime in (3, 5, 17, 257, 65537):
        assert gf2_matrix_power(columns, period // prime) != identity


def test_lfsr_constants_match_package():
    assert package_constant("SEED_ZERO_SUBSTITUTE") == SEED_ZERO_SUBSTITUTE
    assert initial_state(0) == SEED_ZERO_SUBSTITUTE
    assert initial_state(0x1234) == 0x1234
    assert LFSR_MASK == 0x80200003


def test_draws_stay_below_the_count():
    for count in (1, 4, 37, 255, 256):
        for indices in sample_indices(0x1D872B41, count):
            assert all(0 <= i < count for i in indices)
    assert all(i == 0 for sample in sample_indices(5, 0) for i in sample)


def test_seed_zero_draws_like_the_substitute():
    assert sample_indices(0, 200) == sample_indices(SEED_ZERO_SUBSTITUTE, 200)
    assert len({tuple(s) for s in sample_indices(0, 256)}) > 60


def test_square_to_quad_maps_the_corners():
    quad = [(-29000, -15000), (31000, -16500), (28000, 17000), (-30500, 16000)]
    m = square_to_quad(quad)
    for (s, t), point in zip([(0, 0), (1, 0), (1, 1), (0, 1)], quad):
        x = m[0] * s + m[1] * t + m[2]
        y = m[3] * s + m[4] * t + m[5]
        w = m[6] * s + m[7] * t + m[8]
        assert Fraction(x << 14, w) == point[0]
        assert Fraction(y << 14, w) == point[1]


def test_square_to_quad_is_heckberts_form():
    quad = [(-1200, 300), (4500, -700), (3900, 5100), (-800, 4400)]
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = quad
    sx = x0 - x1 + x2 - x3
    sy = y0 - y1 + y2 - y3
    dx1, dx2, dy1, dy2 = x1 - x2, x3 - x2, y1 - y2, y3 - y2
    den = dx1 * dy2 - dx2 * dy1
    g = sx * dy2 - dx2 * sy
    h = dx1 * sy - sx * dy1
    expected = [
        (x1 - x0) * den + g * x1, (x3 - x0) * den + h * x3, x0 * den,
        (y1 - y0) * den + g * y1, (y3 - y0) * den + h * y3, y0 * den,
        g << 14, h << 14, den << 14,
    ]
    assert square_to_quad(quad) == expected


def project(h, x, y):
    big_x = h[0] * x + h[1] * y + (h[2] << 14)
    big_y = h[3] * x + h[4] * y + (h[5] << 14)
    big_w = h[6] * x + h[7] * y + (h[8] << 14)
    return (big_x << 14) / big_w, (big_y << 14) / big_w


def motion(theta, shift, yaw):
    c, s = math.cos(math.radians(theta)), math.sin(math.radians(theta))
    perspective = math.sin(math.radians(yaw)) / FOCAL

    def apply(x, y):
        w = 1 + perspective * x
        return (c * x - s * y + shift[0]) / w, (s * x + c * y + shift[1]) / w

    return apply


def exact_map(source, destination):
    rows = []
    for (x, y), (u, v) in zip(source, destination):
        rows.append([x, y, 1, 0, 0, 0, -u * x, -u * y, u])
        rows.append([0, 0, 0, x, y, 1, -v * x, -v * y, v])
    rows = [[Fraction(a) for a in row] for row in rows]
    for i in range(8):
        pivot = max(range(i, 8), key=lambda r: abs(rows[r][i]))
        rows[i], rows[pivot] = rows[pivot], rows[i]
        for r in range(8):
            if r != i and rows[r][i]:
                factor = rows[r][i] / rows[i][i]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[i])]
    h = [rows[i][8] / rows[i][i] for i in range(8)]

    def apply(x, y):
        w = h[6] * x + h[7] * y + 1
        return float((h[0] * x + h[1] * y + h[2]) / w), float((h[3] * x + h[4] * y + h[5]) / w)

    return apply


MOTIONS = [
    (theta, shift, yaw)
    for theta in (-5.0, 0.0, 0.3, 2.0, 10.0)
    for shift in ((0, 0), (800, -480), (-3200, 1600), (8000, 4000))
    for yaw in (-1.0, 0.0, 1.0)
]


@pytest.mark.parametrize("theta, shift, yaw", MOTIONS)
@pytest.mark.parametrize("inset", [0.9, 0.6])
def test_hypothesis_maps_the_frame_corners(theta, shift, yaw, inset):
    truth = motion(theta, shift, yaw)
    source = [
        (round(-30720 * inset), round(-17280 * inset)),
        (round(30720 * inset), round(-17280 * inset * 1.02)),
        (round(30720 * inset * 0.98), round(17280 * inset)),
        (round(-30720 * inset), round(17280 * inset)),
    ]
    destination = [tuple(round(c) for c in truth(*p)) for p in source]
    h, _, degenerate = homography(source, destination)
    assert not degenerate
    exact = exact_map(source, destination)
    for corner in CORNERS:
        got = project(h, *corner)
        assert math.dist(got, exact(*corner)) / 16 <= ARITHMETIC_BOUND
        assert math.dist(got, truth(*corner)) / 16 <= MOTION_BOUND


def test_four_collinear_points_are_degenerate():
    line = [(0, 0), (16, 0), (32, 0), (48, 0)]
    assert is_degenerate_quad(line)
    # the design review's case: three on a line and a fourth off it
    assert is_degenerate_quad([(0, 0), (16, 0), (32, 0), (0, 16)])


@pytest.mark.parametrize("triple", [(0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)])
def test_three_of_four_collinear_are_degenerate(triple):
    spread = [(-20000, -9000), (21000, -10000), (19000, 12000), (-18000, 11000)]
    quad = list(spread)
    a, b, c = triple
    quad[c] = (2 * quad[b][0] - quad[a][0], 2 * quad[b][1] - quad[a][1])
    assert is_degenerate_quad(quad)
    assert not is_degenerate_quad(spread)
    _, _, degenerate = homography(quad, spread)
    assert degenerate
    _, _, degenerate = homography(spread, quad)
    assert degenerate


def word_fields(word):
    mantissas = unpack(word, [18] * 9)
    exponent = (word >> 162) & 0x3F
    degenerate = (word >> 168) & 1
    return mantissas, exponent, degenerate, word >> 169


def test_degenerate_word_is_zero_but_the_flag():
    matches = [0x1000_2000_3000_4000] * 256
    word, detail = hypothesis([0, 0, 1, 2], matches, 100, 30720, 17280)
    assert detail["degenerate"]
    assert word_fields(word) == ([0] * 9, 0, 1, 0)


def test_fewer_than_four_matches_are_all_degenerate():
    rng_words = [(i * 0x9E3779B97F4A7C15) & (2**64 - 1) for i in range(256)]
    words, details = generate(7, rng_words, 3, 30720, 17280)
    assert all(d["degenerate"] for d in details)
    assert all(word_fields(w) == ([0] * 9, 0, 1, 0) for w in words)


def test_valid_word_fields():
    rng_words = [(i * 0x9E3779B97F4A7C15 + 12345) & (2**64 - 1) for i in range(256)]
    words, details = generate(11, rng_words, 256, 30720, 17280)
    valid = [(w, d) for w, d in zip(words, details) if not d["degenerate"]]
    assert len(valid) > 50
    for word, detail in valid:
        mantissas, exponent, degenerate, upper = word_fields(word)
        assert mantissas == detail["mantissas"]
        assert exponent == detail["exponent"] <= 19
        assert degenerate == 0 and upper == 0
        assert max(abs(m) for m in mantissas) >= 1 << 16


def test_unit_test_vectors_are_current():
    directory = ROOT / "tests" / "cases" / "generator"
    expected = [line for line in (directory / "expected.hex").read_text().splitlines()
                if not line.startswith("//")]
    words = []
    for case in cases_generator.cases():
        words.extend(f"{w:064x}" for w in generate(*case)[0])
    assert expected == words
