#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from held_wires import POINT, layer_widths, net_blocks, routing_start, special_wiring, split_def, block_name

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


# EDGES
# The top was routed against the frozen lane's abstract, whose obstruction is the extent of the lane's own shapes.
# A net of the edited lane with a shape outside that obstruction is routed again, with a blockage over the strip
# between the obstruction and the lane's edge on each layer that no frozen wire enters. LE6 and LE7 ran an M3 wire
# 12 nm past the west edge of the obstruction. Vias are taken to reach VIA_REACH from their centre.
VIA_REACH = 0.020


def obstruction(lef_path):
    match = re.search(r"^\s*OBS\b.*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                      Path(lef_path).read_text(), re.MULTILINE | re.DOTALL)
    if match is None:
        raise SystemExit(f"{lef_path}: no obstruction")
    return tuple(float(value) for value in match.groups())


def net_shapes(path, widths):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    lines, sections = split_def(text)
    shapes = {}
    for block in net_blocks(lines, *sections["NETS"]):
        start = routing_start(block)
        if start is None:
            continue
        for line in special_wiring(block, start, widths, units):
            match = re.match(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\d+) (.*?)\s*;?\s*$", line)
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = [(int(x) / units, int(y) / units) for x, y, _ in POINT.findall(rest)]
            if width == 0:
                (x, y), = points
                box = (x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH)
            else:
                (x1, y1), (x2, y2) = points
                half = width / units / 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            shapes.setdefault(block_name(block), []).append((layer, box))
    return die, shapes


def edges(arguments):
    widths = layer_widths(arguments.lef)
    spacing = spacings(arguments.lef)
    left, bottom, right, top = obstruction(arguments.frozen_lef)
    die, shapes = net_shapes(arguments.input, widths)
    _, frozen = net_shapes(arguments.frozen, widths)
    outside = {}
    for name, boxes in shapes.items():
        for layer, (x1, y1, x2, y2) in boxes:
            sides = [side for side, beyond in (("west", x1 < left), ("south", y1 < bottom), ("east", x2 > right),
                                               ("north", y2 > top)) if beyond]
            for side in sides:
                outside.setdefault(name, set()).add(side)
    strips = {"west": (die[0], die[1], left, die[3]), "south": (die[0], die[1], die[2], bottom),
              "east": (right, die[1], die[2], die[3]), "north": (die[0], top, die[2], die[3])}
    found = sorted({side for sides in outside.values() for side in sides})
    spots = []
    for side in found:
        x1, y1, x2, y2 = strips[side]
        for layer in sorted(widths):
            if layer not in spacing:
                continue
            grow = spacing[layer] + widths[layer] / 2
            near = any(layer == held_layer and box[0] < x2 + grow and box[2] > x1 - grow and box[1] < y2 + grow
                       and box[3] > y1 - grow for boxes in frozen.values() for held_layer, box in boxes)
            if not near:
                spots.append(f"{layer} {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}  # outside the frozen obstruction, {side}\n")
    Path(arguments.nets).write_text("".join(f"{name}\n" for name in sorted(outside)))
    if arguments.output:
        Path(arguments.output).write_text("".join(spots))
    for name in sorted(outside):
        print(f"edge net {name}: shapes outside the frozen obstruction on its {' and '.join(sorted(outside[name]))} side")
    print(f"edges: {len(outside)} nets outside the frozen obstruction, {len(spots)} strips blocked")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["spots", "block", "edges"])
    parser.add_argument("--report", help="marker report of the router's check (spots)")
    parser.add_argument("--nets", help="names of the mended nets, one a line (spots), or of the nets found (edges)")
    parser.add_argument("--lef", help="technology LEF (spots)")
    parser.add_argument("--input", help="DEF of the held copy (block)")
    parser.add_argument("--spots", help="keep-out boxes in microns, one a line (block)")
    parser.add_argument("--frozen", help="DEF of the frozen design (edges)")
    parser.add_argument("--frozen-lef", help="abstract of the frozen design (edges)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"spots": spots, "block": block, "edges": edges}[arguments.mode](arguments)


if __name__ == "__main__":
    sys.exit(main())
