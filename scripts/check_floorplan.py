#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Utilization may rise this much above the target through repair buffers and resizing, and fall this much below it
# through snapping the outline to its grid.
UTILIZATION_ABOVE = 12.0
UTILIZATION_BELOW = 3.0


def settings(level):
    values = {}
    for name in ("common.mk", f"{level}.mk"):
        for line in (ROOT / "flow" / "config" / name).read_text().splitlines():
            match = re.match(r"^export\s+([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def rerun_in_openroad():
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]])
    sys.exit(result.returncode if result.returncode != 0 else 0)


try:
    import odb
except ImportError:
    if __name__ == "__main__":
        rerun_in_openroad()
    raise


def load(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        # A DEF is read against the kit's LEFs, in place.
        lefs = [KIT / "lef" / "asap7_tech_1x_201209.lef"]
        lefs += [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [KIT / "lef" / "fakeram_256x64.lef", KIT / "lef" / "fakeram_256x128.lef"]
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    block = db.getChip().getBlock()
    return db, block


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.misses = []
        self.passes = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, what):
        (self.passes if condition else self.misses).append(what)


def macro_insts(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


# UTILIZATION
def check_utilization(check, level, config):
    block = check.block
    core = block.getCoreArea()
    core_area = check.um(core.dx()) * check.um(core.dy())
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = check.um(master.getWidth()) * check.um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not is_physical(master):
            cell_area += area
    free = core_area - macro_area
    if level == "lpm_top":
        # The top's region is the rows that the partitions' keep-outs leave, less the plain channels.
        blockages = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
        free = 0.0
        for row in block.getRows():
            box = row.getBBox()
            free += check.um(box.dx()) * check.um(box.dy())
            for blocked in blockages:
                width = min(box.xMax(), blocked.xMax()) - max(box.xMin(), blocked.xMin())
                height = min(box.yMax(), blocked.yMax()) - max(box.yMin(), blocked.yMin())
                if width > 0 and height > 0:
                    free -= check.um(width) * check.um(height)
    target = float(config["CORE_UTILIZATION"])
    utilization = 100.0 * cell_area / free
    check.expect(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"utilization {utilization:.1f}% against a target of {target:.0f}%")


# KEEP-OUTS
def check_keepouts(check, config):
    block = check.block
    halo = round(float(config["MACRO_HALO"]) * check.dbu)
    rows = [row.getBBox() for row in block.getRows()]
    for inst in macro_insts(block):
        box = inst.getBBox()
        x0, y0 = box.xMin() - halo, box.yMin() - halo
        x1, y1 = box.xMax() + halo, box.yMax() + halo
        crossing = [r for r in rows if r.xMin() < x1 and x0 < r.xMax() and r.yMin() < y1 and y0 < r.yMax()]
        check.expect(not crossing, f"{inst.getName()}: no row within its {config['MACRO_HALO']} um keep-out")


# PIN SIDES
def expected_side(level, name):
    if level == "lpm_lane":
        return "top" if name.startswith("lk_") else "bottom"
    if level == "lpm_engine":
        return "left"
    match = re.match(r"^lk([0-3])_", name)
    if match:
        return "top" if int(match.group(1)) < 2 else "bottom"
    return "right" if name.startswith("ring_out_") else "left"


def check_pins(check, level):
    block = check.block
    wrong = []
    for bterm in signal_bterms(block):
        if not bterm.getBPins():
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        side = pin_side(block, bterm)
        if side != expected_side(level, bterm.getName()):
            wrong.append(f"{bterm.getName()} on the {side} edge")
    check.expect(not wrong, "pin sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))
    if level == "lpm_top":
        # Each lane's pipe ports sit on the die edge straight across from the lane.
        for index in range(4):
            lane = block.findInst(f"u_lane{index}")
            if lane is None:
                check.expect(False, f"u_lane{index} present")
                continue
            box = lane.getBBox()
            outside = [b.getName() for b in signal_bterms(block) if b.getName().startswith(f"lk{index}_")
                       and not box.xMin() <= (b.getBBox().xMin() + b.getBBox().xMax()) // 2 <= box.xMax()]
            check.expect(not outside, f"lane {index} pipe pins across from the lane" +
                         (": " + ", ".join(outside[:4]) if outside else ""))


# MACRO ORIENTATION
def pins_face(inst):
    # The side of the macro on which its signal pins lie, after its orientation.
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean < centre else "east"


def check_orientation(check, level):
    block = check.block
    macros = macro_insts(block)
    if level == "lpm_top":
        for index, orient in ((0, "R0"), (1, "R0"), (2, "MX"), (3, "MX")):
            lane = block.findInst(f"u_lane{index}")
            check.expect(lane is not None and lane.getOrient() == orient, f"u_lane{index} placed {orient}")
        engine = block.findInst("u_engine")
        check.expect(engine is not None and engine.getOrient() == "R0", "u_engine placed R0")
        return
    # Every SRAM's pins face the pins of another SRAM across the logic between them.
    for inst in macros:
        box = inst.getBBox()
        face = pins_face(inst)
        ahead = []
        for other in macros:
            if other is inst:
                continue
            other_box = other.getBBox()
            overlap = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
            if overlap <= 0:
                continue
            if face == "east" and other_box.xMin() >= box.xMax():
                ahead.append((other_box.xMin() - box.xMax(), other))
            if face == "west" and other_box.xMax() <= box.xMin():
                ahead.append((box.xMin() - other_box.xMax(), other))
        facing = False
        if ahead:
            gap, other = min(ahead, key=lambda item: item[0])
            facing = pins_face(other) == {"east": "west", "west": "east"}[face]
        check.expect(facing, f"{inst.getName()} ({inst.getOrient()}) has its pins facing another SRAM's pins")


# SCAN
def check_scan(check):
    block = check.block
    plain = []
    floating = []
    scan = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan += 1
            for pin in ("SE", "SI"):
                iterm = inst.findITerm(pin)
                if iterm is None or iterm.getNet() is None:
                    floating.append(f"{inst.getName()}/{pin}")
        elif re.match(r"^(DFF|SDFL|DHL|DLL)", name):
            plain.append(inst.getName())
    check.expect(scan > 0 and not plain, f"scan flops: {scan} swapped, {len(plain)} left plain" +
                 (" (" + ", ".join(plain[:4]) + ")" if plain else ""))
    check.expect(not floating, f"scan enable and scan input connected on every scan flop" +
                 (": " + ", ".join(floating[:4]) if floating else ""))


# ROUTING LAYERS
def check_layers(check, level, config):
    block = check.block
    planned = "M7" if level == "lpm_top" else "M6"
    check.expect(config.get("MAX_ROUTING_LAYER") == planned,
                 f"maximum routing layer {config.get('MAX_ROUTING_LAYER')} in the flow settings, planned {planned}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(planned).getRoutingLevel()
    high = []
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.append(f"net {net.getName()} on {layer.getName()}")
                break
    check.expect(not high, f"signal pins and wires at or below {planned}" + (": " + ", ".join(high[:4]) if high else ""))
    supply_planned = "M9" if level == "lpm_top" else "M6"
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    check.expect(supply_layers == {supply_planned},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, planned {supply_planned}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL DATABASE (.odb or .def)")
    level, path = sys.argv[1], Path(sys.argv[2])
    if level not in ("lpm_lane", "lpm_engine", "lpm_top"):
        sys.exit(f"unknown level {level}")
    if not path.exists():
        sys.exit(f"{path}: no such database")
    config = settings(level)
    db, block = load(path)
    if block is None or block.getName() != level:
        sys.exit(f"{path}: holds no block {level}")
    check = Check(block)

    check_utilization(check, level, config)
    check_keepouts(check, config)
    check_pins(check, level)
    check_orientation(check, level)
    check_scan(check)
    check_layers(check, level, config)

    for line in check.passes:
        print(f"ok    {line}")
    for line in check.misses:
        print(f"MISS  {line}")
    print(f"{level}: {len(check.misses)} of {len(check.misses) + len(check.passes)} floorplan checks missed")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
