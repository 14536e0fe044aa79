#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PCT = 35.0
PARTITIONS = ("lpm_lane", "lpm_engine")
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

try:
    import odb
except ImportError:
    if __name__ == "__main__":
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                                 *sys.argv[1:]])
        sys.exit(result.returncode)
    raise


def load(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        odb.read_lef(db, str(KIT / "lef" / "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            odb.read_lef(db, str(KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        odb.read_def(db.getTech(), str(path))
    return db.getChip().getBlock() if db.getChip() else None


def count(block):
    cells = slvt = 0
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in PARTITIONS:
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
            continue
        if master.isBlock():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or PHYSICAL.match(master.getName()):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return cells, slvt, blocks


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="placed or final database (.odb, or .def) of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--name", default="slvt")
    args = parser.parse_args()

    misses = 0
    levels = {}
    for path in map(Path, args.databases):
        if not path.is_file():
            print(f"MISS  {path}: no such database")
            misses += 1
            continue
        block = load(path)
        if block is None:
            print(f"MISS  {path}: holds no block")
            misses += 1
            continue
        cells, slvt, blocks = count(block)
        levels[block.getName()] = (cells, slvt, blocks)
        ok = cells > 0 and share(slvt, cells) <= args.limit
        misses += not ok
        print(f"{'ok   ' if ok else 'MISS '} {block.getName()} ({path}): {slvt} of {cells} cells SLVT, "
              f"{share(slvt, cells):.1f}% against {args.limit:g}%")

    # The whole design counts each partition once per placement in the top.
    for name, (cells, slvt, blocks) in list(levels.items()):
        if not blocks:
            continue
        total_cells, total_slvt = cells, slvt
        for partition, copies in sorted(blocks.items()):
            if partition not in levels:
                print(f"MISS  {name}: no database of {partition} given for the flat count")
                misses += 1
                continue
            total_cells += copies * levels[partition][0]
            total_slvt += copies * levels[partition][1]
        ok = share(total_slvt, total_cells) <= args.limit
        misses += not ok
        print(f"{'ok   ' if ok else 'MISS '} {name} with its partitions: {total_slvt} of {total_cells} cells SLVT, "
              f"{share(total_slvt, total_cells):.1f}% against {args.limit:g}%")

    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
