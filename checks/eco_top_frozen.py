#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FILES = ("final.odb", "final.def", "final.v")


def first_difference(frozen, eco):
    # The line of the first difference for a text file, else the byte offset.
    if frozen.suffix in (".def", ".v"):
        with open(frozen, errors="replace") as a, open(eco, errors="replace") as b:
            number = 0
            for number, (left, right) in enumerate(zip(a, b), 1):
                if left != right:
                    return f"line {number}: {left.strip()[:80]!r} against {right.strip()[:80]!r}"
            return f"one file ends at line {number}"
    left, right = frozen.read_bytes(), eco.read_bytes()
    offset = next((i for i, (x, y) in enumerate(zip(left, right)) if x != y), min(len(left), len(right)))
    return f"byte {offset} of {len(left)} and {len(right)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", default=str(ROOT / "build" / "lpm_top"))
    parser.add_argument("--eco", default=str(ROOT / "build" / "lpm_top_eco"))
    parser.add_argument("--name", default="eco-top-frozen")
    args = parser.parse_args()

    misses = 0
    for name in FILES:
        frozen, eco = Path(args.frozen) / name, Path(args.eco) / name
        missing = [str(path) for path in (frozen, eco) if not path.is_file()]
        if missing:
            print(f"MISS  {name}: not found: {', '.join(missing)}")
            misses += 1
        elif frozen.read_bytes() == eco.read_bytes():
            print(f"ok    {name}: the ECO top's copy equals the frozen top's byte for byte")
        else:
            print(f"MISS  {name}: differs from the frozen top's at {first_difference(frozen, eco)}")
            misses += 1
    if misses:
        # A changed database is the sign-off command's frozen check to judge, not this one.
        print(f"{args.name}: {misses} of {len(FILES)} files differ or are missing, so this check does not stand in")
    else:
        print(f"{args.name}: 0 cells added, removed, moved or resized and 0 nets routed again")
    print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
