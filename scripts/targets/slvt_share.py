# ==========================================================================
# slvt_share.py -- SLVT share of cells by level and block
# ==========================================================================

import argparse
import os
import sys

import odb

LIMIT_PCT = 35.0
PARTITION = "rrs_chan"
COPIES = 8


def count_cells(path):
    """Logic and clock cells of one level and how many of them are SLVT.

    Fill, decap and tap cells are physical only and are left out, so that
    they do not dilute the share. Macros and partitions are not cells of
    the level.
    """
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    total = 0
    slvt = 0
    partitions = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name == PARTITION:
            partitions += 1
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        if name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        total += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    return total, slvt, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chan-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    for path in (args.chan_odb, args.top_odb):
        if not os.path.isfile(path):
            print(f"slvt_share_pct missing database {path}")
            sys.stdout.flush()
            os._exit(2)

    chan_total, chan_slvt, _ = count_cells(args.chan_odb)
    top_total, top_slvt, copies = count_cells(args.top_odb)
    if copies != COPIES:
        print(f"slvt_share_pct found {copies} partitions in the top, {COPIES} expected")
        sys.stdout.flush()
        os._exit(1)

    shares = {
        "partition": (chan_slvt, chan_total),
        "top": (top_slvt, top_total),
        "block": (COPIES * chan_slvt + top_slvt, COPIES * chan_total + top_total),
    }
    failed = False
    for level, (slvt, total) in shares.items():
        share = 100.0 * slvt / total if total else 0.0
        print(f"note: {level} {slvt} of {total} cells SLVT")
        if level != "block":
            print(f"slvt_share_pct_{level} {share:.1f} limit {args.limit:g}")
        failed |= share > args.limit or total == 0
    slvt, total = shares["block"]
    print(f"slvt_share_pct_block {100.0 * slvt / total:.1f} limit {args.limit:g}")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
