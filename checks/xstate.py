#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TIME_LIMIT = 1800


def finish(name, passed, why=""):
    if why:
        print(why)
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name}")
    sys.exit(0 if passed else 1)


def rtl_files(level, rtl_dir):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = []
    for pattern in design["files"]:
        if rtl_dir and pattern.startswith("rtl/"):
            matches = sorted(Path(rtl_dir).glob(pattern[len("rtl/"):]))
        else:
            matches = sorted(ROOT.glob(pattern))
        if not matches:
            raise FileNotFoundError(f"no file matches {pattern}")
        files += [m for m in matches if m not in files]
    return files + sorted((ROOT / "tb" / "models").glob("*.v"))


def netlist_files(netlists, work):
    cells = work / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "checks" / "cell_models.py"), str(cells), *netlists], check=True)
    shipped = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    macros = sorted((ROOT / "tb" / "models").glob("fakeram_*.v"))
    return [Path(n) for n in netlists] + shipped + [cells] + macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("lpm_lane", "lpm_engine", "lpm_top"))
    parser.add_argument("--netlist", nargs="+", help="netlists of the level and of its partitions")
    parser.add_argument("--rtl", help="folder that stands in for rtl/")
    parser.add_argument("--name", help="name in the result line")
    args = parser.parse_args()

    view = "netlist" if args.netlist else "rtl"
    name = args.name or f"xstate/{args.level}/{view}"
    work = ROOT / "build" / "checks" / name.replace("/", "_")
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "checks" / "xstate" / f"{args.level}_xstate_tb.sv"

    # SOURCES
    try:
        if args.netlist:
            for netlist in args.netlist:
                if not Path(netlist).is_file():
                    finish(name, False, f"MISS  netlist {netlist} not found")
            sources = netlist_files(args.netlist, work)
        else:
            sources = rtl_files(args.level, args.rtl)
    except (FileNotFoundError, subprocess.CalledProcessError) as error:
        finish(name, False, f"MISS  sources: {error}")

    # COMPILE
    # Icarus has no concurrent assertions, which are left to the function testbenches.
    image = work / "bench.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-I", str(bench.parent),
               "-s", bench.stem, "-o", str(image), *map(str, sources), str(bench)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        finish(name, False, "\n".join(errors[:20]) + f"\nMISS  compile failed, see {work / 'compile.log'}")

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT,
                                cwd=work)
    except subprocess.TimeoutExpired:
        finish(name, False, f"MISS  simulation still running after {TIME_LIMIT} s")
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)

    # RESULTS
    passes = misses = 0
    done = False
    unparsed = []
    for line in output.splitlines():
        if line.startswith("ok    "):
            passes += 1
            print(line)
        elif line.startswith("MISS  "):
            misses += 1
            print(line)
        elif line.startswith("xstate done:"):
            done = True
        elif re.search(r"\$finish called at", line) or not line.strip():
            continue
        else:
            unparsed.append(line)
    for line in unparsed[:20]:
        print(f"MISS  unexpected simulator output: {line}")
    if result.returncode != 0:
        print(f"MISS  simulator exit status {result.returncode}")
    if not done:
        print("MISS  testbench did not reach its end")
    passed = result.returncode == 0 and done and passes > 0 and misses == 0 and not unparsed
    print(f"{name}: {misses} of {passes + misses} control outputs unknown after the port opened")
    finish(name, passed)


if __name__ == "__main__":
    main()
