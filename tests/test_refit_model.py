import math
import pathlib
import random
from fractions import Fraction

import pytest

from model import refit
from model.cases_refit import (CENTRE_X, CENTRE_Y, build_cases, project, scene,
                               synthetic_matches, vector_lines)

# corners of the 3840 x 2160 frame in raw units
CORNERS = [(0, 0), (61440, 0), (0, 34560), (61440, 34560)]

SCENES = {
    "rotation": scene(2.0),
    "rotation_shift": scene(10.0, (500.0, -300.0)),
    "shift": scene(0.0, (3200.0, -1600.0)),
    "yaw": scene(0.0, (0.0, 0.0), 1.0),
    "yaw_negative": scene(0.0, (0.0, 0.0), -1.0),
    "mixed": scene(-3.0, (800.0, 400.0), 1.0, 1.02),
}


def refit_of(words, count):
    padded = words + [0] * (256 - len(words))
    return refit.refit(padded, (1 << count) - 1, CENTRE_X, CENTRE_Y)


def corner_error(map_a, map_b):
    """Largest distance in pixels between two maps of centred raw coordinates at the corners."""
    worst = 0.0
    for corner_x, corner_y in CORNERS:
        x, y = corner_x - CENTRE_X, corner_y - CENTRE_Y
        ua, va = map_a(x, y)
        ub, vb = map_b(x, y)
        worst = max(worst, math.hypot(ua - ub, va - vb) / 16.0)
    return worst


def result_map(result):
    return lambda x, y: refit.apply(result["mantissas"], result["exp"], x, y)


def exact_least_squares(words, count):
    """Rational solution of the same normal equations, as a map."""
    sums = dict(zip(refit.SUM_NAMES, refit.moment_sums(
        words + [0] * (256 - count), (1 << count) - 1, CENTRE_X, CENTRE_Y)))
    rows = []
    for r in range(8):
        row = []
        for c in range(9):
            entry = refit.NORMAL_MATRIX[r][c]
            value = 0 if entry is None else sums[entry[0]]
            row.append(Fraction(-value if entry and entry[1] else value))
        rows.append(row)
    for k in range(8):
        p = max(range(k, 8), key=lambda i: abs(rows[i][k]))
        rows[k], rows[p] = rows[p], rows[k]
        for i in range(k + 1, 8):
            f = rows[i][k] / rows[k][k]
            for j in range(k, 9):
                rows[i][j] -= f * rows[k][j]
    b = [Fraction(0)] * 8
    for k in range(7, -1, -1):
        b[k] = (rows[k][8] - sum(rows[k][j] * b[j] for j in range(k + 1, 8))) / rows[k][k]
    h = [float(b[k]) / 2.0 ** refit.UNKNOWN_SHIFT[k] for k in range(8)] + [1.0]

    def apply(x, y):
        w = h[6] * x + h[7] * y + 2.0 ** 14 * h[8]
        return (2.0 ** 14 * (h[0] * x + h[1] * y + 2.0 ** 14 * h[2]) / w,
                2.0 ** 14 * (h[3] * x + h[4] * y + 2.0 ** 14 * h[5]) / w)

    return apply


@pytest.mark.parametrize("name", sorted(SCENES))
def test_noise_free_within_bound(name):
    rng = random.Random(name)
    truth = SCENES[name]
    for _ in range(4):
        words = synthetic_matches(truth, 256, 0.0, rng)
        result = refit_of(words, 256)
        assert result["solved"]
        assert corner_error(result_map(result), lambda x, y: project(truth, x, y)) < 0.03


@pytest.mark.parametrize("name", sorted(SCENES))
def test_small_noise_within_bound(name):
    rng = random.Random(name + "noise")
    truth = SCENES[name]
    for _ in range(4):
        words = synthetic_matches(truth, 256, 4.0, rng)
        result = refit_of(words, 256)
        assert result["solved"]
        assert corner_error(result_map(result), lambda x, y: project(truth, x, y)) < 0.3


@pytest.mark.parametrize("count", [4, 8, 32, 256])
def test_fixed_point_against_exact_solution(count):
    rng = random.Random(count)
    for name in sorted(SCENES):
        words = synthetic_matches(SCENES[name], count, 2.0, rng)
        result = refit_of(words, count)
        assert result["solved"]
        assert corner_error(result_map(result), exact_least_squares(words, count)) < 0.02


def test_identity_is_exact():
    rng = random.Random(1)
    words = synthetic_matches(scene(), 256, 0.0, rng)
    result = refit_of(words, 256)
    assert result["solved"]
    assert result["exp"] == -22
    assert result["mantissas"] == [1 << 22, 0, 0, 0, 1 << 22, 0, 0, 0, 1 << 22]


def test_output_format():
    rng = random.Random(2)
    for name in sorted(SCENES):
        result = refit_of(synthetic_matches(SCENES[name], 64, 1.0, rng), 64)
        assert -128 <= result["exp"] <= 0
        assert result["mantissas"][8] == 1 << -result["exp"]
        assert all(abs(m) < 1 << 23 for m in result["mantissas"])
        assert max(abs(m) for m in result["mantissas"]) >= 1 << 22


def test_equilibrated_matrix_bounds():
    rng = random.Random(3)
    for name in sorted(SCENES):
        result = refit_of(synthetic_matches(SCENES[name], 256, 1.0, rng), 256)
        matrix = result["matrix"]
        assert all(abs(v) < 1 << refit.DIAGONAL_BITS for row in matrix for v in row)
        assert all(matrix[k][k] >= 1 << (refit.DIAGONAL_BITS - 2) for k in range(8))


def test_collinear_points_are_singular():
    rng = random.Random(4)

    def on_line(r):
        x = r.randrange(0, 60000)
        return x, 3000 + (x * 5) // 11

    words = synthetic_matches(scene(1.0, (300.0, 200.0)), 200, 0.0, rng, source=on_line)
    result = refit_of(words, 200)
    assert result["singular"]
    assert not result["solved"]
    assert result["mantissas"] == [0] * 9 and result["exp"] == 0


def test_three_inliers_fall_back():
    rng = random.Random(5)
    result = refit_of(synthetic_matches(scene(1.0), 3, 0.0, rng), 3)
    assert result["few"]
    assert not result["solved"]


def test_inlier_mask_selects_slots():
    rng = random.Random(6)
    words = synthetic_matches(scene(1.0, (100.0, 100.0)), 128, 0.0, rng)
    junk = [rng.getrandbits(64) for _ in range(128)]
    interleaved = [w for pair in zip(words, junk) for w in pair]
    mask = sum(1 << (2 * k) for k in range(128))
    result = refit.refit(interleaved, mask, CENTRE_X, CENTRE_Y)
    assert result == refit_of(words, 128)


def test_unit_vectors_are_current():
    for name, case in build_cases().items():
        lines, _ = vector_lines(*case)
        path = pathlib.Path(__file__).parent / "cases" / "refit" / f"{name}.hex"
        text = path.read_text().splitlines()
        assert text[0].startswith("// generated by model/cases_refit.py")
        assert text[1:] == lines
