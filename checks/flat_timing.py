#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PARTITIONS = {"u_lane0": "lpm_lane", "u_lane1": "lpm_lane", "u_lane2": "lpm_lane", "u_lane3": "lpm_lane",
              "u_engine": "lpm_engine"}
LEVELS = ("lpm_lane", "lpm_engine", "lpm_top")
ITEMS = ("parasitics", "constrained", "setup", "hold")
TIME_LIMIT = 3600
# The sign-off run names its parasitics by corner
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
# Build and sign-off folders of each level, before and after the parity ECO
FROZEN = {level: level for level in LEVELS}
AFTER_ECO = {"lpm_lane": "lpm_lane_eco", "lpm_engine": "lpm_engine", "lpm_top": "lpm_top_eco"}


def flow_libs(variable):
    # The flow's own lists, less the partitions' timing views, since every partition is read as its netlist.
    command = ["make", "-s", "--no-print-directory", "-f", "flow/level.mk", "LEVEL=lpm_top",
               "--eval", f"show-libs: ; @echo $({variable})", "show-libs"]
    words = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    return [w for w in words if not w.startswith(str(ROOT / "build"))]


def export_placed(work, libs):
    def export(level):
        env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), LIBS=" ".join(libs),
                   DATABASE=str(ROOT / "build" / level / "placed.odb"),
                   SPEF=str(work / f"{level}.spef"), NETLIST=str(work / f"{level}.v"))
        if not Path(env["DATABASE"]).is_file():
            return f"{env['DATABASE']} not found"
        with open(work / f"{level}.export.log", "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                     str(ROOT / "checks" / "flat_timing" / "export_placed.tcl")],
                                    env=env, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        if result.returncode != 0:
            return f"export of {level} failed, see {work / (level + '.export.log')}"
        return None

    with ThreadPoolExecutor(max_workers=3) as pool:
        errors = [e for e in pool.map(export, LEVELS) if e]
    netlists = {level: work / f"{level}.v" for level in LEVELS}
    spefs = {(level, corner): work / f"{level}.spef" for level in LEVELS for corner in ("slow", "fast")}
    return errors, netlists, spefs


def final_views(folders):
    errors = []
    netlists = {}
    spefs = {}
    for level in LEVELS:
        folder = folders[level]
        candidates = [ROOT / "build" / "signoff" / folder / "layout" / "final.v", ROOT / "build" / folder / "final.v"]
        found = [c for c in candidates if c.is_file()]
        if found:
            netlists[level] = found[0]
        else:
            errors.append(f"no final netlist of {level} ({', '.join(map(str, candidates))})")
        for corner in ("slow", "fast"):
            spef = ROOT / "build" / "signoff" / folder / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
            if spef.is_file():
                spefs[(level, corner)] = spef
            else:
                errors.append(f"no parasitics of {level} at {corner} ({spef})")
    return errors, netlists, spefs


def session(work, mode, sdc, corner, libs, netlists, spefs, stage):
    reports = work / "reports"
    reports.mkdir(exist_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), MODE=mode, CORNER=corner, SDC=str(sdc),
               LIBS=" ".join(libs), REPORTS=str(reports),
               NETLISTS=" ".join(str(netlists[level]) for level in LEVELS),
               TOP_SPEF=str(spefs[("lpm_top", corner)]),
               PARTITION_SPEFS=" ".join(f"{inst} {spefs[(level, corner)]}" for inst, level in PARTITIONS.items()),
               CLOCK_TREE_BUILT="1" if stage == "final" else "0",
               PARASITICS="extracted" if stage == "final" else "ESTIMATED from placement, no clock tree")
    log = work / f"{mode}_{corner}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                     str(ROOT / "checks" / "flat_timing" / "flat_timing.tcl")],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return mode, corner, status, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("placed", "final"), default="final")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode (default: the top's func and shift SDCs)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--eco", action="store_true",
                        help="the lane and the top after the parity ECO, with the engine as it is")
    parser.add_argument("--name", default="flat-timing")
    args = parser.parse_args()
    if args.eco and args.stage != "final":
        parser.error("--eco times the finished layouts only (--stage final)")

    modes = dict(item.split("=", 1) for item in args.sdc) or {
        mode: ROOT / "flow" / "sdc" / f"lpm_top.{mode}.sdc" for mode in ("func", "shift")}
    work = ROOT / "build" / "checks" / args.name
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    lines = []

    # The lines printed are kept in the work folder too, where the hand-off takes them from.
    def report(line):
        print(line)
        lines.append(line)

    # A run that could not time the design ends with status 2, one that timed it with misses with status 1.
    def finish(misses, failures):
        report(f"CHECK {'FAIL' if misses or failures else 'PASS'} {args.name}")
        summary.write_text("\n".join(lines) + "\n")
        sys.exit(2 if failures else 1 if misses else 0)

    misses = 0
    failures = 0
    if args.stage == "placed":
        report("note  parasitics are estimated from placement and clocks are ideal: these figures are estimates")

    # VIEWS
    libs = {"slow": flow_libs("SLOW_LIBS"), "fast": flow_libs("FAST_LIBS")}
    if args.stage == "placed":
        errors, netlists, spefs = export_placed(work, libs["slow"])
    else:
        errors, netlists, spefs = final_views(AFTER_ECO if args.eco else FROZEN)
    for mode, sdc in modes.items():
        if not Path(sdc).is_file():
            errors.append(f"no constraints for {mode} ({sdc})")
    for level in LEVELS:
        report(f"view  {level}: {netlists.get(level, 'no netlist')}")
    for (level, corner), spef in sorted(spefs.items()):
        report(f"view  {level}/{corner}: {spef}")
    for mode, sdc in modes.items():
        report(f"view  {mode}: {sdc}")
    for error in errors:
        report(f"MISS  {error}")
    if errors:
        finish(0, len(errors))

    # SESSIONS
    # One mode and one corner per session, as sign-off times them.
    jobs = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in args.corners]
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda job: session(work, job[0], job[1], job[2], libs[job[2]], netlists, spefs,
                                                 args.stage), jobs))

    # RESULTS
    for mode, corner, status, log in runs:
        text = log.read_text()
        seen = set()
        for line in text.splitlines():
            match = re.match(r"^(ok   |MISS ) (\w+)/", line)
            if match:
                seen.add(match.group(2))
                misses += match.group(1) == "MISS "
                report(line)
            elif line.startswith("      "):
                report(line)
        for error in re.findall(r"^Error.*$", text, re.MULTILINE):
            report(f"MISS  {mode}/{corner}: {error}")
            failures += 1
        for item in ITEMS:
            if item not in seen:
                report(f"MISS  {item}/{mode}/{corner}: not reported, see {log}")
                failures += 1
        if status != 0:
            report(f"MISS  {mode}/{corner}: sta ended with status {status}, see {log}")
            failures += 1

    finish(misses, failures)


if __name__ == "__main__":
    main()
