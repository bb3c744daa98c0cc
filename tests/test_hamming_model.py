import random
from pathlib import Path

import pytest

from model import cases_hamming, hamming

CASES = Path(__file__).resolve().parent / "cases" / "hamming"


def brute_force(query, references, prev_count):
    distances = sorted((hamming.distance(query, references[j]), j) for j in range(prev_count))
    if not distances:
        return 511, 511, 0
    best, index = distances[0]
    second = distances[1][0] if len(distances) > 1 else 511
    return best, second, index


@pytest.mark.parametrize("lanes, groups", [(6, 43), (7, 37), (8, 32), (9, 29), (10, 26), (11, 24), (12, 22)])
def test_reference_reads(lanes, groups):
    assert hamming.groups(lanes) == groups
    assert hamming.reference_reads(lanes) == 256 * groups
    assert hamming.reference_reads(lanes) >= 65536 // lanes


def test_distance():
    assert hamming.distance(0, (1 << 256) - 1) == 256
    assert hamming.distance(0b1011, 0b0110) == 3


def test_top_two_matches_sorting():
    rng = random.Random(5)
    references = [rng.getrandbits(256) for _ in range(256)]
    for _ in range(20):
        query = rng.getrandbits(256)
        for prev_count in (0, 1, 2, 100, 256):
            assert hamming.top_two(query, references, prev_count) == brute_force(query, references, prev_count)


def test_tie_keeps_lower_index():
    query = 0
    references = [0b111, 0b1011, 0b1110000, 0b1]
    assert hamming.top_two(query, references, 4) == (1, 3, 3)
    assert hamming.top_two(query, references, 3) == (3, 3, 0)


def test_empty_frames():
    assert hamming.top_two(5, [], 0) == (511, 511, 0)
    assert hamming.lane_results(8, [], [], 0, 256) == []


def test_result_order_is_group_major():
    order = hamming.result_order(8, 256)
    assert order[:9] == [0, 32, 64, 96, 128, 160, 192, 224, 1]
    assert sorted(order) == list(range(256))
    assert hamming.result_order(8, 200)[6] == 192
    assert hamming.result_order(8, 200)[-1] == 191
    assert sorted(hamming.result_order(6, 256)) == list(range(256))
    assert hamming.result_order(12, 3) == [0, 1, 2]


def test_pass_rule():
    assert hamming.passes(4, 5, 13, 64)
    assert not hamming.passes(13, 16, 13, 64)
    assert hamming.passes(63, 120, 13, 64)
    assert not hamming.passes(64, 120, 13, 64)
    assert not hamming.passes(511, 511, 15, 511)
    assert not hamming.passes(0, 0, 15, 511)
    assert hamming.passes(0, 1, 1, 1)


def test_match_word_layout():
    word = hamming.match_word(0x1234_5678, 0x9ABC_DEF0)
    assert word >> 48 == 0x1234
    assert (word >> 32) & 0xFFFF == 0x5678
    assert (word >> 16) & 0xFFFF == 0x9ABC
    assert word & 0xFFFF == 0xDEF0


def test_match_order_follows_lanes():
    rng = random.Random(9)
    references = [rng.getrandbits(256) for _ in range(256)]
    queries = [references[(7 * i) % 256] ^ 1 for i in range(256)]
    coordinates = list(range(256))
    words = hamming.matches(8, queries, references, coordinates, coordinates, 256, 256, 13, 64)
    assert len(words) == 256
    assert [word >> 32 for word in words] == hamming.result_order(8, 256)
    assert [word & 0xFFFFFFFF for word in words] == [(7 * q) % 256 for q in hamming.result_order(8, 256)]


def test_planted_cases():
    rng = random.Random(cases_hamming.SEED)
    cur_desc, prev_desc = cases_hamming.build_banks(rng)
    assert hamming.top_two(cur_desc[199], prev_desc, 256)[2] == 254
    assert hamming.top_two(cur_desc[127], prev_desc, 256)[2] == 255
    assert hamming.top_two(cur_desc[0], prev_desc, 77)[2] == 40


def test_case_files_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(cases_hamming, "OUTPUT", tmp_path)
    cases_hamming.main()
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (CASES / path.name).read_text(), path.name
