import argparse
import json
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan as plan_rules  # noqa: E402

START_TOLERANCE = 0.015

# Detailed routing of this block is not expected to be clean above this density.
FINAL_LIMIT = 0.75

PHYSICAL_ONLY = ("CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def core_area(block, edit):
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    if edit:
        width, height = json.load(open(edit)).get("core_um", (width, height))
    return width, height


def macro_area(block):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def placed_cell_area(block):
    """Placed standard cells with taps, without fill."""
    area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY or master.getName().startswith("FILLER"):
            continue
        if not inst.isPlaced():
            unplaced += 1
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area, unplaced


def start(args):
    block = read_block(args.floorplan)
    width, height = core_area(block, args.edit)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    units = plan_rules.read_synth_areas(args.stat, "lucerne_gme", os.path.join(platform, "lib", "NLDM"))
    cells = sum(unit["area"] for unit in units.values())
    macros = macro_area(block)
    if cells <= 0 or macros <= 0:
        print(f"utilization: start: no cell or macro area read ({cells:.1f}, {macros:.1f} um2)")
        return False
    value = (cells + macros) / (width * height)
    low, high = plan_rules.UTILIZATION - START_TOLERANCE, plan_rules.UTILIZATION + START_TOLERANCE
    passed = low <= value <= high
    print(f"utilization: start {value:.2%} ({cells:.1f} um2 synthesized cells + {macros:.1f} um2 macros "
          f"over a {width:.2f} x {height:.2f} um core), target {low:.1%} to {high:.1%}: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def final(args):
    block = read_block(args.final)
    width, height = core_area(block, args.edit)
    cells, unplaced = placed_cell_area(block)
    macros = macro_area(block)
    if unplaced:
        print(f"utilization: final: {unplaced} cells are not placed")
        return False
    value = (cells + macros) / (width * height)
    passed = value <= FINAL_LIMIT
    print(f"utilization: final {value:.2%} ({cells:.1f} um2 placed cells with taps + {macros:.1f} um2 macros "
          f"over a {width:.2f} x {height:.2f} um core), at most {FINAL_LIMIT:.0%}: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    parser.add_argument("--stat", help="synthesis area report")
    parser.add_argument("--final", help="final database")
    parser.add_argument("--edit", help="core size that replaces the database's, for a bad-input case")
    args = parser.parse_args()

    results = []
    if args.floorplan:
        results.append(start(args))
    if args.final:
        results.append(final(args))
    if not results:
        print("utilization: no database given")
    if not results or not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
