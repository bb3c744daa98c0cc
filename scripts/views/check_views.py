#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from floorplan import pins  # noqa: E402

# An output arc takes the load beyond the pin from its driver's own table, so it leaves out the resistance of
# the wire from the driver to the pin. With the port buffer beside its pin that costs under 3 ps.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.01
PIN_LENGTH = 0.2

# arcs that neither the database nor the model times, by port and arc ("every" for the whole port)
UNTIMED = (
    (r"apb_paddr\[[01]\]", "every", "the registers are at word addresses and the block does not read PADDR[1:0]"),
    (r"apb_pprot\[\d\]", "every", "the block ignores PPROT"),
    (r"apb_penable", "every", "a transfer starts on PSEL alone and the block does not read PENABLE"),
    (r"scan_en|scan_mode", "every", "the functional mode holds both low by case analysis, and shift is not modelled"),
    (r"core_rst_n|apb_rst_n", "(setup|hold) fall", "assertion reaches the logic only through the synchronizers' "
     "asynchronous clear, and the timer does not time through clear arcs"),
)

# arcs that the database times and the models leave out
UNMODELLED = (
    (r"core_rst_n|apb_rst_n", "hold rise", "the constraints give the resets no hold relationship"),
)
failures = []


def fail(message):
    failures.append(message)
    print(f"views_check: {message}: FAIL")


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    found = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            if match := re.match(r"\s*LAYER\s+(\S+)", line):
                layer = match.group(1)
            elif match := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line):
                shapes.append((layer, *map(float, match.groups())))
        found[name] = (use.group(1) if use else None, shapes, direction.group(1) if direction else None)
    return float(size.group(1)), float(size.group(2)), found


def layer_widths(path):
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if width := re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M):
            widths[name] = float(width.group(1))
    return widths


def check_lef(lef, plan_path, tech):
    width, height, found = lef_pins(lef)
    plan = json.load(open(plan_path))
    widths = layer_widths(tech)
    margin = plan["die_margin"]
    die_width, die_height = plan["core_width"] + 2 * margin, plan["core_height"] + 2 * margin
    if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
        fail(f"LEF size {width} x {height} um, the floorplan's die is {die_width:.3f} x {die_height:.3f} um")

    planned = {name: (layer, x, y) for name, layer, x, y in pins(plan)}
    signals = {name for name, (use, *_) in found.items() if use not in ("POWER", "GROUND")}
    for name in sorted(signals - planned.keys()):
        fail(f"LEF pin {name} is not in the floorplan")
    for name in sorted(planned.keys() - signals):
        fail(f"floorplan pin {name} is not in the LEF")

    for name in sorted(signals & planned.keys()):
        layer, x, y = planned[name]
        shapes = found[name][1]
        if len(shapes) != 1:
            fail(f"{name} has {len(shapes)} shapes in the LEF")
            continue
        shape_layer, x1, y1, x2, y2 = shapes[0]
        wire = widths[layer]
        if x in (0.0, width):
            across, along, centre, planned_centre = y2 - y1, x2 - x1, (y1 + y2) / 2, y
            edge = x1 == 0.0 if x == 0.0 else abs(x2 - width) < 0.0005
        else:
            across, along, centre, planned_centre = x2 - x1, y2 - y1, (x1 + x2) / 2, x
            edge = y1 == 0.0 if y == 0.0 else abs(y2 - height) < 0.0005
        if shape_layer != layer:
            fail(f"{name} is on {shape_layer} in the LEF, on {layer} in the floorplan")
        if not edge:
            fail(f"{name} does not reach its edge of the die")
        if abs(centre - planned_centre) > 0.0005:
            fail(f"{name} is centred at {centre:.3f} um along its edge, the floorplan's track is {planned_centre:.3f}")
        if abs(across - wire) > 0.0005 or abs(along - PIN_LENGTH) > 0.0005:
            fail(f"{name} is {across:.3f} um wide and {along:.3f} um long, not one {layer} wire ({wire}) by {PIN_LENGTH}")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in found or found[name][0] != use:
            fail(f"the LEF has no {use.lower()} pin {name}")
            continue
        shapes = found[name][1]
        if {shape[0] for shape in shapes} - {"M8", "M9"}:
            fail(f"{name} has shapes off M8 and M9")
        straps = [shape for shape in shapes if shape[0] == "M9" and shape[2] == 0.0 and abs(shape[4] - height) < 0.0005]
        if not straps:
            fail(f"{name} has no M9 strap from the south to the north edge")
        print(f"views_check: {name} has {len(straps)} M9 straps across the block")
    sides = {side: sum(1 for layer, x, y in planned.values() if test(x, y)) for side, test in (
        ("west", lambda x, y: x == 0.0), ("east", lambda x, y: x == die_width),
        ("south", lambda x, y: y == 0.0), ("north", lambda x, y: y == die_height))}
    print(f"views_check: LEF pins against the floorplan, {len(signals & planned.keys())} signal pins "
          f"(west {sides['west']}, east {sides['east']}, north {sides['north']}, south {sides['south']})")


def write_wrapper(lef, path):
    """A top level that holds one instance of the block, each bus whole on a port of its own."""
    _, _, found = lef_pins(lef)
    buses = {}
    for name, (use, _, direction) in found.items():
        if use in ("POWER", "GROUND"):
            continue
        base, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        buses.setdefault(base, (direction.lower(), []))[1].append(None if index is None else int(index))
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(path, "w") as out:
        out.write(f"module views_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
                  f"\n  lucerne_gme block (\n{connections}\n  );\nendmodule\n")


