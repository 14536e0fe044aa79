#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FOLDERS = (("lpm_lane", "lpm_lane"), ("lpm_engine", "lpm_engine"), ("lpm_lane_eco", "lpm_lane"))
CORNERS = ("slow", "typical", "fast")

# A pin whose four constraints must be in every view of its partition
NAMED_PINS = {"lpm_lane": "lk_req_key[12]", "lpm_engine": "miss_valid"}

# Room for rounding only, because the smallest fold is about 9 ps, at the fast corner.
TOLERANCE_PS = 0.5
RECORD = re.compile(r'^\s*comment\s*:\s*"setup and hold constraints include the early and late derates of \S+\.sdc"\s*;')

VIEW_NAME = re.compile(r"^(?P<design>\w+)_(?P<corner>slow|typical|fast)\.lib$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING = re.compile(r"^\s*timing\(\)")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(")
VALUES = re.compile(r'^\s*values\((.*)')
NUMBER = re.compile(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")


class ViewError(Exception):
    pass


# VIEW
# {(pin, arc, transition): value in ps} for every setup and hold table, and whether the fold is recorded
def read_view(path):
    tables = {}
    recorded = False
    pin = arc = transition = None
    lines = path.read_text().splitlines()
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        raise ViewError("time unit is not 1ps")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if RECORD.match(line):
            recorded = True
        elif match := PIN.match(line):
            pin, arc, transition = match.group(1), None, None
        elif TIMING.match(line):
            arc = transition = None
        elif match := TIMING_TYPE.match(line):
            arc = match.group(1)
        elif match := CONSTRAINT.match(line):
            transition = match.group(1)
        elif (match := VALUES.match(line)) and transition:
            text = match.group(1)
            while ");" not in text and index < len(lines):
                text += lines[index]
                index += 1
            numbers = NUMBER.findall(text)
            if len(numbers) != 1:
                raise ViewError(f"{pin} {arc} {transition}: table of {len(numbers)} values, only scalars are read")
            tables[pin, arc, transition] = float(numbers[0])
            transition = None
    return tables, recorded


# FIGURES
# {(pin, arc, transition): (nominal, derated, added)} as the timing view session measured them
def read_figures(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "arc", "transition", "nominal_ps", "derated_ps", "added_ps"]:
        raise ViewError(f"{path.name} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            raise ViewError(f"{path.name} line {number}: {len(fields)} fields")
        try:
            figures[tuple(fields[:3])] = tuple(float(field) for field in fields[3:])
        except ValueError:
            raise ViewError(f"{path.name} line {number}: not a number")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="*", help="timing views, each beside its DESIGN_derates_CORNER.txt")
    parser.add_argument("--name", default="timing-views")
    args = parser.parse_args()
    views = [Path(view) for view in args.views] or [
        ROOT / "build" / folder / "abstract" / f"{design}_{corner}.lib"
        for folder, design in FOLDERS for corner in CORNERS]

    misses = 0

    def miss(text):
        nonlocal misses
        misses += 1
        print(f"MISS  {text}")

    for view in views:
        match = VIEW_NAME.match(view.name)
        if not match:
            miss(f"{view}: not named DESIGN_CORNER.lib")
            continue
        folder = view.parent.parent.name if view.parent.name == "abstract" else match["design"]
        label = view.stem if folder == match["design"] else f"{folder}/{view.stem}"
        figures_path = view.with_name(f"{match['design']}_derates_{match['corner']}.txt")
        missing = [path for path in (view, figures_path) if not path.is_file()]
        if missing:
            miss(f"{label}: no {' and no '.join(str(path) for path in missing)}")
            continue
        try:
            tables, recorded = read_view(view)
            figures = read_figures(figures_path)
        except (OSError, UnicodeDecodeError, ViewError) as error:
            miss(f"{label}: {error}")
            continue

        if not recorded:
            miss(f"{label}: the view does not record the derate fold")
        if not tables:
            miss(f"{label}: no setup or hold table")
        for key in sorted(set(tables) - set(figures)):
            miss(f"{label} {' '.join(key)}: no derated figure")
        for key in sorted(set(figures) - set(tables)):
            miss(f"{label} {' '.join(key)}: a derated figure with no table in the view")
        named = NAMED_PINS.get(match["design"])
        if named and not any(key[0] == named for key in tables):
            miss(f"{label}: no constraint at {named}")

        # Each constraint must equal its derated figure, and a fold never lowers a requirement.
        worst = 0.0
        shown = 0
        for key in sorted(set(tables) & set(figures)):
            nominal, derated, added = figures[key]
            off = tables[key] - derated
            worst = max(worst, abs(off))
            if abs(off) > TOLERANCE_PS or added < 0 or abs(derated - nominal - added) > 0.02:
                miss(f"{label} {' '.join(key)}: {tables[key]:.2f} ps in the view, derated figure {derated:.2f} ps "
                     f"(nominal {nominal:.2f} ps, fold {added:+.2f} ps)")
            elif key[0] == named and shown < 4:
                shown += 1
                print(f"ok    {label} {' '.join(key)}: {tables[key]:.2f} ps, nominal {nominal:.2f} ps, "
                      f"fold {added:+.2f} ps")
        print(f"{label}: {len(tables)} constraint tables against {len(figures)} figures, "
              f"worst {worst:.2f} ps from the derated figure")

    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
