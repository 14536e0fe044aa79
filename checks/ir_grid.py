#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from flat_timing import flow_libs
from levels import drops, figure, load

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RAILS = ("VDD", "VSS")
TOP_DROP_PCT = 2.0
TOTAL_DROP_PCT = 3.0
SUPPLY_V = 0.7                            # typical corner, at which the workload's power is read
SINK_PITCH_UM = 2.16                      # the partitions' M5 strap pitch
UNRATED_LAYERS = ("M8", "M9")             # no resistance in the kit's LEF
TIME_LIMIT = 3600


def rule_resistance(layer):
    # The first RESOVER row of a metal in the extraction rules holds its resistance per um at minimum width.
    try:
        text = (PLATFORM_DIR / "rcx_patterns.rules").read_text()
    except OSError:
        return None
    match = re.search(rf"^Metal {layer[1:]} RESOVER 0\nDIST count \d+ width [0-9.]+\n\S+ \S+ \S+ ([0-9.eE+-]+)$",
                      text, re.MULTILINE)
    return float(match.group(1)) if match and float(match.group(1)) > 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=str(ROOT / "build/lpm_top/final.odb"))
    parser.add_argument("--spef", default=str(ROOT / "build/lpm_top/final.spef"))
    parser.add_argument("--sources", default=str(ROOT / "signoff/lpm_top.sources.toml"))
    parser.add_argument("--activity", default=str(ROOT / "build/signoff/lpm_top/activity/activity.tcl"),
                        help="the pin activity that the top's sign-off run read its power with")
    parser.add_argument("--lane", default=str(ROOT / "build/signoff/lpm_lane/report.json"))
    parser.add_argument("--engine", default=str(ROOT / "build/signoff/lpm_engine/report.json"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--name", default="ir-grid")
    args = parser.parse_args()

    work = ROOT / "build" / "checks" / args.name
    work.mkdir(parents=True, exist_ok=True)
    misses = 0

    def miss(text):
        nonlocal misses
        misses += 1
        print(f"MISS  {text}")

    def result(ok, text):
        nonlocal misses
        misses += not ok
        print(f"{'ok   ' if ok else 'MISS '} {text}")

    def finish():
        print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
        sys.exit(1 if misses else 0)

    # INPUTS
    for path in (args.database, args.spef, args.activity):
        if not Path(path).is_file():
            miss(f"{path} not found")

    partitions = {}
    for level, path in (("lpm_lane", args.lane), ("lpm_engine", args.engine)):
        report, error = load(path)
        if error:
            miss(f"{level}: {error}")
            continue
        if report.get("top") != level:
            miss(f"{level}: {path} is the report of {report.get('top')}")
            continue
        power = figure(report, "power_mw")
        own = drops(report)
        if not isinstance(power, (int, float)) or power <= 0:
            miss(f"{level}: no power_mw figure in {path}")
            continue
        for rail in RAILS:
            if rail not in own:
                miss(f"{level}: no drop/{rail} item with a figure in {path}")
        partitions[level] = {"power_w": power / 1000.0, "drops": own}

    try:
        with open(args.sources, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        miss(f"{args.sources} unreadable: {error}")
        sources = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points or not all(isinstance(p, list) and len(p) == 3 for p in points):
            miss(f"{args.sources}: no power.sources.{rail} list of [layer, x, y]")
            continue
        (work / f"{rail}.points").write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in points))

    resistance = {layer: rule_resistance(layer) for layer in UNRATED_LAYERS}
    for layer, value in resistance.items():
        if value is None:
            miss(f"no resistance for {layer} in {PLATFORM_DIR / 'rcx_patterns.rules'}")

    # Only the kit's views, since the partitions' power comes from their own runs.
    try:
        libs = flow_libs("TYPICAL_LIBS")
    except (OSError, subprocess.CalledProcessError) as error:
        miss(f"the flow's typical Liberty list: {error}")
    if misses:
        finish()

    # POWER GRID ANALYSIS
    env = dict(os.environ, LIBS=" ".join(libs), DATABASE=args.database, SPEF=args.spef,
               SDC=str(ROOT / "flow/sdc/lpm_top.func.sdc"), ACTIVITY=args.activity, OUT=str(work),
               SUPPLY=str(SUPPLY_V), SINK_PITCH=str(SINK_PITCH_UM),
               LAYER_RESISTANCE=" ".join(f"{layer} {value}" for layer, value in resistance.items()),
               PARTITION_POWER=" ".join(f"{level} {values['power_w']}" for level, values in partitions.items()))
    for rail in RAILS:
        (work / f"{rail}.voltage.csv").unlink(missing_ok=True)
    log = work / "ir_grid.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(ROOT / "checks/ir_grid/ir_grid.tcl")],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = error
    print(f"note  openroad ran {time.monotonic() - start:.0f} s, log {log}")
    text = log.read_text()
    if status != 0 or "IR GRID DONE" not in text:
        miss(f"openroad ended with status {status}, see {log}")
    for line in re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.MULTILINE):
        miss(f"openroad: {line}")
    for line in re.findall(r"^OFF GRID (.*)$", text, re.MULTILINE):
        miss(f"feed point {line} is on no strap of the net's top layer")
    sinks = {}
    for instance, level, rail, count in re.findall(r"^SINKS (\S+) (\S+) (\S+) (\d+)$", text, re.MULTILINE):
        sinks.setdefault(rail, {})[instance] = (level, int(count))

    # The partitions and the sinks have no Liberty, so the timer's total is the top's own cells.
    cell_power = re.search(r"^Total(?:\s+[0-9.eE+-]+){3}\s+([0-9.eE+-]+)\s+[0-9.]+%$", text, re.MULTILINE)
    if not cell_power:
        miss(f"no total power of the top's cells in {log}")
    for level in partitions:
        for rail in RAILS:
            if not any(found == level and count for found, count in sinks.get(rail, {}).values()):
                miss(f"{level}/{rail}: no instance with supply pins to draw its power over")
    if misses:
        finish()

    # RESULTS
    print(f"note  power: the top's cells {float(cell_power.group(1)) * 1000:.2f} mW from the timer, "
          + ", ".join(f"{level} {values['power_w'] * 1000:.2f} mW" for level, values in partitions.items())
          + " from their reports")
    for rail in RAILS:
        path = work / f"{rail}.voltage.csv"
        if not path.is_file():
            miss(f"{rail}: no voltage file {path}")
            continue
        rail_v = SUPPLY_V if rail == "VDD" else 0.0
        worst_cell = None
        at_pins = {}
        with open(path) as handle:
            for number, row in enumerate(csv.DictReader(handle), 2):
                try:
                    drop = abs(float(row["Voltage"]) - rail_v)
                    place = (row["Instance"], float(row["X location"]), float(row["Y location"]), drop)
                except (KeyError, TypeError, ValueError):
                    miss(f"{rail}: line {number} of {path} unread")
                    continue
                match = re.match(rf"^ir_sink_(\S+)_{rail}_\d+$", place[0])
                if match:
                    if match.group(1) not in at_pins or drop > at_pins[match.group(1)][3]:
                        at_pins[match.group(1)] = place
                elif worst_cell is None or drop > worst_cell[3]:
                    worst_cell = place
        if worst_cell is None:
            miss(f"{rail}: {path} holds no top cell")
            continue

        # The top's drop counts at its own cells and at the partitions' supply pins.
        worst = max([worst_cell, *at_pins.values()], key=lambda place: place[3])
        result(percent(worst) <= TOP_DROP_PCT, f"top/{rail}: {percent(worst):.2f}% ({worst[3] * 1000:.1f} mV) "
               f"at {where(worst)}, at most {TOP_DROP_PCT:g}%")
        print(f"note  top/{rail}: the top's own cells at most {percent(worst_cell):.2f}% at {where(worst_cell)}")

        # A partition's own drop adds to the top's drop at the partition's supply pins.
        for instance, (level, count) in sorted(sinks[rail].items()):
            if instance not in at_pins:
                miss(f"{instance}/{rail}: no voltage at its supply pins in {path}")
                continue
            top = percent(at_pins[instance])
            own = partitions[level]["drops"][rail]
            result(top + own <= TOTAL_DROP_PCT, f"{instance}/{rail}: {top + own:.2f}% = top {top:.2f}% at "
                   f"{where(at_pins[instance])} + {level} {own:.2f}%, at most {TOTAL_DROP_PCT:g}%")
    finish()


def percent(place):
    return place[3] / SUPPLY_V * 100.0


def where(place):
    return f"{place[0]} ({place[1]:.2f}, {place[2]:.2f})"


if __name__ == "__main__":
    main()
