#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MARKER = re.compile(r"^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = "
                    r"\(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", re.MULTILINE)


# A layer's corner spacing, else its plain spacing, else the default of its cut spacing table
def spacings(lef_path):
    found = {}
    text = Path(lef_path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        corner = re.search(r"LEF58_CORNERSPACING\s*\"[^\"]*?\bSPACING\s+([\d.]+)", body)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
        table = re.search(r"LEF58_SPACINGTABLE\s*\"[^\"]*?\bDEFAULT\s+([\d.]+)", body)
        for rule in (corner, plain, table):
            if rule:
                found[match.group(1)] = float(rule.group(1))
                break
    return found


# SPOTS
# Markers of the router's check of the joined lane that name a mended net and one other source. Each becomes a
# keep-out box, the marker grown by its layer's spacing, in which the next round may draw nothing on that layer.
# Single-net markers are left out: the check reports them on untouched nets too, where the sign-off command finds
# nothing.

def spots(arguments):
    mended = set(Path(arguments.nets).read_text().split())
    grow_by = spacings(arguments.lef)
    report = Path(arguments.report).read_text()
    boxes = []
    markers = MARKER.findall(report)
    if len(markers) != len(re.findall(r"^violation type:", report, re.MULTILINE)):
        raise SystemExit(f"{arguments.report}: cannot read every marker")
    for kind, sources, x1, y1, x2, y2, layer in markers:
        names = {source.partition(":")[2] or source for source in sources.split()}
        if len(sources.split()) < 2 or not names & mended:
            continue
        if layer not in grow_by:
            raise SystemExit(f"{kind} on {layer} between {sorted(names)}: the LEF gives {layer} no spacing")
        grow = grow_by[layer]
        box = (float(x1) - grow, float(y1) - grow, float(x2) + grow, float(y2) + grow)
        boxes.append(f"{layer} {' '.join(f'{value:.4f}' for value in box)}  # {kind}: {' '.join(sorted(names))}\n")
    Path(arguments.output).write_text("".join(boxes))
    print(f"spots: {len(boxes)} markers on the mended nets, of {len(markers)} in the check")


# BLOCK
# The keep-out boxes of every round so far become routing blockages of the held copy.

def block(arguments):
    text = Path(arguments.input).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if re.search(r"^BLOCKAGES\b", text, re.MULTILINE):
        raise SystemExit(f"{arguments.input} already has blockages")
    lines = []
    for line in Path(arguments.spots).read_text().splitlines():
        layer, *box = line.split("#")[0].split()
        x1, y1, x2, y2 = (round(float(value) * units) for value in box)
        lines.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
    if lines:
        section = f"BLOCKAGES {len(lines)} ;\n{''.join(lines)}END BLOCKAGES\n"
        text, count = re.subn(r"^(END PINS\n)", lambda match: match.group(1) + section, text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"{arguments.input} has no END PINS line to put the blockages after")
    Path(arguments.output).write_text(text)
    print(f"blockages: {len(lines)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["spots", "block"])
    parser.add_argument("--report", help="marker report of the router's check (spots)")
    parser.add_argument("--nets", help="names of the mended nets, one a line (spots)")
    parser.add_argument("--lef", help="technology LEF (spots)")
    parser.add_argument("--input", help="DEF of the held copy (block)")
    parser.add_argument("--spots", help="keep-out boxes in microns, one a line (block)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"spots": spots, "block": block}[arguments.mode](arguments)


if __name__ == "__main__":
    sys.exit(main())
