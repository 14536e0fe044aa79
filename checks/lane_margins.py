#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ITEMS = ("read_stage", "write_data", "write_control")
TIME_LIMIT = 1800

# Setup slack (ps) that the routed lane keeps at the slow corner for the parity change: the read stage for the
# check beside the key compare, and the write side for one XOR level (see the specification's sizes and margins).
READ_MARGIN = 150.0
WRITE_MARGIN = 30.0


def flow_libs():
    command = ["make", "-s", "--no-print-directory", "-f", "flow/level.mk", "LEVEL=lpm_lane",
               "--eval", "show-libs: ; @echo $(SLOW_LIBS)", "show-libs"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/lpm_lane/final.v"))
    parser.add_argument("--spef", default=str(ROOT / "build/signoff/lpm_lane/parasitics/SS.spef"))
    parser.add_argument("--sdc", default=str(ROOT / "flow/sdc/lpm_lane.func.sdc"))
    parser.add_argument("--name", default="lane-margins")
    args = parser.parse_args()

    work = ROOT / "build" / "checks" / args.name
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in (args.netlist, args.spef, args.sdc) if not Path(path).is_file()]
    for path in missing:
        print(f"MISS  {path} not found")
    if missing:
        print(f"CHECK FAIL {args.name}")
        sys.exit(1)

    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), LIBS=" ".join(flow_libs()), NETLIST=args.netlist,
               SPEF=args.spef, SDC=args.sdc, READ_MARGIN=str(READ_MARGIN), WRITE_MARGIN=str(WRITE_MARGIN))
    log = work / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                     str(ROOT / "checks" / "lane_margins" / "lane_margins.tcl")],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"

    misses = 0
    seen = set()
    text = log.read_text()
    for line in text.splitlines():
        match = re.match(r"^(ok   |MISS ) (\w+):", line)
        if match:
            seen.add(match.group(2))
            misses += match.group(1) == "MISS "
            print(line)
    for error in re.findall(r"^Error.*$", text, re.MULTILINE):
        print(f"MISS  {error}")
        misses += 1
    for item in ITEMS:
        if item not in seen:
            print(f"MISS  {item}: not reported, see {log}")
            misses += 1
    if status != 0:
        print(f"MISS  sta ended with status {status}, see {log}")
        misses += 1
    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
