"""Hypothesis generator: LFSR draws and four-point homographies."""

from model.common import centre, normalize, pack

HYPOTHESES = 64
SAMPLES = 4
MANT_BITS = 18
HOMOGENEOUS_SHIFT = 14

LFSR_MASK = 0x80200003
SEED_ZERO_SUBSTITUTE = 0xACE10001
DRAW_STEPS = 16


def lfsr_step(state):
    """One step of the right-shifting Galois LFSR, x^32 + x^22 + x^2 + x + 1."""
    if state & 1:
        return (state >> 1) ^ LFSR_MASK
    return state >> 1


def lfsr_advance(state, steps=DRAW_STEPS):
    for _ in range(steps):
        state = lfsr_step(state)
    return state


def initial_state(seed):
    seed &= 0xFFFFFFFF
    return seed if seed else SEED_ZERO_SUBSTITUTE


def draw(state, match_count):
    """Advance 16 steps, then scale bits 15..0 of the new state by the count."""
    state = lfsr_advance(state)
    return state, ((state & 0xFFFF) * match_count) >> 16


def sample_indices(seed, match_count, hypotheses=HYPOTHESES):
    state = initial_state(seed)
    out = []
    for _ in range(hypotheses):
        indices = []
        for _ in range(SAMPLES):
            state, index = draw(state, match_count)
            indices.append(index)
        out.append(indices)
    return out


def cross(u, v):
    return u[0] * v[1] - u[1] * v[0]


def sub(p, q):
    return (p[0] - q[0], p[1] - q[1])


def triples(quad):
    """Cross products of the four triples, relative to corner 2.

    Returns (den, t_a, t_b, t_c): den is triple (1, 2, 3), t_a triple (2, 0, 3),
    t_b triple (2, 1, 0) and t_c triple (0, 1, 3).
    """
    p0, p1, p2, p3 = quad
    a0 = sub(p0, p2)
    a1 = sub(p1, p2)
    a3 = sub(p3, p2)
    e = sub(p0, p1)
    f = sub(p0, p3)
    return cross(a1, a3), cross(a0, a3), cross(a1, a0), cross(e, f)


def square_to_quad(quad):
    """Heckbert's square-to-quad map scaled by its denominator.

    Corners (0,0), (1,0), (1,1), (0,1) of the unit square go to p0..p3. The
    third row is multiplied by 2^14 so that the map yields (x, y, 2^14) up to
    scale. Returns the nine exact integers in row-major order.
    """
    p0, p1, p2, p3 = quad
    den, t_a, t_b, _ = triples(quad)
    e = sub(p0, p1)
    f = sub(p0, p3)
    a1 = sub(p1, p2)
    a3 = sub(p3, p2)
    g = cross(e, a3)
    h = cross(a1, f)
    c = den * p0[0]
    fy = den * p0[1]
    return [
        t_a * p1[0] - c,
        t_b * p3[0] - c,
        c,
        t_a * p1[1] - fy,
        t_b * p3[1] - fy,
        fy,
        g << HOMOGENEOUS_SHIFT,
        h << HOMOGENEOUS_SHIFT,
        den << HOMOGENEOUS_SHIFT,
    ]


def adjugate(m):
    return [
        m[4] * m[8] - m[5] * m[7],
        m[2] * m[7] - m[1] * m[8],
        m[1] * m[5] - m[2] * m[4],
        m[5] * m[6] - m[3] * m[8],
        m[0] * m[8] - m[2] * m[6],
        m[2] * m[3] - m[0] * m[5],
        m[3] * m[7] - m[4] * m[6],
        m[1] * m[6] - m[0] * m[7],
        m[0] * m[4] - m[1] * m[3],
    ]


def product(a, b):
    return [
        sum(a[3 * i + k] * b[3 * k + j] for k in range(3))
        for i in range(3)
        for j in range(3)
    ]


def is_degenerate_quad(quad):
    return any(value == 0 for value in triples(quad))


def homography(source, destination):
    """Normalized H with H (x, y, 2^14) ~ (X', Y', W') and u = 2^14 X'/W'.

    Returns (mantissas, exponent, degenerate); the exponent is the shift of the
    final normalization.
    """
    degenerate = is_degenerate_quad(source) or is_degenerate_quad(destination)
    m_src, _ = normalize(square_to_quad(source), MANT_BITS)
    m_dst, _ = normalize(square_to_quad(destination), MANT_BITS)
    adj, _ = normalize(adjugate(m_src), MANT_BITS)
    h, shift = normalize(product(m_dst, adj), MANT_BITS)
    return h, shift, degenerate


def split_match(word, centre_x, centre_y):
    query_x = (word >> 48) & 0xFFFF
    query_y = (word >> 32) & 0xFFFF
    ref_x = (word >> 16) & 0xFFFF
    ref_y = word & 0xFFFF
    source = (centre(ref_x, centre_x), centre(ref_y, centre_y))
    destination = (centre(query_x, centre_x), centre(query_y, centre_y))
    return source, destination


def hypothesis_word(mantissas, exponent, degenerate):
    if degenerate:
        mantissas = [0] * 9
        exponent = 0
    fields = [(m, MANT_BITS) for m in mantissas]
    fields.append((exponent, 6))
    fields.append((int(degenerate), 1))
    return pack(fields)


def hypothesis(indices, matches, match_count, centre_x, centre_y):
    """One hypothesis from four sample indices; returns (word, details)."""
    repeated = len(set(indices)) < len(indices)
    points = [split_match(matches[i], centre_x, centre_y) for i in indices]
    source = [p[0] for p in points]
    destination = [p[1] for p in points]
    mantissas, exponent, degenerate = homography(source, destination)
    degenerate = degenerate or repeated or match_count < SAMPLES
    details = {
        "indices": indices,
        "source": source,
        "destination": destination,
        "mantissas": mantissas,
        "exponent": exponent,
        "degenerate": degenerate,
    }
    return hypothesis_word(mantissas, exponent, degenerate), details


def generate(seed, matches, match_count, centre_x, centre_y):
    """All 64 hypothesis words for one frame.

    matches is the match RAM contents (256 words); entries at or beyond the
    match count are read as stored, since the generator reads them for a
    degenerate hypothesis and discards the result.
    """
    words = []
    details = []
    for indices in sample_indices(seed, match_count):
        word, detail = hypothesis(indices, matches, match_count, centre_x, centre_y)
        words.append(word)
        details.append(detail)
    return words, details
