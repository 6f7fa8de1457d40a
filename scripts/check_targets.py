"""Vt mix and utilization of one level's database, run by openroad -python -exit."""

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_LIMIT = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
TAP = re.compile(r"^TAPCELL")


class Rows(check_floorplan.Report):
    def __init__(self):
        super().__init__()
        self.rows = []
        self.notes = []

    def item(self, name, ok, text):
        self.rows.append((name, ok, text))
        if not ok:
            self.failed += 1


def vt_mix(block, rows):
    """SLVT share of the standard cells: taps counted, fill and decap left out as in utilization."""
    counts = collections.Counter()
    taps = collections.Counter()
    odd = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or check_floorplan.NOT_PLACED_CELLS.match(name):
            continue
        match = FLAVOR.search(name)
        if not match:
            odd.append(name)
            continue
        counts[match[1]] += 1
        if TAP.match(name):
            taps[match[1]] += 1
    total = sum(counts.values())
    if odd or not total:
        rows.item("vt/cells", False, f"{len(odd)} cells of no ASAP7 flavor, e.g. {sorted(set(odd))[:3]}" if odd else "no standard cells")
        return
    share = 100.0 * counts["SL"] / total
    without_taps = 100.0 * (counts["SL"] - taps["SL"]) / (total - sum(taps.values()))
    mix = ", ".join(f"{FLAVOR_NAMES[key]} {counts[key]}" for key in ("L", "R", "SL"))
    rows.item("vt/slvt", share <= SLVT_LIMIT,
              f"{share:.1f}% of {total} cells ({mix}; {sum(taps.values())} taps counted, fill and decap not; "
              f"{without_taps:.1f}% without taps), limit {SLVT_LIMIT:g}%")


def clock_slew(sdc, rows):
    """A clock-path slew limit in the SDC asks for a measurement at every pin of the tree, which this script lacks."""
    if not os.path.isfile(sdc):
        rows.item("clock/slew", False, f"no SDC {sdc}")
        return
    with open(sdc) as source:
        limits = [line.strip() for line in source if "set_max_transition" in line and "-clock_path" in line]
    if limits:
        rows.item("clock/slew", False, f"the SDC limits clock slew ({limits[0]}), which must be measured at every clock pin")
    else:
        rows.notes.append(("clock/slew", f"{os.path.relpath(sdc)} sets no clock-path max transition"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(check_floorplan.LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", help="the level's SDC; default constraints/LEVEL.sdc")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sdc = arguments.sdc or os.path.join(root, "constraints", f"{arguments.level}.sdc")

    if not os.path.isfile(arguments.odb):
        print(f"FAIL targets {arguments.level}: no database {arguments.odb}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL targets {arguments.level}: {arguments.odb} holds no design")
        sys.exit(1)
    block = chip.getBlock()

    rows = Rows()
    vt_mix(block, rows)
    check_floorplan.check_utilization(block, arguments.level, rows)
    clock_slew(sdc, rows)

    print(f"{arguments.level} targets on {arguments.odb}")
    for name, ok, text in rows.rows:
        print(f"  {'pass' if ok else 'FAIL'}  {name:<12} {text}")
    for name, text in rows.notes:
        print(f"  n/a   {name:<12} {text}")
    print(f"targets {arguments.level}: {'FAIL' if rows.failed else 'PASS'} ({rows.failed} failed)")
    sys.exit(1 if rows.failed else 0)


if __name__ == "__main__":
    main()
