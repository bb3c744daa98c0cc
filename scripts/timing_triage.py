"""Failing setup endpoints of a placed run, counted by unit and by register group."""

import argparse
import collections
import re


def endpoints(path):
    rows = []
    for line in open(path):
        match = re.match(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)", line)
        if match:
            rows.append((match[1], float(match[4])))
    return rows


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def group_of(pin):
    name = re.sub(r"\[\d+\]", "[*]", pin.rsplit("/", 1)[0])
    return re.sub(r"\$_\w+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--groups", type=int, default=15)
    args = parser.parse_args()

    rows = endpoints(args.report)
    if not rows:
        raise SystemExit(f"{args.report}: no violated endpoint lines")

    by_unit = collections.defaultdict(list)
    by_group = collections.defaultdict(list)
    for pin, slack in rows:
        by_unit[unit_of(pin)].append(slack)
        by_group[group_of(pin)].append(slack)

    print(f"{len(rows)} failing endpoints, worst {min(s for _, s in rows):.1f} ps, total {sum(s for _, s in rows):.0f} ps")
    print(f"{'unit':24} {'count':>6} {'worst':>8} {'total':>10}")
    for unit, slacks in sorted(by_unit.items(), key=lambda item: sum(item[1])):
        print(f"{unit:24} {len(slacks):6d} {min(slacks):8.1f} {sum(slacks):10.0f}")
    print()
    print(f"{'register group':60} {'count':>6} {'worst':>8}")
    for group, slacks in sorted(by_group.items(), key=lambda item: sum(item[1]))[:args.groups]:
        print(f"{group[:60]:60} {len(slacks):6d} {min(slacks):8.1f}")


if __name__ == "__main__":
    main()
