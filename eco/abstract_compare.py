#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    if __name__ == "__main__":
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                                 *sys.argv[1:]])
        sys.exit(result.returncode)
    raise

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SUPPLY = ("POWER", "GROUND")


# VIEW OF A MASTER
# Shapes are kept in nm, so that a LEF written at 1000 units per micron and a database at another unit compare
# equal. A pin is a supply or a signal pin: the top's database reads the lane's clk as USE CLOCK, which the
# abstract writes as SIGNAL, and the two are the same pin.
def nm(value, dbu):
    return round(value * 1000 / dbu)


def box(shape, dbu):
    layer = shape.getTechLayer()
    name = layer.getName() if layer else shape.getTechVia().getName()
    return name, tuple(nm(v, dbu) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def view(master, dbu):
    origin = master.getOrigin()
    symmetry = " ".join(axis for axis, on in (("X", master.getSymmetryX()), ("Y", master.getSymmetryY()),
                                              ("R90", master.getSymmetryR90())) if on)
    pins = {}
    order = []
    for mterm in master.getMTerms():
        kind = "supply" if mterm.getSigType() in SUPPLY else "signal"
        shapes = frozenset(box(shape, dbu) for mpin in mterm.getMPins() for shape in mpin.getGeometry())
        pins[mterm.getName()] = (mterm.getIoType(), kind, shapes)
        order.append(mterm.getName())
    return {
        "outline": (nm(master.getWidth(), dbu), nm(master.getHeight(), dbu), nm(origin[0], dbu), nm(origin[1], dbu),
                    master.getType(), symmetry),
        "pins": pins,
        "order": order,
        "obstructions": frozenset(box(shape, dbu) for shape in master.getObstructions()),
    }


def from_lef(tech, lef, macro):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech)
    odb.read_lef(db, lef)
    master = db.findMaster(macro)
    if master is None:
        raise RuntimeError(f"{lef} has no macro {macro}")
    return view(master, db.getTech().getDbUnitsPerMicron())


def from_database(path, macro):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    master = db.findMaster(macro)
    if master is None:
        raise RuntimeError(f"{path} has no master {macro}")
    return view(master, db.getTech().getDbUnitsPerMicron())


def layers(side):
    names = {layer for _, _, shapes in side["pins"].values() for layer, _ in shapes}
    return names | {layer for layer, _ in side["obstructions"]}


def describe_outline(outline):
    width, height, x, y, kind, symmetry = outline
    return f"{width / 1000:.3f} x {height / 1000:.3f} um at ({x / 1000:g}, {y / 1000:g}), {kind}, symmetry {symmetry or 'none'}"


# COMPARISON
def inside(shape, outer):
    return outer[0] <= shape[0] and outer[1] <= shape[1] and shape[2] <= outer[2] and shape[3] <= outer[3]


def compare(label, reference, candidate, result):
    result(reference["outline"] == candidate["outline"],
           f"{label}/outline: {describe_outline(candidate['outline'])}"
           + ("" if reference["outline"] == candidate["outline"]
              else f", against {describe_outline(reference['outline'])}"))

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    added = sorted(set(candidate["pins"]) - set(reference["pins"]))
    changed = sorted(name for name in set(reference["pins"]) & set(candidate["pins"])
                     if reference["pins"][name] != candidate["pins"][name])
    problems = [f"{len(missing)} missing", f"{len(added)} added", f"{len(changed)} with another direction, kind or shape"]
    result(not (missing or added or changed),
           f"{label}/pins: {len(candidate['pins'])} pins, " + ", ".join(problems))
    for name in (missing + added + changed)[:20]:
        print(f"      {name}")

    reference_layers = layers(reference)
    candidate_layers = layers(candidate)
    result(reference_layers == candidate_layers, f"{label}/layers: {' '.join(sorted(candidate_layers))}"
           + ("" if reference_layers == candidate_layers else f", against {' '.join(sorted(reference_layers))}"))

    # The abstract's obstruction is the bounding box of the partition's own shapes, so an ECO that reroutes a wire
    # near the edge can shrink it. The top routed around the frozen obstruction, so a smaller one keeps its
    # layout legal, and only a shape reaching outside the frozen ones on its layer is a miss.
    outside = sorted((layer, shape) for layer, shape in candidate["obstructions"]
                     if not any(layer == frozen_layer and inside(shape, frozen_shape)
                                for frozen_layer, frozen_shape in reference["obstructions"]))
    smaller = len(candidate["obstructions"] - reference["obstructions"]) - len(outside)
    result(not outside, f"{label}/obstructions: {len(candidate['obstructions'])} shapes, {len(outside)} outside "
           f"the frozen ones, {smaller} inside them but smaller")
    for layer, shape in outside[:20]:
        print(f"      {layer} {' '.join(f'{v / 1000:g}' for v in shape)}")

    if reference["order"] != candidate["order"] and set(reference["order"]) == set(candidate["order"]):
        print(f"note  {label}: the pins are listed in another order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", default=str(KIT / "lef" / "asap7_tech_1x_201209.lef"), help="technology LEF")
    parser.add_argument("--macro", default="lpm_lane")
    parser.add_argument("--frozen", required=True, help="the frozen partition's abstract")
    parser.add_argument("--eco", required=True, help="the ECO partition's abstract")
    parser.add_argument("--database", help="a database built with the frozen abstract, whose master is compared too")
    parser.add_argument("--name", default="lane-abstract")
    args = parser.parse_args()

    misses = 0

    def result(ok, text):
        nonlocal misses
        misses += not ok
        print(f"{'ok   ' if ok else 'MISS '} {text}")

    def finish():
        print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
        sys.exit(1 if misses else 0)

    for path in [args.tech, args.frozen, args.eco] + ([args.database] if args.database else []):
        if not Path(path).is_file():
            result(False, f"{path}: no such file")
    if misses:
        finish()

    try:
        eco = from_lef(args.tech, args.eco, args.macro)
        compare("abstract", from_lef(args.tech, args.frozen, args.macro), eco, result)
        if args.database:
            compare("database", from_database(args.database, args.macro), eco, result)
    except Exception as error:
        result(False, f"{args.name}: {error}")
    finish()


if __name__ == "__main__":
    main()
