"""Scorer: successive halving of the hypotheses, then the inlier mask of the winner."""

from model.common import centre, unpack

HYPOTHESES = 64
BLOCK = 32
BLOCKS = 6
MATCH_WORDS = 256
MANT_BITS = 18
DEGENERATE_BIT = 168
HOMOGENEOUS = 1 << 14

# fixed schedule of the unit: projections, the pipeline drained after each
# pass (and the key written), three cycles for each of the 14 key bits of a
# ranking and two to start and finish it
PIPELINE = 8
KEY_BITS = 14
RANK_CYCLES = 3 * KEY_BITS + 2
PROJECTIONS = (HYPOTHESES * 2 - 2) * BLOCK + MATCH_WORDS
CYCLES = PROJECTIONS + BLOCKS * (PIPELINE + 1 + RANK_CYCLES) + PIPELINE


def split_hypothesis(word):
    """(mantissas m0..m8, degenerate flag); the exponent is not used."""
    mantissas = unpack(word, [MANT_BITS] * 9)
    degenerate = bool((word >> DEGENERATE_BIT) & 1)
    return mantissas, degenerate


def split_match(word, centre_x, centre_y):
    """Source (x, y) from the reference position, destination (u, v) from the query."""
    query_x = (word >> 48) & 0xFFFF
    query_y = (word >> 32) & 0xFFFF
    ref_x = (word >> 16) & 0xFFFF
    ref_y = word & 0xFFFF
    source = (centre(ref_x, centre_x), centre(ref_y, centre_y))
    destination = (centre(query_x, centre_x), centre(query_y, centre_y))
    return source, destination


def project(mantissas, x, y):
    h = mantissas
    x_prime = h[0] * x + h[1] * y + HOMOGENEOUS * h[2]
    y_prime = h[3] * x + h[4] * y + HOMOGENEOUS * h[5]
    w_prime = h[6] * x + h[7] * y + HOMOGENEOUS * h[8]
    return x_prime, y_prime, w_prime


def is_inlier(mantissas, degenerate, match_word, inlier_t, centre_x, centre_y):
    if degenerate:
        return False
    (x, y), (u, v) = split_match(match_word, centre_x, centre_y)
    x_prime, y_prime, w_prime = project(mantissas, x, y)
    if w_prime == 0:
        return False
    limit = inlier_t * abs(w_prime)
    return (abs(HOMOGENEOUS * x_prime - u * w_prime) <= limit
            and abs(HOMOGENEOUS * y_prime - v * w_prime) <= limit)


def rank_key(index, valid, score):
    """Larger is better: valid ahead of degenerate, then score, then the lower index."""
    return (valid, score, -index)


def halve(survivors, valid, scores):
    """The better half of the survivors, in index order."""
    ordered = sorted(survivors, key=lambda i: rank_key(i, valid[i], scores[i]), reverse=True)
    return sorted(ordered[: len(survivors) // 2])


def score(hyp_words, match_words, match_count, inlier_t, centre_x, centre_y):
    """Run the six halving blocks and the marking pass.

    Returns a dict with the winner, its degenerate flag, the inlier mask and
    count, and per block the survivors scored, their cumulative scores after
    the block and the survivors kept.
    """
    hypotheses = [split_hypothesis(w) for w in hyp_words]
    valid = [not d for _, d in hypotheses]
    scores = [0] * HYPOTHESES
    survivors = list(range(HYPOTHESES))
    blocks = []

    for block in range(BLOCKS):
        first = block * BLOCK
        slots = [j for j in range(first, first + BLOCK) if j < match_count]
        for i in survivors:
            mantissas, degenerate = hypotheses[i]
            for j in slots:
                if is_inlier(mantissas, degenerate, match_words[j], inlier_t, centre_x, centre_y):
                    scores[i] += 1
        kept = halve(survivors, valid, scores)
        blocks.append({"scored": survivors, "scores": list(scores), "kept": kept})
        survivors = kept

    winner = survivors[0]
    mantissas, degenerate = hypotheses[winner]
    mask = 0
    for j in range(min(match_count, MATCH_WORDS)):
        if is_inlier(mantissas, degenerate, match_words[j], inlier_t, centre_x, centre_y):
            mask |= 1 << j

    return {
        "winner": winner,
        "degenerate": degenerate,
        "inlier_mask": mask,
        "inlier_count": bin(mask).count("1"),
        "blocks": blocks,
    }


def radix_select(candidates, keys, need, key_bits):
    """The hardware's selection of the `need` largest keys, one key bit a step.

    Equal to halve() whenever the keys are distinct; kept to check that the
    radix method of the RTL selects the same set.
    """
    selected = set()
    remaining = set(candidates)
    for bit in reversed(range(key_bits)):
        ones = {i for i in remaining if (keys[i] >> bit) & 1}
        if len(ones) >= need:
            remaining = ones
        else:
            selected |= ones
            need -= len(ones)
            remaining -= ones
    # need only falls by fewer than itself, and the keys are distinct
    assert need == 1 and len(remaining) == 1
    return sorted(selected | remaining)


def hardware_key(index, valid, score):
    """14-bit key of the rank unit: {score + 1 or 0 when degenerate, ~index[5:0]}."""
    return ((score + 1 if valid else 0) << 6) | (~index & 0x3F)
