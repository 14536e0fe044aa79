#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
ELEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?(.*?)\s*;?\s*$")


# DEF SECTIONS
# A section runs from its keyword line to its END line. Nets are the blocks between a line starting "- " and
# the line that ends in ";".

def split_def(text):
    lines = text.splitlines(keepends=True)
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS)\s+\d+\s*;", line)
        if match:
            end = next(i for i in range(index + 1, len(lines)) if lines[i].startswith(f"END {match.group(1)}"))
            sections[match.group(1)] = (index, end)
    return lines, sections


def net_blocks(lines, start, end):
    blocks = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        if current is not None and line.rstrip().endswith(";"):
            blocks.append(current)
            current = None
    if current is not None:
        raise SystemExit("unterminated net at the end of a section")
    return blocks


def block_name(block):
    return block[0].split()[1]


def routing_start(block):
    # Index of the first line of wiring, or None for a net without any
    for index, line in enumerate(block):
        if re.match(r"^\s*\+ ROUTED\b", line):
            return index
    return None


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in Path(lef_path).read_text().splitlines():
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer, routing = match.group(1), False
            continue
        if layer is None:
            continue
        if re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
        elif re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            routing = True
        elif routing and layer not in widths:
            match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
            if match:
                widths[layer] = float(match.group(1))
    return widths


# REGULAR TO SPECIAL WIRING
# A regular segment is extended at each end by its point's extension, half the width by default, and a special
# one is not. Each segment and patch is therefore written as the rectangle that it covers, drawn as a special
# path along its longer side. Vias keep their names and places.

def special_wiring(block, start, widths, units):
    elements = []
    for line in block[start:]:
        text = line.strip()
        if not text or text == ";":
            continue
        rect = RECT.search(text)
        match = ELEMENT.match(text)
        if match is None:
            raise SystemExit(f"{block_name(block)}: cannot read wiring {text!r}")
        layer = match.group(1)
        width = round(widths[layer] * units)
        if rect:
            x, y, x1, y1, x2, y2 = map(int, rect.groups())
            elements.append(("rect", layer, (x + x1, y + y1, x + x2, y + y2)))
            continue
        rest = match.group(2)
        points = []
        for point in POINT.finditer(rest):
            x, y, extension = point.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, width // 2 if extension is None else int(extension)))
        via = POINT.sub("", rest).split()
        if len(points) >= 2:
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if y1 == y2:
                    low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                    elements.append(("rect", layer, (low, y1 - width // 2, high, y1 + width // 2)))
                elif x1 == x2:
                    low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                    elements.append(("rect", layer, (x1 - width // 2, low, x1 + width // 2, high)))
                else:
                    raise SystemExit(f"{block_name(block)}: diagonal segment {text!r}")
        if via:
            if len(via) != 1 or not points:
                raise SystemExit(f"{block_name(block)}: cannot read via {text!r}")
            x, y, _ = points[-1]
            elements.append(("via", layer, (x, y, via[0])))
    lines = []
    for kind, layer, shape in elements:
        if kind == "via":
            x, y, name = shape
            body = f"{layer} 0 ( {x} {y} ) {name}"
        else:
            x1, y1, x2, y2 = shape
            if (y2 - y1) % 2 == 0 and (x2 - x1 >= y2 - y1 or (x2 - x1) % 2 == 1):
                middle = (y1 + y2) // 2
                body = f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )"
            elif (x2 - x1) % 2 == 0:
                middle = (x1 + x2) // 2
                body = f"{layer} {x2 - x1} ( {middle} {y1} ) ( {middle} {y2} )"
            else:
                raise SystemExit(f"{block_name(block)}: rectangle {shape} on {layer} has no even side")
        lines.append(("      + ROUTED " if not lines else "      NEW ") + body + "\n")
    return lines


def hold(arguments):
    text = Path(arguments.input).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(arguments.lef)
    reroute = set(Path(arguments.nets).read_text().split())
    lines, sections = split_def(text)
    nets_start, nets_end = sections["NETS"]
    special_start, special_end = sections["SPECIALNETS"]
    kept, held = [], []
    for block in net_blocks(lines, nets_start, nets_end):
        name = block_name(block)
        start = routing_start(block)
        if start is None or name in reroute:
            if start is not None:
                block = block[:start]
                block[-1] = block[-1].rstrip("\n") + " ;\n"
            kept.append(block)
            continue
        header = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in block[:start]]
        wiring = special_wiring(block, start, widths, units)
        wiring[-1] = wiring[-1].rstrip("\n") + " ;\n"
        held.append(header + wiring)
    specials = net_blocks(lines, special_start, special_end)
    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    for block in specials + held:
        output.extend(block)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;\n")
    for block in kept:
        output.extend(block)
    output.extend(lines[nets_end:])
    Path(arguments.output).write_text("".join(output))
    print(f"held wires: {len(held)} nets made special, {len(kept)} left to route ({len(reroute)} listed)")


# SPLICE
# The nets that were routed in the held design replace their unrouted entries, and its via list, which holds the
# start's vias and any that the router made, replaces the start's.

def splice(arguments):
    start_lines, start_sections = split_def(Path(arguments.input).read_text())
    routed_lines, routed_sections = split_def(Path(arguments.routed).read_text())
    reroute = set(Path(arguments.nets).read_text().split())
    routed = {block_name(block): block for block in net_blocks(routed_lines, *routed_sections["NETS"])}
    missing = sorted(reroute - set(routed))
    if missing:
        raise SystemExit(f"{len(missing)} nets missing from the routed design: {missing[:5]}")
    start_vias = {block_name(block) for block in net_blocks(start_lines, *start_sections["VIAS"])}
    routed_vias = {block_name(block) for block in net_blocks(routed_lines, *routed_sections["VIAS"])}
    if not start_vias <= routed_vias:
        raise SystemExit(f"vias lost by the routed design: {sorted(start_vias - routed_vias)[:5]}")
    vias_start, vias_end = start_sections["VIAS"]
    nets_start, nets_end = start_sections["NETS"]
    output = start_lines[:vias_start]
    output.extend(routed_lines[routed_sections["VIAS"][0]:routed_sections["VIAS"][1]])
    output.extend(start_lines[vias_end:nets_start + 1])
    replaced = 0
    for block in net_blocks(start_lines, nets_start, nets_end):
        name = block_name(block)
        if name in reroute:
            block = routed[name]
            replaced += 1
        output.extend(block)
    output.extend(start_lines[nets_end:])
    Path(arguments.output).write_text("".join(output))
    print(f"spliced: {replaced} routed nets, {len(routed_vias) - len(start_vias)} vias added")


# MARKERS
# The nets named in the router's markers, routed or held, are the nets to route in the next round. Every other
# net keeps the wires that it has, so each round starts from the last one's result.

def markers(arguments):
    report = Path(arguments.report).read_text()
    named = sorted(set(re.findall(r"net:(\S+)", report)) - {"VDD", "VSS"})
    count = len(re.findall(r"^violation type:", report, re.MULTILINE))
    Path(arguments.nets).write_text("".join(f"{name}\n" for name in named))
    print(f"markers: {count}, naming {len(named)} nets to route in the next round")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice", "markers"])
    parser.add_argument("--input", help="DEF of the edited design")
    parser.add_argument("--nets", required=True, help="names of the nets to route, one a line")
    parser.add_argument("--lef", help="technology LEF (hold)")
    parser.add_argument("--routed", help="DEF of the held design after routing (splice)")
    parser.add_argument("--report", help="router's marker report (markers)")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "markers": markers}[arguments.mode](arguments)


if __name__ == "__main__":
    sys.exit(main())
