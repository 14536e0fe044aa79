#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOP = "lpm_top"
LANE = "lpm_lane"
PIPE_PORTS = ("lk[0-3]_req_*", "lk[0-3]_res_*")
BUFFER = re.compile(r"^(BUFx\w+|HB\w+)_ASAP7_75t_(R|L|SL)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_TT_nldm_\w+\.lib(\.gz)?$")
LIBERTY_ITEM = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)
NET_TYPES = ("wire", "tri", "wand", "wor", "supply0", "supply1")

Pin = namedtuple("Pin", "instance master name")


class NetlistError(Exception):
    pass


def bit_name(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


def span(first, last):
    return range(first, last - 1, -1) if first >= last else range(first, last + 1)


# STRUCTURAL VERILOG
class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        self.index = 0
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                self.fail(f"unexpected {text[position:position + 20]!r}", position)
            if match.lastgroup not in ("space", "comment", "attribute"):
                self.tokens.append((match.lastgroup, match.group(), position))
            position = match.end()

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][:2]
        return (None, None)

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index][:2]
        self.index += 1
        return token

    def expect(self, symbol):
        kind, value = self.peek()
        if value != symbol or kind not in ("symbol", "word"):
            self.fail(f"expected {symbol!r}, found {value!r}")
        self.index += 1

    def accept(self, symbol):
        kind, value = self.peek()
        if kind in ("symbol", "word") and value == symbol:
            self.index += 1
            return True
        return False

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "word":
            self.index -= 1
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.index -= 1
            self.fail(f"expected an index, found {value!r}")
        return int(value)

    def bit_range(self):
        if not self.accept("["):
            return None
        first = self.integer()
        self.expect(":")
        last = self.integer()
        self.expect("]")
        return first, last

    def names(self):
        found = [self.identifier()]
        while self.accept(","):
            found.append(self.identifier())
        self.expect(";")
        return found

    # An expression is kept as a flat list of parts, most significant first: (name, select) for a net,
    # where select is None, an index or a range, and (None, width) for a constant.
    def expression(self):
        if self.accept("{"):
            if self.peek()[0] == "number":
                self.fail("replication is not read")
            parts = self.expression()
            while self.accept(","):
                parts += self.expression()
            self.expect("}")
            return parts
        kind, value = self.peek()
        if kind == "number":
            self.index += 1
            size = value.split("'")[0] if "'" in value else ""
            return [(None, int(size) if size else 1)]
        name = self.identifier()
        if not self.accept("["):
            return [(name, None)]
        first = self.integer()
        if self.accept(":"):
            last = self.integer()
            self.expect("]")
            return [(name, (first, last))]
        self.expect("]")
        return [(name, first)]

    def skip_parentheses(self):
        self.expect("(")
        depth = 1
        while depth:
            kind, value = self.take()
            if kind == "symbol" and value in "()":
                depth += 1 if value == "(" else -1


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                   # name: (direction, range)
        self.vectors = {}                 # name: range
        self.instances = []               # (master, instance, [(pin, parts)])
        self.assigns = []

    def bits(self, parts):
        keys = []
        for name, select in parts:
            if name is None:
                keys += [None] * select
            elif select is None and name in self.vectors:
                keys += [(name, index) for index in span(*self.vectors[name])]
            elif isinstance(select, tuple):
                keys += [(name, index) for index in span(*select)]
            else:
                keys.append((name, select))
        return keys

    def port_bits(self, name):
        bit_range = self.ports[name][1]
        return [(name, index) for index in span(*bit_range)] if bit_range else [(name, None)]


def read_module(path, wanted):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot be read: {error}")
    reader = Reader(text)
    while reader.peek()[0] is not None:
        reader.expect("module")
        name = reader.identifier()
        if name == wanted:
            return read_body(reader, Module(name))
        while not reader.accept("endmodule"):
            reader.take()
    raise NetlistError(f"holds no module {wanted}")


