#!/usr/bin/env python3
"""Corner error of the generator and the refit models over the specification's scenes.

Run from the repository root: python3 scripts/accuracy_survey.py generator|refit
"""
import argparse
import itertools
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.cases_refit import FOCAL_RAW, synthetic_matches  # noqa: E402
from model.generator import homography  # noqa: E402
from tests.test_generator_model import CORNERS, exact_map, motion, project  # noqa: E402
from tests.test_refit_model import SCENES, corner_error, exact_least_squares, refit_of, result_map  # noqa: E402

WIDTH = 61440
HEIGHT = 34560

# orders that walk the quad along its edges, as the model tests draw it
CONVEX = {order for start in range(4) for step in (1, -1)
          for order in [tuple((start + step * i) % 4 for i in range(4))]}


def generator_survey(scenes, seed):
    rng = random.Random(seed)
    worst_all = worst_convex = (0.0, None)
    done = 0
    while done < scenes:
        span_x, span_y = rng.uniform(0.6, 0.9), rng.uniform(0.6, 0.9)
        left = rng.uniform(0.0, 1.0 - span_x) * WIDTH - WIDTH / 2
        bottom = rng.uniform(0.0, 1.0 - span_y) * HEIGHT - HEIGHT / 2
        box = [(0, 0), (1, 0), (1, 1), (0, 1)]
        jitter = 0.03
        source = [(round(left + (bx + rng.uniform(-jitter, jitter) * (1 - 2 * bx)) * span_x * WIDTH),
                   round(bottom + (by + rng.uniform(-jitter, jitter) * (1 - 2 * by)) * span_y * HEIGHT))
                  for bx, by in box]
        theta = rng.uniform(-10.0, 10.0)
        distance, heading = rng.uniform(0.0, 500.0 * 16), rng.uniform(0.0, 2 * math.pi)
        shift = (distance * math.cos(heading), distance * math.sin(heading))
        yaw = rng.uniform(-1.0, 1.0)
        truth = motion(theta, shift, yaw)
        destination = [tuple(round(c) for c in truth(*p)) for p in source]
        if not all(-WIDTH / 2 <= u < 65536 - WIDTH / 2 and -HEIGHT / 2 <= v < 65536 - HEIGHT / 2
                   for u, v in destination):
            continue
        done += 1
        for order in itertools.permutations(range(4)):
            drawn_source = [source[i] for i in order]
            drawn_destination = [destination[i] for i in order]
            h, _, degenerate = homography(drawn_source, drawn_destination)
            if degenerate:
                continue
            exact = exact_map(drawn_source, drawn_destination)
            error = max(math.dist(project(h, *corner), exact(*corner)) / 16 for corner in CORNERS)
            case = (error, (theta, shift, yaw, span_x, span_y, order))
            worst_all = max(worst_all, case, key=lambda item: item[0])
            if order in CONVEX:
                worst_convex = max(worst_convex, case, key=lambda item: item[0])
    print(f"generator: {scenes} scenes, rotation up to 10 degrees, shift up to 500 pixels, yaw up to 1 degree "
          f"(focal length {FOCAL_RAW // 16} pixels), samples spanning 60% to 90% in x and in y")
    for label, (error, case) in (("every order", worst_all), ("orders along the edges", worst_convex)):
        theta, shift, yaw, span_x, span_y, order = case
        print(f"generator: {label}: worst corner error {error:.3f} pixel (rotation {theta:.1f} degrees, shift "
              f"{math.hypot(*shift) / 16:.0f} pixels, yaw {yaw:.2f} degree, span {span_x:.0%} x {span_y:.0%}, "
              f"order {order})")


def refit_survey(trials, seed, spans, counts, scenes, place):
    rng = random.Random(seed)
    print(f"refit: {trials} draws of each of {', '.join(scenes)} (focal length {FOCAL_RAW // 16} pixels), "
          f"noise of 0 and 2 raw units, boxes placed {place}, against the exact solution of the same sums")
    print("refit: span x  span y  " + "  ".join(f"{count:>7}" for count in counts))
    for span_x, span_y in spans:
        row = []
        for count in counts:
            worst = 0.0
            for name in scenes:
                for trial in range(trials):
                    if place == "random":
                        left = rng.uniform(0.0, 1.0 - span_x) * WIDTH
                        bottom = rng.uniform(0.0, 1.0 - span_y) * HEIGHT
                    elif place == "corner":
                        left = bottom = 0.0
                    else:
                        left = (1.0 - span_x) / 2 * WIDTH
                        bottom = (1.0 - span_y) / 2 * HEIGHT

                    def source(r):
                        return (round(left + r.uniform(0.0, span_x) * WIDTH),
                                round(bottom + r.uniform(0.0, span_y) * HEIGHT))

                    noise = 0.0 if trial % 2 == 0 else 2.0
                    words = synthetic_matches(SCENES[name], count, noise, rng, source=source)
                    result = refit_of(words, count)
                    if not result["solved"]:
                        continue
                    worst = max(worst, corner_error(result_map(result), exact_least_squares(words, count)))
            row.append(worst)
        print(f"refit: {span_x:6.0%}  {span_y:6.0%}  " + "  ".join(f"{value:7.3f}" for value in row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=("generator", "refit"))
    parser.add_argument("--scenes", type=int, default=4000)
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)

    # refit boxes, by default the four spans of the specification at random places
    parser.add_argument("--span", type=float, nargs=2, action="append", metavar=("X", "Y"))
    parser.add_argument("--place", choices=("random", "corner", "centre"), default="random")
    parser.add_argument("--counts", type=int, nargs="+", default=[4, 5, 6, 8, 16, 64, 256])
    parser.add_argument("--scene", choices=sorted(SCENES), action="append")
    args = parser.parse_args()
    if args.unit == "generator":
        generator_survey(args.scenes, args.seed)
    else:
        spans = args.span or [(1.0, 1.0), (0.5, 0.5), (1.0, 0.2), (0.2, 1.0)]
        refit_survey(args.trials, args.seed, spans, args.counts, args.scene or sorted(SCENES), args.place)


if __name__ == "__main__":
    main()
