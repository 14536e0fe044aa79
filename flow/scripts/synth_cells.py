#!/usr/bin/env python3

import re
import sys
from pathlib import Path

ESTIMATES = {"lpm_lane": 20000, "lpm_engine": 21000, "lpm_top": 12000}
HEADER = "level        cells  logic cells  flops  buffers and ties  macros  SLVT share  std cell area um2  estimate"


def count(report):
    cells = {}
    areas = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([0-9.Ee+-]*[0-9])\s+([A-Za-z_][A-Za-z0-9_]*)$", line)
        if match and match.group(3) != "cells":
            cells[match.group(3)] = cells.get(match.group(3), 0) + int(match.group(1))
            areas[match.group(3)] = areas.get(match.group(3), 0.0) + float(match.group(2))
    if not cells:
        sys.exit(f"{report}: no cell table found")
    return cells, areas


def main():
    level, report, table = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    cells, areas = count(report)
    std = {name: n for name, n in cells.items() if "_ASAP7_75t_" in name}
    area = sum(areas[name] for name in std)
    macros = sum(n for name, n in cells.items() if name not in std)
    total = sum(std.values())
    flops = sum(n for name, n in std.items() if name.startswith(("DFF", "SDF")))
    buffers = sum(n for name, n in std.items() if name.startswith(("BUF", "TIE", "HB")))
    slvt = sum(n for name, n in std.items() if name.endswith("_SL"))
    row = (f"{level:<11} {total:>6}  {total - buffers:>11}  {flops:>5}  {buffers:>16}  {macros:>6}"
           f"  {100.0 * slvt / max(total, 1):>9.1f}%  {area:>17.1f}  {ESTIMATES.get(level, 0):>8}")
    print(HEADER)
    print(row)

    rows = {}
    if table.exists():
        for line in table.read_text().splitlines()[1:]:
            if line.strip():
                rows[line.split()[0]] = line
    rows[level] = row
    order = [name for name in ESTIMATES if name in rows] + sorted(set(rows) - set(ESTIMATES))
    table.write_text("\n".join([HEADER] + [rows[name] for name in order]) + "\n")


if __name__ == "__main__":
    main()
