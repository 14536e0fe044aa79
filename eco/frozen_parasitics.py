#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
INDEX = re.compile(r"(?<![\w\\])\*(\d+)")


def plain(name):
    return name.replace("\\", "")


# SPEF READING
# A file is cut into its head (everything before the first net), its name map and its nets' blocks, each block
# running from its *D_NET line to its *END line.
def read_spef(path):
    head = []
    names = {}
    units = {}
    blocks = []
    section = None
    block = None
    with open(path) as source:
        for line in source:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    blocks.append(block)
                    block = None
                continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if blocks:
                continue
            word = line.split()[0] if line.strip() else ""
            if word in ("*C_UNIT", "*R_UNIT"):
                value, unit = line.split()[1:3]
                units[word] = float(value) * UNITS[unit.upper()]
            if word.startswith("*") and not word[1:].isdigit():
                section = word
            elif section == "*NAME_MAP" and word:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            head.append(line)
    return head, names, units, blocks


def net_name(block, names):
    reference = block[0].split()[1]
    return names.get(reference, reference)


# A block from the frozen file has its indices written out and its values scaled to the estimate's units. A
# coupling capacitor is grounded at this net's own node, as the timer grounds it anyway, because its other node
# can lie on a net or pin that the change removed.
def convert(block, names, scale_c, scale_r):
    def expand(text):
        return INDEX.sub(lambda match: names.get(match.group(0), match.group(0)), text)

    net = expand(block[0].split()[1])
    pins = set()
    lines = []
    part = None
    for line in block:
        fields = [expand(field) for field in line.split()]
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * scale_c:.6g}"
        elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            part = fields[0]
        elif fields and part == "*CONN" and fields[0] in ("*I", "*P"):
            pins.add(fields[1])
        elif fields and part == "*CAP" and len(fields) == 4:
            own = [node for node in fields[1:3] if node in pins or node.rpartition(":")[0] == net]
            fields = [fields[0], (own or fields[1:2])[0], f"{float(fields[3]) * scale_c:.6g}"]
        elif fields and part in ("*CAP", "*RES"):
            fields[-1] = f"{float(fields[-1]) * (scale_c if part == '*CAP' else scale_r):.6g}"
        lines.append(" ".join(fields) + "\n" if fields else line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="extracted parasitics of the frozen layout")
    parser.add_argument("--estimate", required=True, help="the estimate of the edited lane, one corner")
    parser.add_argument("--nets", required=True, help="nets that the change left as they were, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kept = {plain(line.strip()) for line in Path(args.nets).read_text().splitlines() if line.strip()}
    head, _, units, estimate = read_spef(args.estimate)
    _, names, frozen_units, frozen = read_spef(args.frozen)
    scale_c = frozen_units["*C_UNIT"] / units["*C_UNIT"]
    scale_r = frozen_units["*R_UNIT"] / units["*R_UNIT"]

    # MERGE
    written = set()
    with open(args.output, "w") as output:
        output.writelines(head)
        for block in frozen:
            name = plain(net_name(block, names))
            if name in kept and name not in written:
                output.writelines(convert(block, names, scale_c, scale_r))
                written.add(name)
        estimated = 0
        for block in estimate:
            if plain(net_name(block, {})) not in written:
                output.writelines(block)
                estimated += 1

    missing = kept - written
    if not written:
        sys.exit(f"{args.frozen}: none of the {len(kept)} kept nets has a block")
    print(f"Parasitics: {len(written)} nets from the frozen layout, {estimated} estimated, "
          f"{len(missing)} kept nets without a frozen block")


if __name__ == "__main__":
    main()