def read_body(reader, module):
    order = []
    if reader.accept("("):
        if not reader.accept(")"):
            order.append(reader.identifier())
            while reader.accept(","):
                order.append(reader.identifier())
            reader.expect(")")
    reader.expect(";")

    while not reader.accept("endmodule"):
        kind, word = reader.peek()
        if kind == "word" and word in ("input", "output", "inout"):
            reader.index += 1
            reader.accept("wire")
            bit_range = reader.bit_range()
            for name in reader.names():
                module.ports[name] = (word, bit_range)
                if bit_range:
                    module.vectors[name] = bit_range
        elif kind == "word" and word in NET_TYPES:
            reader.index += 1
            bit_range = reader.bit_range()
            for name in reader.names():
                if bit_range:
                    module.vectors[name] = bit_range
        elif kind == "word" and word == "assign":
            reader.index += 1
            while True:
                target = reader.expression()
                reader.expect("=")
                module.assigns.append((target, reader.expression()))
                if not reader.accept(","):
                    break
            reader.expect(";")
        elif kind in ("word", "escaped"):
            master = reader.identifier()
            if reader.peek()[1] == "#":
                reader.index += 1
                reader.skip_parentheses()
            instance = reader.identifier()
            connections = []
            reader.expect("(")
            if not reader.accept(")"):
                while True:
                    if not reader.accept("."):
                        reader.fail(f"{instance}: only named connections are read")
                    pin = reader.identifier()
                    reader.expect("(")
                    parts = [] if reader.peek()[1] == ")" else reader.expression()
                    reader.expect(")")
                    connections.append((pin, parts))
                    if not reader.accept(","):
                        break
                reader.expect(")")
            reader.expect(";")
            module.instances.append((master, instance, connections))
        else:
            reader.fail(f"unexpected {word!r}")

    missing = [name for name in order if name not in module.ports]
    if missing:
        raise NetlistError(f"module {module.name}: port {missing[0]} has no direction")
    return module


# CONNECTIVITY
class Nets:
    def __init__(self, module, hierarchy):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            targets, sources = module.bits(target), module.bits(source)
            if len(targets) != len(sources):
                raise NetlistError(f"assign of {len(sources)} bits to {len(targets)}")
            for first, second in zip(targets, sources):
                if first and second and self.find(first) != self.find(second):
                    self.parent[self.find(first)] = self.find(second)

        self.pins = {}
        for master, instance, connections in module.instances:
            for pin, parts in connections:
                keys = module.bits(parts)
                if master in hierarchy and pin in hierarchy[master].ports:
                    names = hierarchy[master].port_bits(pin)
                    if len(names) != len(keys):
                        raise NetlistError(f"{instance}.{pin} joins {len(keys)} bits and {master} declares "
                                           f"{len(names)}")
                elif len(keys) == 1:
                    names = [(pin, None)]
                else:
                    names = [(pin, index) for index in reversed(range(len(keys)))]
                for key, name in zip(keys, names):
                    if key:
                        self.pins.setdefault(self.find(key), []).append(Pin(instance, master, name))

        self.ports = {}
        for name in module.ports:
            for key in module.port_bits(name):
                self.ports.setdefault(self.find(key), []).append(key)

    def find(self, key):
        while key in self.parent:
            key = self.parent[key]
        return key

    def on_net(self, key):
        root = self.find(key)
        others = [port for port in self.ports.get(root, []) if port != key]
        return self.pins.get(root, []), others


def pin_text(pin):
    return f"{pin.master} {pin.instance}.{bit_name(pin.name)}"


def liberty_directions(masters):
    flavors = {FLAVORS[match.group(1)] for match in map(STANDARD_CELL.match, masters) if match}
    directions = {}
    for path in sorted((KIT / "lib" / "NLDM").glob("*")):
        match = LIBERTY.match(path.name)
        if not match or match.group(1) not in flavors:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            text = library.read()
        cell = pin = None
        for group, name, direction in LIBERTY_ITEM.findall(text):
            if group == "cell":
                cell, pin = name, None
            elif group:
                pin = name
            elif cell and pin:
                directions[cell, pin] = direction
    return directions


