#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SHIPPED = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.MULTILINE | re.DOTALL)
LIBERTY = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Yosys leaves out the clock gates, whose Liberty function is a state table.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule"""


def shipped_modules():
    modules = {}
    for path in SHIPPED:
        modules.update((match.group(1), match.group(0)) for match in MODULE.finditer(path.read_text()))
    return modules


def liberty_modules(used):
    flavors = {FLAVORS[name.rsplit("_", 1)[1]] for name in used}
    libraries = []
    for path in sorted((KIT / "lib" / "NLDM").glob("*")):
        match = LIBERTY.match(path.name)
        if match and match.group(2) in flavors:
            libraries.append(path)
    if not libraries:
        sys.exit(f"no Liberty files under {KIT / 'lib' / 'NLDM'}")
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "cells.v"
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
        try:
            result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {output}"],
                                    capture_output=True, text=True)
        except OSError as error:
            sys.exit(f"yosys did not run: {error}")
        if result.returncode != 0 or not output.is_file():
            sys.exit("yosys could not read the Liberty files: " + (result.stdout + result.stderr).strip()[-2000:])
        return {match.group(1): match.group(0) for match in MODULE.finditer(output.read_text())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="store_true",
                        help="two-state models of every cell used, built from the Liberty files, for Verilator")
    args = parser.parse_args()
    output = Path(args.output)

    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    # LIBERTY MODELS
    if args.liberty:
        modules = liberty_modules(used) if used else {}
        extra = []
        missing = []
        for name in sorted(used):
            if name in modules:
                extra.append(modules[name])
            elif re.match(r"^ICGx", name):
                extra.append(CLOCK_GATE.format(name=name))
            elif re.match(r"^(TAPCELL|FILLER|DECAP)", name):
                extra.append(f"module {name} ();\nendmodule")
            else:
                missing.append(name)
        if missing:
            sys.exit("no model for " + ", ".join(missing))
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("\n\n".join(extra) + "\n")
        print(f"{len(used)} cell types modelled from Liberty into {output}")
        return

    # KIT MODELS
    if not SHIPPED:
        sys.exit(f"no cell models under {KIT / 'verilog' / 'stdcell'}")
    modules = shipped_modules()

    # The kit ships models of the RVT cells only. LVT and SLVT cells have the same function, so each
    # gets a copy of its RVT twin under its own name.
    extra = []
    missing = []
    for name in sorted(used):
        if name in modules:
            continue
        # Taps, fillers and decaps have no signal pins and no function.
        if re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name} ();\nendmodule")
            continue
        twin = re.sub(r"_(L|SL)$", "_R", name)
        if twin not in modules:
            missing.append(name)
            continue
        extra.append(re.sub(rf"^module\s+{twin}\b", f"module {name}", modules[twin]))
    if missing:
        sys.exit("no model for " + ", ".join(missing))

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("`timescale 1ns/10ps\n" + "\n\n".join(extra) + "\n")
    print(f"{len(used)} cell types, {len(extra)} models copied from their RVT twins into {output}")


if __name__ == "__main__":
    main()
