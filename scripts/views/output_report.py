#!/usr/bin/env python3
"""Clock-to-output arcs of a timing model against the routed database's, for every output in a table written by
scripts/views/output_arcs.tcl. A report, not a check: it prints the differences and the arcs beyond the view
check's tolerance (scripts/views/check_views.py), and fails only when it can't read a model arc.

usage: python3 scripts/views/output_report.py MODEL.lib DATABASE.tsv
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from check_views import TOLERANCE_PS, TOLERANCE_SHARE  # noqa: E402


def pin_block(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"output_report: no pin {name} in the model")
    end = text.find('pin("', start + 5)
    return text[start:end if end > 0 else len(text)]


def table_value(block, kind, load):
    """the model's delay at the load beyond the pin, which the pin's own capacitance joins"""
    cap = re.search(r"capacitance : ([\d.]+)", block)
    table = re.search(kind + r"\(\w+\) \{\s*(?:index_1\(\"([^\"]*)\"\);\s*)?values\(\"([^\"]*)\"\)", block)
    if not cap or not table:
        sys.exit(f"output_report: no {kind} table or capacitance in {block.splitlines()[0]}")
    values = [float(x) for x in table.group(2).split(",")]
    if not table.group(1):
        return values[0]
    index = [float(x) for x in table.group(1).split(",")]
    total = load + float(cap.group(1))
    i = 0 if total < index[1] else max(k for k in range(len(index) - 1) if index[k] <= total)
    return values[i] + (values[i + 1] - values[i]) * (total - index[i]) / (index[i + 1] - index[i])


def main():
    model = open(sys.argv[1]).read()
    rows = []
    for line in open(sys.argv[2]):
        name, edge, load, database = line.split()
        value = table_value(pin_block(model, name), "cell_" + edge, float(load))
        rows.append((value - float(database), name, edge, float(load), value, float(database)))
    if not rows:
        sys.exit("output_report: no arc in " + sys.argv[2])
    rows.sort()
    beyond = [row for row in rows if abs(row[0]) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(row[5]))]
    for row in beyond:
        print("output_report: %s %s at %.0f fF: model %.2f ps, database %.2f ps, %+.2f ps, beyond the tolerance"
              % (row[1], row[2], row[3], row[4], row[5], row[0]))
    print("output_report: %d arcs of %d outputs, model minus database %+.2f to %+.2f ps, %d beyond the tolerance"
          % (len(rows), len({row[1] for row in rows}), rows[0][0], rows[-1][0], len(beyond)))


if __name__ == "__main__":
    main()
