#!/usr/bin/env python3
import argparse
import re
import sys

# The tool's model carries each output's latest path alone. The minimum model is a copy whose clock-to-output
# tables are moved by the earliest arrival less the latest, measured in the session that wrote the model, and
# a timer reads it for hold (read_liberty -min).
MAX_ABOVE_LATEST_PS = 0.01


def closing(text, opening):
    depth = 0
    for at in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at
    sys.exit("earliest_arcs: unbalanced braces in the model")


def shifted(group, table, delta):
    body = re.search(r"\b%s\s*\(\s*\w+\s*\)\s*\{" % table, group)
    if not body:
        return group
    end = closing(group, body.end() - 1)
    inner = re.sub(r'values\s*\(\s*"([^"]*)"\s*\)',
                   lambda m: 'values("%s")' % ",".join(f"{float(v) + delta:.5f}" for v in m.group(1).split(",")),
                   group[body.end():end])
    return group[:body.end()] + inner + group[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = {}
    for line in open(args.arrivals):
        if line.strip():
            port, edge, clock, latest, earliest = line.split("\t")
            arrivals[(port, edge, clock)] = (float(latest), float(earliest))

    text = open(args.model).read()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        sys.exit("earliest_arcs: the model names no library")
    pieces = [text[:library.start()], f"library ({library.group(1)}_min)"]
    done = library.end()
    moved = 0
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        end = closing(text, pin.end() - 1)
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():end]):
            start = pin.end() + timing.start()
            stop = closing(text, pin.end() + timing.end() - 1) + 1
            group = text[start:stop]
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
                continue
            clock = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group).group(1)
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                key = (pin.group(1), edge, clock)
                if key not in arrivals:
                    if re.search(r"\b%s\s*\(" % table, group):
                        sys.exit(f"earliest_arcs: no arrivals for {pin.group(1)} {edge} from {clock}")
                    continue
                latest, earliest = arrivals.pop(key)
                if earliest > latest + MAX_ABOVE_LATEST_PS:
                    sys.exit(f"earliest_arcs: {pin.group(1)} {edge} from {clock}: earliest {earliest} after latest {latest}")
                group = shifted(group, table, earliest - latest)
            pieces.append(text[done:start])
            pieces.append(group)
            done = stop
            moved += 1
    pieces.append(text[done:])
    if arrivals:
        sys.exit(f"earliest_arcs: {len(arrivals)} arrivals match no arc of the model, first {next(iter(arrivals))}")
    if moved == 0:
        sys.exit("earliest_arcs: the model has no clock-to-output arc")
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"earliest_arcs: {moved} clock-to-output arcs moved to their earliest paths")


if __name__ == "__main__":
    main()
