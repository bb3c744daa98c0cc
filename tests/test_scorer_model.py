import random

from model import scorer
from model.cases_scorer import hyp_word, match_word

CENTRE_X = 30720
CENTRE_Y = 17280


def identity(a=1 << 16):
    return hyp_word([a, 0, 0, 0, a, 0, 0, 0, a])


def test_identity_threshold_is_inclusive():
    h, degenerate = scorer.split_hypothesis(identity())
    for dx, expected in ((48, True), (-48, True), (49, False), (-49, False)):
        word = match_word((1000 + dx, 2000), (1000, 2000))
        assert scorer.is_inlier(h, degenerate, word, 48, CENTRE_X, CENTRE_Y) == expected


def test_negative_weight_gives_the_same_test():
    h, _ = scorer.split_hypothesis(identity(-(1 << 17)))
    assert scorer.is_inlier(h, False, match_word((1048, 2000), (1000, 2000)), 48, CENTRE_X, CENTRE_Y)
    assert not scorer.is_inlier(h, False, match_word((1049, 2000), (1000, 2000)), 48, CENTRE_X, CENTRE_Y)


def test_zero_homography_marks_nothing():
    word = match_word((1000, 2000), (1000, 2000))
    assert not scorer.is_inlier([0] * 9, False, word, 48, CENTRE_X, CENTRE_Y)


def test_zero_weight_is_never_an_inlier():
    # W' = x + 2^14 is zero at x = -2^14, where X' and Y' are zero as well
    h = [1, 0, 1, 1, 0, 1, 1, 0, 1]
    word = match_word((CENTRE_X, CENTRE_Y), (CENTRE_X - 16384, CENTRE_Y))
    assert not scorer.is_inlier(h, False, word, 4095, CENTRE_X, CENTRE_Y)


def test_degenerate_is_never_an_inlier():
    h, _ = scorer.split_hypothesis(identity())
    assert not scorer.is_inlier(h, True, match_word((1000, 2000), (1000, 2000)), 48, CENTRE_X, CENTRE_Y)


def test_residual_widths_hold_at_the_extremes():
    extremes = [(1 << 17) - 1, -(1 << 17)]
    worst = 0
    for centre in (0, 65535):
        for raw in (0, 65535):
            c = raw - centre
            for m in extremes:
                x_prime = m * c + m * c + (1 << 14) * m
                w_prime = x_prime
                residual = (1 << 14) * x_prime - c * w_prime
                worst = max(worst, abs(residual) + 4095 * abs(w_prime))
                assert -(1 << 35) <= x_prime < (1 << 35)
    assert worst < (1 << 51)


def test_halving_prefers_valid_then_score_then_lower_index():
    valid = [True] * 8
    valid[1] = False
    scores = [3, 0, 5, 5, 0, 1, 5, 2]
    assert scorer.halve(list(range(8)), valid, scores) == [0, 2, 3, 6]
    valid = [False] * 4
    assert scorer.halve([0, 1, 2, 3], valid, [0] * 4) == [0, 1]
    valid = [False, True, False, True]
    assert scorer.halve([0, 1, 2, 3], valid, [0] * 4) == [1, 3]


def test_radix_select_matches_sorting():
    rng = random.Random(7)
    for _ in range(300):
        n = rng.choice([2, 4, 8, 16, 32, 64])
        candidates = sorted(rng.sample(range(64), n))
        valid = [rng.random() > 0.2 for _ in range(64)]
        scores = [rng.randint(0, 3) if valid[i] else 0 for i in range(64)]
        keys = [scorer.hardware_key(i, valid[i], scores[i]) for i in range(64)]
        assert scorer.radix_select(candidates, keys, n // 2, scorer.KEY_BITS) == \
            scorer.halve(candidates, valid, scores)


def test_empty_blocks_change_no_score():
    hyps = [identity() for _ in range(64)]
    matches = [match_word((1000, 1000), (1000, 1000)) for _ in range(256)]
    result = scorer.score(hyps, matches, 33, 48, CENTRE_X, CENTRE_Y)
    assert [b["scores"][0] for b in result["blocks"]] == [32, 33, 33, 33, 33, 33]
    assert result["winner"] == 0
    assert result["inlier_mask"] == (1 << 33) - 1
    assert result["inlier_count"] == 33


def test_all_degenerate_wins_index_zero_with_no_inliers():
    hyps = [hyp_word([0] * 9, True) for _ in range(64)]
    matches = [match_word((1000, 1000), (1000, 1000)) for _ in range(256)]
    result = scorer.score(hyps, matches, 256, 48, CENTRE_X, CENTRE_Y)
    assert result["winner"] == 0
    assert result["degenerate"]
    assert result["inlier_mask"] == 0
    assert result["inlier_count"] == 0


def test_survivors_halve_every_block():
    rng = random.Random(11)
    hyps = [hyp_word([rng.randint(-50, 50) for _ in range(9)]) for _ in range(64)]
    matches = [rng.getrandbits(64) for _ in range(256)]
    result = scorer.score(hyps, matches, 256, 4095, CENTRE_X, CENTRE_Y)
    sizes = [len(b["scored"]) for b in result["blocks"]]
    assert sizes == [64, 32, 16, 8, 4, 2]
    assert result["blocks"][-1]["kept"] == [result["winner"]]


def test_schedule_fits_the_slot():
    assert scorer.PROJECTIONS == 4032 + 256
    assert scorer.CYCLES <= 5000
