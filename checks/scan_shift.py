#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TIME_LIMIT = 7200
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\S", re.MULTILINE)
FINISH = re.compile(r"\$finish called at \d+|^- \S+: Verilog \$finish$")


def finish(name, passed, why=""):
    if why:
        print(why)
    print(f"CHECK {'PASS' if passed else 'FAIL'} {name}")
    sys.exit(0 if passed else 1)


def run(name, step, command, **options):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True, **options)
    except OSError as error:
        finish(name, False, f"MISS  {step} did not start: {error}")
    try:
        output, errors = process.communicate(timeout=TIME_LIMIT)
    except BaseException as error:
        # Stop the whole process group, or Verilator's make and compiler jobs run on.
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        if isinstance(error, subprocess.TimeoutExpired):
            finish(name, False, f"MISS  {step} still running after {TIME_LIMIT} s")
        raise
    return subprocess.CompletedProcess(command, process.returncode, output, errors)


def export(name, database, work):
    netlist = work / (Path(database).parent.name + "_" + Path(database).stem + ".v")
    script = work / "export.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    result = run(name, "netlist export", ["openroad", "-no_init", "-no_splash", "-exit", str(script)])
    if result.returncode != 0 or not netlist.is_file():
        finish(name, False, f"MISS  {database}: netlist not written (openroad exit {result.returncode})")
    return netlist


def ports(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{top}\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        return None
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(0),
                                              re.MULTILINE):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    return found


def wrapper(top, declared):
    # Shift mode holds scan_en high and both resets inactive. Every clock port runs on the one test clock.
    connections = []
    chains = 0
    for direction, width, name in declared:
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
            chains = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            continue
        elif name.endswith("clk"):
            connections.append(f".{name}(clk)")
        elif name.endswith("rst_n") or name == "scan_en":
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    text = (f"module scan_dut (input clk, input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);\n"
            f"  {top} u_design (\n    " + ",\n    ".join(connections) + "\n  );\nendmodule\n")
    return chains, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="module with the scan ports")
    parser.add_argument("designs", nargs="+", help="stitched netlists or databases (.odb), the top's first")
    parser.add_argument("--name")
    # Verilator is the default because Icarus did not finish the top (89,000 cells) in 10 minutes.
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()
    name = args.name or f"scan/{args.top}"
    work = ROOT / "build" / "checks" / name.replace("/", "_")
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS
    netlists = []
    for design in map(Path, args.designs):
        if not design.is_file():
            finish(name, False, f"MISS  {design} not found")
        design = design.resolve()
        netlists.append(export(name, design, work) if design.suffix == ".odb" else design)
    declared = ports(netlists[0], args.top)
    if not declared:
        finish(name, False, f"MISS  no module {args.top} in {netlists[0]}")
    if not {"scan_in", "scan_out", "scan_en"} <= {port for _, _, port in declared}:
        finish(name, False, f"MISS  {args.top} has no scan_in, scan_out and scan_en ports")
    chains, text = wrapper(args.top, declared)
    (work / "scan_dut.v").write_text(text)
    longest = max(len(SCAN_FLOP.findall(n.read_text())) for n in netlists) + 2
    print(f"{chains} chains, at most {longest - 2} scan flops in one module")

    # CELL MODELS
    cells = work / "cells.v"
    liberty = ["--liberty"] if args.simulator == "verilator" else []
    result = run(name, "cell models", [sys.executable, str(ROOT / "checks" / "cell_models.py"), *liberty, str(cells),
                                       *map(str, netlists)])
    if result.returncode != 0:
        finish(name, False, f"MISS  cell models: {result.stderr.strip()}")
    macros = sorted((ROOT / "tb" / "models").glob("fakeram_*.v"))
    bench = [*map(str, netlists), str(cells), *map(str, macros), str(work / "scan_dut.v"),
             str(ROOT / "checks" / "scan" / "scan_shift_tb.sv")]

    # COMPILE
    # Verilator is two-state: an undriven or unknown scan path reads as a stuck bit, which the pattern still finds.
    if args.simulator == "verilator":
        build = work / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        image = build / "bench"
        command = ["verilator", "--binary", "-j", "2", "--timescale", "1ps/1ps", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", f"-DCHAINS={chains}", f"-DLONGEST={longest}",
                   "-Mdir", str(build), "-o", "bench", *bench]
        simulate = [str(image), "+verilator+quiet"]
    else:
        shipped = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
        image = work / "bench.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", f"-DCHAINS={chains}", f"-DLONGEST={longest}", "-s", "scan_shift_tb",
                   "-o", str(image), *map(str, shipped), *bench]
        simulate = ["vvp", "-n", str(image)]
    start = time.monotonic()
    result = run(name, f"{args.simulator} compile", command, cwd=work)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        finish(name, False, "\n".join(errors[:20]) + f"\nMISS  compile failed, see {work / 'compile.log'}")
    print(f"{args.simulator}: compiled in {time.monotonic() - start:.0f} s")

    # SIMULATE
    start = time.monotonic()
    result = run(name, "simulation", simulate, cwd=work)
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    print(f"{args.simulator}: simulated in {time.monotonic() - start:.1f} s")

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
        elif line.startswith("scan done:"):
            done = True
        elif FINISH.search(line) or not line.strip():
            continue
        else:
            unparsed.append(line)
    for line in unparsed[:20]:
        print(f"MISS  unexpected simulator output: {line}")
    if not done or result.returncode != 0:
        print("MISS  testbench did not reach its end")
    passed = done and result.returncode == 0 and passes == chains and misses == 0 and not unparsed
    print(f"{name}: {misses} of {chains} chains failed")
    finish(name, passed)


if __name__ == "__main__":
    main()
