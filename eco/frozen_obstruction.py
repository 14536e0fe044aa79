#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OBS = re.compile(r"^(\s*OBS\s*\n)(.*?)^(\s*END\s*\n)", re.MULTILINE | re.DOTALL)


def rectangles(block):
    found = []
    layer = None
    for line in block.splitlines():
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
        elif line.strip():
            raise SystemExit(f"cannot read the obstruction line {line.strip()!r}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen lane's abstract")
    parser.add_argument("--eco", required=True, help="the ECO lane's abstract, rewritten in place")
    arguments = parser.parse_args()

    frozen_text = Path(arguments.frozen).read_text()
    eco_text = Path(arguments.eco).read_text()
    frozen_match = OBS.search(frozen_text)
    eco_match = OBS.search(eco_text)
    if frozen_match is None or eco_match is None:
        raise SystemExit("an abstract has no obstruction")
    frozen = rectangles(frozen_match.group(2))
    eco = rectangles(eco_match.group(2))

    # Every ECO shape must lie inside a frozen shape on its own layer.
    outside = []
    for layer, (x1, y1, x2, y2) in eco:
        if not any(layer == held and x1 >= a1 and y1 >= b1 and x2 <= a2 and y2 <= b2
                   for held, (a1, b1, a2, b2) in frozen):
            outside.append(f"{layer} {x1} {y1} {x2} {y2}")
    if outside:
        print("MISS  obstructions outside the frozen lane's: " + ", ".join(outside))
        return 1

    text = eco_text[:eco_match.start(2)] + frozen_match.group(2) + eco_text[eco_match.end(2):]
    Path(arguments.eco).write_text(text)
    print(f"ok    {len(eco)} obstruction shapes inside the frozen lane's {len(frozen)}, which the abstract now carries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
