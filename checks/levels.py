#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Static drop per rail, partition and top together, in percent of the supply
TOTAL_DROP_PCT = 3.0

# Partition clock trees at the slow corner: insertion delay and the spread of arrivals at the registers (ps)
TREES = {
    "lpm_lane": {"insertion": 240.0, "tolerance": 25.0, "spread": 60.0},
    "lpm_engine": {"insertion": 340.0, "tolerance": 25.0, "spread": 60.0},
}


def load(report):
    path = Path(report)
    if not path.is_file():
        return None, f"{path} not found"
    try:
        return json.loads(path.read_text()), None
    except json.JSONDecodeError as error:
        return None, f"{path} unreadable: {error}"


def drops(report):
    # The ir check's items read 'drop/NET' with the drop in percent first in their text.
    result = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        match = re.match(r"^\s*([0-9.]+) %", item.get("text", ""))
        if name.startswith("drop/") and match:
            result[name.split("/", 1)[1]] = float(match.group(1))
    return result


def figure(report, name):
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return check["figures"][name]["value"]
    return None


def view_insertion(path):
    # One line such as 'insertion_ps 206.4 min_ps 181.2 max_ps 243.1 registers 3181'
    path = Path(path)
    if not path.is_file():
        return None
    match = re.match(r"^insertion_ps ([0-9.]+) ", path.read_text())
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default=str(ROOT / "build/signoff/lpm_lane/report.json"))
    parser.add_argument("--engine", default=str(ROOT / "build/signoff/lpm_engine/report.json"))
    parser.add_argument("--top", default=str(ROOT / "build/signoff/lpm_top/report.json"))
    parser.add_argument("--lane-insertion", default=str(ROOT / "build/lpm_lane/abstract/lpm_lane_insertion_slow.txt"))
    parser.add_argument("--engine-insertion",
                        default=str(ROOT / "build/lpm_engine/abstract/lpm_engine_insertion_slow.txt"))
    parser.add_argument("--name", default="levels")
    args = parser.parse_args()

    reports = {}
    misses = 0
    for level, path in (("lpm_lane", args.lane), ("lpm_engine", args.engine), ("lpm_top", args.top)):
        report, error = load(path)
        if error:
            print(f"MISS  {level}: {error}")
            misses += 1
        else:
            reports[level] = report

    # IR DROP
    # A partition's drop adds to the top's at the partition's supply pins, so the worst partition and the top
    # together must stay within the total.
    if len(reports) == 3:
        per_level = {level: drops(report) for level, report in reports.items()}
        rails = sorted(set().union(*per_level.values()))
        if not rails:
            print("MISS  ir: no drop/NET item in any report")
            misses += 1
        for rail in rails:
            missing = [level for level, values in per_level.items() if rail not in values]
            if missing:
                print(f"MISS  ir/{rail}: no drop reported by {', '.join(missing)}")
                misses += 1
                continue
            partition = max(per_level["lpm_lane"][rail], per_level["lpm_engine"][rail])
            total = partition + per_level["lpm_top"][rail]
            verdict = "ok   " if total <= TOTAL_DROP_PCT else "MISS "
            misses += total > TOTAL_DROP_PCT
            print(f"{verdict} ir/{rail}: {total:.2f}% = partition {partition:.2f}% + top "
                  f"{per_level['lpm_top'][rail]:.2f}% (at most {TOTAL_DROP_PCT}%)")

    # CLOCK TREES
    # The insertion is the one that the top's tap sees, written by the timing view's session with the clock pin
    # driven directly. The sign-off report's arrival includes the SDC's driving cell, about 50 ps more.
    insertion_files = {"lpm_lane": args.lane_insertion, "lpm_engine": args.engine_insertion}
    for level, target in TREES.items():
        if level not in reports:
            continue
        insertion = view_insertion(insertion_files[level])
        spread = figure(reports[level], "clock_skew_ns")
        if insertion is None or spread is None:
            print(f"MISS  clock/{level}: no insertion in {insertion_files[level]} or no clock_skew_ns reported")
            misses += 1
            continue
        spread *= 1000.0
        off = abs(insertion - target["insertion"]) > target["tolerance"]
        print(f"{'MISS ' if off else 'ok   '} clock/{level}/insertion: {insertion:.1f} ps "
              f"(stated {target['insertion']:.0f} +/- {target['tolerance']:.0f} ps)")
        wide = spread > target["spread"]
        print(f"{'MISS ' if wide else 'ok   '} clock/{level}/spread: {spread:.1f} ps (at most {target['spread']:.0f} ps)")
        misses += off + wide

    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
