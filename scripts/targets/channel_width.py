# ==========================================================================
# channel_width.py -- channels between placed partitions
# ==========================================================================

import argparse
import os
import sys

import odb

LIMIT_UM = 12.0
PARTITION = "rrs_chan"
COPIES = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"partition_channel_um missing database {args.odb}")
        sys.stdout.flush()
        os._exit(2)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if len(partitions) != COPIES:
        print(f"partition_channel_um found {len(partitions)} partitions, {COPIES} expected")
        sys.stdout.flush()
        os._exit(1)

    # A channel is the gap between two partitions that face each other
    # across x with overlapping y spans. The spine between the rows is no
    # channel, since its height is set by the crossbar cut.
    channels = []
    for inst in partitions:
        box = inst.getBBox()
        facing = [other for other in partitions
                  if other is not inst
                  and other.getBBox().xMin() >= box.xMax()
                  and other.getBBox().yMin() < box.yMax()
                  and other.getBBox().yMax() > box.yMin()]
        if not facing:
            continue
        neighbour = min(facing, key=lambda other: other.getBBox().xMin())
        gap = (neighbour.getBBox().xMin() - box.xMax()) / dbu
        channels.append((gap, inst.getName(), neighbour.getName()))

    for gap, west, east in sorted(channels, key=lambda c: c[1]):
        print(f"note: {west} to {east} {gap:.3f} um")

    # Two rows of four give six channels
    expected = COPIES - 2
    if len(channels) != expected:
        print(f"partition_channel_um found {len(channels)} channels, {expected} expected")
        sys.stdout.flush()
        os._exit(1)

    widest = max(gap for gap, _, _ in channels)
    print(f"partition_channel_um {widest:.2f} limit {args.limit:g}")
    sys.stdout.flush()
    os._exit(0 if widest <= args.limit else 1)


main()