# LANE PIN CHECK
def lane_pin_misses(key, lane, directions):
    direction = lane.module.ports[key[0]][0]
    pins, ports = lane.on_net(key)
    misses = []
    loads, drivers = [], []
    for pin in pins:
        pin_direction = directions.get((pin.master, bit_name(pin.name)))
        if pin_direction == "input":
            loads.append(pin)
        elif pin_direction == "output":
            drivers.append(pin)
        else:
            misses.append(f"{pin_text(pin)} has no direction in the kit's Liberty")
    for port in ports:
        if lane.module.ports[port[0]][0] == "output":
            misses.append(f"reaches lane output {bit_name(port)} with no cell between")
        else:
            misses.append(f"joins lane input {bit_name(port)}")

    if direction == "input":
        if not loads:
            misses.append("has no load")
        for pin in loads:
            if not BUFFER.match(pin.master):
                misses.append(f"load {pin_text(pin)} is not a buffer or delay cell")
        for pin in drivers:
            misses.append(f"is also driven by {pin_text(pin)}")
    elif direction == "output":
        if not drivers:
            misses.append("has no driver")
        elif len(drivers) > 1:
            misses.append(f"has {len(drivers)} drivers")
        for pin in drivers:
            if not BUFFER.match(pin.master):
                misses.append(f"driver {pin_text(pin)} is not a buffer or delay cell")
    else:
        misses.append(f"is declared {direction}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=str(ROOT / "build/lpm_top/final.v"), help="the top's routed netlist")
    parser.add_argument("--lane", default=str(ROOT / "build/lpm_lane/final.v"), help="the lane's routed netlist")
    parser.add_argument("--name", default="port-buffers")
    args = parser.parse_args()

    misses = 0

    def miss(text):
        nonlocal misses
        misses += 1
        print(f"MISS  {text}")

    def finish(passed, total, lane_pins):
        print(f"{args.name}: {passed} of {total} pipe ports ok through {lane_pins} lane pins, "
              f"{misses} {'miss' if misses == 1 else 'misses'}")
        print(f"CHECK {'FAIL' if misses else 'PASS'} {args.name}")
        sys.exit(1 if misses else 0)

    # NETLISTS
    modules = {}
    for name, path in ((TOP, args.top), (LANE, args.lane)):
        try:
            modules[name] = read_module(path, name)
        except NetlistError as error:
            miss(f"{path}: {error}")
    if len(modules) < 2:
        finish(0, 0, 0)
    try:
        top = Nets(modules[TOP], {LANE: modules[LANE]})
        lane = Nets(modules[LANE], {})
    except NetlistError as error:
        miss(f"{error}")
        finish(0, 0, 0)

    # PIPE PORTS AT THE TOP
    pipe_ports = []
    for pattern in PIPE_PORTS:
        found = sorted(name for name in modules[TOP].ports if fnmatch.fnmatchcase(name, pattern))
        if not found:
            miss(f"{TOP}: no port matches {pattern}")
        pipe_ports += [name for name in found if name not in pipe_ports]

    reached = {}                          # lane pin: top ports that reach it
    clean = []
    for key in (key for name in pipe_ports for key in modules[TOP].port_bits(name)):
        direction = modules[TOP].ports[key[0]][0]
        pins, ports = top.on_net(key)
        lane_pins = [pin for pin in pins if pin.master == LANE]
        others = [pin_text(pin) for pin in pins if pin.master != LANE] + [f"port {bit_name(port)}" for port in ports]
        if len(lane_pins) == 1 and others:
            miss(f"{TOP} {bit_name(key)}: joins {' and '.join(others)} besides {pin_text(lane_pins[0])}")
            continue
        if len(lane_pins) != 1:
            miss(f"{TOP} {bit_name(key)}: joins {' and '.join([f'{len(lane_pins)} {LANE} pins'] + others)}")
            continue
        lane_pin = lane_pins[0].name
        if lane_pin[0] not in modules[LANE].ports:
            miss(f"{TOP} {bit_name(key)}: {pin_text(lane_pins[0])} is not a port of {LANE} in {args.lane}")
            continue
        lane_direction = modules[LANE].ports[lane_pin[0]][0]
        if lane_direction != direction:
            miss(f"{TOP} {bit_name(key)}: {direction} joins the {lane_direction} {pin_text(lane_pins[0])}")
            continue
        reached.setdefault(lane_pin, []).append(key)
        clean.append(key)

    total = sum(len(modules[TOP].port_bits(name)) for name in pipe_ports)
    if not total:
        miss(f"{TOP}: no pipe port checked")

    # BUFFERS INSIDE THE LANE
    masters = {pin.master for key in reached for pin in lane.on_net(key)[0]}
    directions = liberty_directions(masters)
    failed = set()
    for key in sorted(reached, key=lambda key: (key[0], -1 if key[1] is None else key[1])):
        found = lane_pin_misses(key, lane, directions)
        for text in found:
            miss(f"{LANE} {bit_name(key)}: {text}")
        if found:
            failed.update(reached[key])

    finish(len(clean) - len(failed), total, len(reached))


if __name__ == "__main__":
    main()
