#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIMIT_UM = 12.0
PARTITIONS = ("lpm_lane", "lpm_engine")

try:
    import odb
except ImportError:
    if __name__ == "__main__":
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                                 *sys.argv[1:]])
        sys.exit(result.returncode)
    raise


def gap_box(a, b):
    # The space between two outlines that face each other across a channel, or None when they share no span.
    if a.yMin() < b.yMax() and b.yMin() < a.yMax():
        x0, x1 = sorted((a.xMax(), b.xMin()) if a.xMax() <= b.xMin() else (b.xMax(), a.xMin()))
        return (x0, max(a.yMin(), b.yMin()), x1, min(a.yMax(), b.yMax())), "east-west"
    if a.xMin() < b.xMax() and b.xMin() < a.xMax():
        y0, y1 = sorted((a.yMax(), b.yMin()) if a.yMax() <= b.yMin() else (b.yMax(), a.yMin()))
        return (max(a.xMin(), b.xMin()), y0, min(a.xMax(), b.xMax()), y1), "north-south"
    return None, None


def overlap(box, other):
    x0, y0, x1, y1 = box
    dx = min(x1, other[2]) - max(x0, other[0])
    dy = min(y1, other[3]) - max(y0, other[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def outline(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's placed or final database (.odb, or .def)")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest plain channel in um")
    parser.add_argument("--name", default="channels")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"MISS  {args.database}: no such database")
        print(f"CHECK FAIL {args.name}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if args.database.endswith(".odb"):
        odb.read_db(db, args.database)
    else:
        odb.read_lef(db, str(KIT / "lef" / "asap7_tech_1x_201209.lef"))
        odb.read_def(db.getTech(), args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    misses = passes = 0

    def result(ok, text):
        nonlocal misses, passes
        misses += not ok
        passes += ok
        print(f"{'ok   ' if ok else 'MISS '} {text}")

    # PLAIN CHANNELS
    # The floorplan marks every plain channel with a soft blockage, which keeps the top's logic out of it.
    channels = [outline(b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    result(len(channels) > 0, f"{len(channels)} plain channels marked in {args.database}")
    for x0, y0, x1, y1 in channels:
        width = min(x1 - x0, y1 - y0) / dbu
        result(width <= args.limit, f"channel from ({x0 / dbu:.2f}, {y0 / dbu:.2f}) to ({x1 / dbu:.2f}, "
               f"{y1 / dbu:.2f}) um is {width:.2f} um wide, at most {args.limit:g}")

    # PARTITION GAPS
    # Partitions that face each other with nothing between them are separated by a plain channel.
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS),
                        key=lambda inst: inst.getName())
    result(len(partitions) == 5, f"{len(partitions)} partitions placed, 5 planned")
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            box, direction = gap_box(first.getBBox(), second.getBBox())
            if box is None:
                continue
            x0, y0, x1, y1 = box
            others = [outline(p.getBBox()) for p in partitions if p is not first and p is not second]
            if any(overlap(box, other) for other in others):
                continue
            width = (x1 - x0 if direction == "east-west" else y1 - y0) / dbu
            # A gap that the channel blockages do not cover holds part of the top's own region.
            covered = sum(overlap(box, channel) for channel in channels)
            if width > 0 and covered < 0.999 * (x1 - x0) * (y1 - y0):
                print(f"note  {first.getName()} to {second.getName()} ({direction}): {width:.2f} um, "
                      f"holds top logic, no plain channel")
                continue
            result(width <= args.limit, f"{first.getName()} to {second.getName()} ({direction}): "
                   f"{width:.2f} um, at most {args.limit:g}")

    print(f"{args.name}: {misses} of {misses + passes} channel checks missed")
    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
