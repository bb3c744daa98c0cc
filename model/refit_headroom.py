"""Widest entry that the refit's forward elimination computes, over random inlier sets.

An element update overflows at 40 bits. Run from the repository root:
python3 -m model.refit_headroom [TRIALS] [SEED]
"""

import random
import sys

from model import refit

CORNERS = (0, 65535)


def inlier_set(rng):
    """Match words of 4 to 12 inliers; in half the sets the sources lie near one line."""
    count = rng.choice([4, 4, 4, 5, 6, 8, 12])
    collinear = rng.random() < 0.5
    spread = rng.choice([2, 40, 400])
    sources = []
    words = [0] * 256
    for slot in range(count):
        if collinear and slot >= 2:
            (x0, y0), (x1, y1) = sources[0], sources[1]
            along = rng.uniform(-1, 2)
            x = int(x0 + along * (x1 - x0)) + rng.randint(-spread, spread)
            y = int(y0 + along * (y1 - y0)) + rng.randint(-spread, spread)
        else:
            x, y = rng.randrange(65536), rng.randrange(65536)
        x &= 0xFFFF
        y &= 0xFFFF
        sources.append((x, y))
        if rng.random() < 0.7:
            u = (x + rng.randint(-2000, 2000)) & 0xFFFF
            v = (y + rng.randint(-2000, 2000)) & 0xFFFF
        else:
            u, v = rng.randrange(65536), rng.randrange(65536)
        words[slot] = u << 48 | v << 32 | x << 16 | y
    return words, (1 << count) - 1


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 100000
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    widest = 0
    overflows = 0
    for _ in range(trials):
        words, mask = inlier_set(rng)
        centre_x = rng.choice([30720, rng.choice(CORNERS), rng.randrange(65536)])
        centre_y = rng.choice([17280, rng.choice(CORNERS), rng.randrange(65536)])
        result = refit.refit(words, mask, centre_x, centre_y)
        bits = max(step["widest"] for step in result["steps"])
        widest = max(widest, bits)
        overflows += bits >= refit.WORD_BITS
    print(f"trials {trials}, widest elimination entry {widest} bits, element overflows {overflows}")


if __name__ == "__main__":
    main()
