# ==========================================================================
# utilization.py -- partition utilization against the plan
# ==========================================================================

import argparse
import os
import sys

import odb

# The specification plans 54% (standard cells, taps and SRAMs over the
# core). The outline is sized to it from the synthesized area, and the
# clock tree, timing repair and hold buffers add cells into a fixed
# outline afterwards, so the figure can only grow. Three points either
# side is the tolerance that the placed floorplan check applies as well.
# A figure below it means wasted area, one above it less room for repair
# and routing than the floorplan was derived with.
PLANNED_PCT = 54.0
TOLERANCE_PCT = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--planned", type=float, default=PLANNED_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"partition_utilization_pct missing database {args.odb}")
        sys.stdout.flush()
        os._exit(2)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2

    # Fill and decap cells are spacers and do not count
    areas = {"cells": 0.0, "taps": 0.0, "srams": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            areas["srams"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        else:
            areas["cells"] += area

    used = sum(areas.values())
    utilization = 100.0 * used / core_area
    for name, area in areas.items():
        print(f"note: {name} {area:.1f} um2")
    print(f"note: core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {core_area:.1f} um2")
    print(f"partition_utilization_pct {utilization:.1f} planned {args.planned:.0f} "
          f"tolerance {args.tolerance:.0f}")
    sys.stdout.flush()
    os._exit(0 if abs(utilization - args.planned) <= args.tolerance else 1)


main()