def edit_model(model, edit, out):
    """A copy of the model with the case's timing groups removed, or their values moved."""
    text = open(model).read()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(edit["pin"]), text)
    if not pin:
        sys.exit(f"views_check: the model has no pin {edit['pin']}")
    end = closing(text, pin.end() - 1)
    groups = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():end]):
        start = pin.end() + timing.start()
        stop = closing(text, pin.end() + timing.end() - 1) + 1
        if re.search(r"timing_type\s*:\s*%s\s*;" % edit["timing_type"], text[start:stop]):
            groups.append((start, stop))
    if not groups:
        sys.exit(f"views_check: {edit['pin']} has no {edit['timing_type']} arc in the model")
    for start, stop in reversed(groups):
        group = "" if edit.get("remove") else re.sub(
            r'values\s*\(\s*"([^"]*)"\s*\)',
            lambda m: 'values("%s")' % ", ".join(f"{float(v) + edit['add_ps']:.6g}" for v in m.group(1).split(",")),
            text[start:stop])
        text = text[:start] + group + text[stop:]
    with open(out, "w") as copy:
        copy.write(text)


def closing(text, opening):
    depth = 0
    for at in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at
    sys.exit("views_check: unbalanced braces in the model")


def read_arcs(path):
    arcs = {}
    with open(path) as tsv:
        for line in tsv:
            port, kind, edge, clock, value = line.rstrip("\n").split("\t")
            arcs[(port, kind, edge, clock)] = None if value == "none" else float(value)
    return arcs


def exception(table, port, arc):
    for ports, arcs, reason in table:
        if re.fullmatch(ports, port) and re.fullmatch(arcs, arc):
            return reason
    return None


def compare(label, model, database):
    difference = model - database
    allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(database))
    verdict = "PASS" if abs(difference) <= allowed else "FAIL"
    print(f"views_check: {label}: model {model:.2f} ps, database {database:.2f} ps, {difference:+.2f} ps: {verdict}")
    if verdict == "FAIL":
        failures.append(label)
    return verdict == "PASS"


def judge(corner, own, modelled):
    """Every arc that either side times, on every clock that times its port, must be in both and agree."""
    clocks = {}
    for key, value in own.items():
        clocks.setdefault(key[0], set())
        if value is not None or modelled[key] is not None:
            clocks[key[0]].add(key[3])
    compared = passed = excepted = 0
    for port in sorted(clocks):
        if not clocks[port]:
            reason = exception(UNTIMED, port, "every")
            if reason:
                excepted += 1
                print(f"views_check: {corner}: {port}: no arc in the database or the model, as {reason}")
            else:
                fail(f"{corner}: {port}: no arc in the database or the model")
            continue
        for key in sorted(key for key in own if key[0] == port and key[3] in clocks[port]):
            _, kind, edge, clock = key
            label = f"{corner}: {port} {kind} {edge} ({clock})"
            if own[key] is None and modelled[key] is None:
                reason = exception(UNTIMED, port, f"{kind} {edge}")
                if reason:
                    excepted += 1
                    print(f"views_check: {label}: no arc in the database or the model, as {reason}")
                else:
                    fail(f"{label}: no arc in the database or the model")
            elif own[key] is None:
                fail(f"{label}: the database has no such path, {modelled[key]:.2f} ps in the model")
            elif modelled[key] is None:
                reason = exception(UNMODELLED, port, f"{kind} {edge}")
                if reason:
                    excepted += 1
                    print(f"views_check: {label}: {own[key]:.2f} ps in the database, no arc in the model, as {reason}")
                else:
                    fail(f"{label}: no arc in the model, {own[key]:.2f} ps in the database")
            else:
                compared += 1
                passed += compare(label, modelled[key], own[key])
    print(f"views_check: {corner}: {compared} arcs compared, {compared - passed} beyond the tolerance, "
          f"{excepted} exceptions")


def check_arcs(corner, model, minimum, database, wrapper, ports, work):
    measured = os.path.join(work, f"model_{corner}.tsv")
    log = os.path.join(work, f"model_{corner}.log")
    env = dict(os.environ, VIEWS_MODEL=model, VIEWS_MIN_MODEL=minimum, VIEWS_ARCS=measured, VIEWS_WRAPPER=wrapper,
               VIEWS_PORTS=ports)
    script = os.path.join(os.path.dirname(__file__), "model_arcs.tcl")
    if os.path.exists(measured):
        os.remove(measured)
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", script],
                                stdout=out, stderr=subprocess.STDOUT, env=env, timeout=600).returncode
    if status != 0 or not os.path.exists(measured):
        fail(f"{corner}: the model session failed (see {log})")
        return
    own, modelled = read_arcs(database), read_arcs(measured)
    if own.keys() != modelled.keys() or not own:
        fail(f"{corner}: the model session measured other arcs than the database session")
        return
    judge(corner, own, modelled)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "MIN_MODEL", "ARCS"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit")
    args = parser.parse_args()

    check_lef(args.lef, args.floorplan, args.tech)
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "views_top.v")
    write_wrapper(args.lef, wrapper)
    edit = json.load(open(args.edit)) if args.edit else None
    for corner, model, minimum, database in args.corner:
        if edit and edit["corner"] == corner:
            if edit.get("model", "max") == "min":
                copy = os.path.join(args.work, os.path.basename(minimum))
                edit_model(minimum, edit, copy)
                minimum = copy
            else:
                copy = os.path.join(args.work, os.path.basename(model))
                edit_model(model, edit, copy)
                model = copy
        check_arcs(corner, model, minimum, database, wrapper, args.ports, args.work)

    print(f"views_check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
