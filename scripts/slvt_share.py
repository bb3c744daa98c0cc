import argparse
import sys

LIMIT = 0.32
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")


def masters_from_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]


def masters_from_list(path):
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database, read under openroad -python")
    source.add_argument("--cells", help="list of instance masters, one a line")
    args = parser.parse_args()

    masters = masters_from_database(args.odb) if args.odb else masters_from_list(args.cells)
    cells = [name for name in masters if not name.startswith(LEFT_OUT)]
    unknown = sorted({name for name in cells if not name.endswith(("_L", "_R", "_SL"))})
    if not cells or unknown:
        print(f"slvt_share: FAIL {len(cells)} standard cells, masters of no known threshold: {' '.join(unknown[:5])}")
        sys.exit(1)

    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt_share: {slvt} of {len(cells)} standard cells are SLVT, {share:.1%}, at most {LIMIT:.0%}: {verdict}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
