#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SHIPPED = sorted((KIT / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S", re.MULTILINE)


def shipped_modules():
    modules = {}
    for path in SHIPPED:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(0)
    return modules


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT NETLIST...")
    output = Path(sys.argv[1])
    if not SHIPPED:
        sys.exit(f"no cell models under {KIT / 'verilog' / 'stdcell'}")
    modules = shipped_modules()

    used = set()
    for netlist in sys.argv[2:]:
        used.update(CELL.findall(Path(netlist).read_text()))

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
