#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The registers that the patch adds keep their RTL names, so they are matched by pattern. Every other name comes
# from the ECO stage's list of removed cells and changes with the synthesis of either RTL.
PATTERNS = [
    "clear_set_q*", "clear_valid_q*", "clear_way_q*", "p3_error_q*", "p4_fail_q*",
    "u_pending.g_entry*.parity_q*", "u_pending.g_queue*.parity_q*",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the ECO stage's reports/eco_cells.txt")
    parser.add_argument("--config", required=True, help="the sign-off configuration whose [frozen] except is written")
    args = parser.parse_args()

    removed = []
    for line in Path(args.cells).read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("added", "removed", "resized"):
            sys.exit(f"unread line in {args.cells}: {line}")
        if fields[0] == "removed":
            removed.append(fields[1])
    if not removed:
        sys.exit(f"{args.cells} lists no removed cell")

    names = [f'"{name}"' for name in PATTERNS + removed]
    rows = ["  " + ", ".join(names[i:i + 8]) + "," for i in range(0, len(names), 8)]
    config = Path(args.config).read_text()
    written, count = re.subn(r"^except = \[\n.*?^\]\n", "except = [\n" + "\n".join(rows) + "\n]\n", config,
                             count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"{args.config} has no except list")
    Path(args.config).write_text(written)
    print(f"{args.config}: {len(PATTERNS)} patterns and {len(removed)} removed cells")


if __name__ == "__main__":
    main()
