#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import compile_function, read_dump, read_liberty, read_verilog, truth_table, verilog_function  # noqa

REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
VECTOR_BITS = 2048
MASK = (1 << VECTOR_BITS) - 1
BUFFER_TABLE = 0b10


def plain(name):
    # The database escapes brackets that are part of a name, and Verilog netlists do not.
    return name.replace("\\", "")


def register_name(instance):
    instance = plain(instance)
    match = REGISTER_SUFFIX.match(instance)
    return match.group(1) if match else instance


# DESIGN GRAPH
# Every net gets one driver: an input port or an output pin. Cells that hold state (flops, clock gates, macros)
# cut the graph. Their outputs are sources named by register or instance, and their inputs, with the output
# ports, are endpoints.


class Design:
    def __init__(self, netlist, library, label):
        self.label = label
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.combinational = {}
        self.state = {}
        alias = dict(netlist.aliases)

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.resolve = resolve
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for name, (cell_type, pins) in netlist.instances.items():
            cell = library.get(cell_type)
            if cell is None:
                if pins:
                    raise SystemExit(f"{label}: no Liberty cell {cell_type} for {name}")
                continue
            if cell.sequential or any(function is None for function in cell.outputs.values()):
                self.state[name] = cell
            else:
                self.combinational[name] = cell
            for pin, net in list(pins.items()):
                net = resolve(net)
                pins[pin] = net
                if pin in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f"{label}: {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f"{label}: {cell_type} has no pin {pin} ({name})")
        for bit, direction in netlist.ports.items():
            if direction == "output":
                self.loads[resolve(bit)].append(("port", bit))
        self.functions = {}
        self.tables = {}
        for cell in {cell.name: cell for cell in self.combinational.values()}.values():
            for pin, text in cell.outputs.items():
                self.functions[cell.name, pin] = compile_function(text, cell.inputs)
                self.tables[cell.name, pin] = truth_table(self.functions[cell.name, pin], len(cell.inputs))
        self.registers = {register_name(name): name for name in self.state}

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def cell_type(self, instance):
        return self.netlist.instances[instance][0]

    def source_name(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return f"port:{driver[1]}"
        _, instance, pin = driver
        if instance in self.state:
            return f"out:{register_name(instance)}/{pin}"
        return None

    def is_buffer(self, instance, pin):
        cell = self.combinational.get(instance)
        return cell is not None and len(cell.inputs) == 1 and self.tables[cell.name, pin] == BUFFER_TABLE

    def endpoints(self, clocks=False):
        # Endpoint name -> net that it reads. Clock pins are left out unless asked for.
        result = {}
        for instance, cell in self.state.items():
            for pin, net in self.pins(instance).items():
                if pin in cell.inputs and (clocks or pin not in cell.clocks):
                    result[f"in:{register_name(instance)}/{pin}"] = net
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                result[f"port:{plain(bit)}"] = self.resolve(bit)
        return result

    # STRUCTURAL KEYS
    # Both designs intern their keys in one table, so equal keys mean equal functions of the same named sources.
    # A buffer passes its input's key through, so the repair buffers of a routed database hide no match.
    def keys(self, intern):
        key_of = {}

        def key(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in key_of:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    key_of[current] = intern.setdefault(("const", current), len(intern))
                    stack.pop()
                    continue
                source = self.source_name(current)
                driver = self.driver.get(current)
                if source is not None or driver is None:
                    label = plain(source) if source is not None else ("undriven", self.label, current)
                    key_of[current] = intern.setdefault(label, len(intern))
                    stack.pop()
                    continue
                _, instance, pin = driver
                cell = self.combinational[instance]
                inputs = [self.pins(instance).get(name) for name in cell.inputs]
                missing = [net for net in inputs if net is not None and net not in key_of]
                if missing:
                    stack.extend(missing)
                    continue
                if self.is_buffer(instance, pin):
                    key_of[current] = key_of[inputs[0]]
                else:
                    label = (self.tables[cell.name, pin], len(cell.inputs), tuple(key_of.get(net, -1) for net in inputs))
                    key_of[current] = intern.setdefault(label, len(intern))
                stack.pop()
            return key_of[net]

        return key

    # SIMULATION
    # Random words on every named source, the same in both designs
    def simulate(self, values):
        value_of = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value_of:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    value_of[current] = 0 if current == "1'b0" else MASK
                    stack.pop()
                    continue
                source = self.source_name(current)
                driver = self.driver.get(current)
                if source is not None or driver is None:
                    value_of[current] = values(plain(source) if source is not None else f"undriven:{current}")
                    stack.pop()
                    continue
                _, instance, pin = driver
                cell = self.combinational[instance]
                inputs = [self.pins(instance).get(name) for name in cell.inputs]
                missing = [net for net in inputs if net is not None and net not in value_of]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = [value_of[net] if net is not None else 0 for net in inputs]
                value_of[current] = self.functions[cell.name, pin](arguments, MASK)
                stack.pop()
            return value_of[net]

        return value

    def cone(self, nets):
        # Combinational instances between the nets and their sources
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] != "pin" or driver[1] not in self.combinational:
                continue
            instance = driver[1]
            found.add(instance)
            for pin in self.combinational[instance].inputs:
                if self.pins(instance).get(pin) is not None:
                    stack.append(self.pins(instance)[pin])
        return found


# EQUIVALENCE OF RESTRUCTURED CONES
# Endpoints whose cones differ in structure but not under random simulation are proved equal by Yosys. Each design's
# cones are written as assignments over the named sources, and equiv_simple proves each endpoint on its own.


def cone_assignments(design, ends, names, prefix, held=None):
    held = held or {}
    wires = {}

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        source = design.source_name(net)
        if source is not None or design.driver.get(net) is None:
            label = plain(source) if source is not None else f"undriven:{design.label}:{net}"
            if label in held:
                return f"1'b{held[label]}"
            return names.setdefault(label, f"s{len(names)}")
        if net not in wires:
            wires[net] = f"{prefix}{len(wires)}"
        return wires[net]

    lines = []
    for instance in sorted(design.cone(ends.values())):
        cell = design.combinational[instance]
        pins = design.pins(instance)
        inputs = [wire(pins[pin]) if pins.get(pin) is not None else "1'b0" for pin in cell.inputs]
        for pin, text in cell.outputs.items():
            if pins.get(pin) is not None:
                lines.append(f"  assign {wire(pins[pin])} = {verilog_function(text, cell.inputs, inputs)};")
    # Each endpoint leaves through an XOR with a free input, because equiv_make cuts every wire that it pairs,
    # and an endpoint wire that other cones also read would then be taken as equal in their proofs.
    outputs = []
    for end, net in sorted(ends.items()):
        outputs.append(names.setdefault(end, f"e{len(names)}"))
        lines.append(f"  assign {outputs[-1]} = {wire(net)} ^ {names.setdefault('separator', 's_separator')};")
    return outputs, list(wires.values()), lines


def prove(frozen, patched, frozen_ends, patched_ends, work, held=None):
    names = {}
    sides = [("frozen", cone_assignments(frozen, frozen_ends, names, "f", held)),
             ("patched", cone_assignments(patched, patched_ends, names, "p", held))]
    # Both modules take every source as a port, since equiv_make pairs ports by name.
    inputs = sorted(name for name in names.values() if name.startswith("s"))
    for module, (outputs, wires, lines) in sides:
        with open(work / f"{module}_cones.v", "w") as handle:
            handle.write(f"module {module} ({', '.join(inputs + outputs)});\n")
            handle.writelines(f"  input {name};\n" for name in inputs)
            handle.writelines(f"  output {name};\n" for name in outputs)
            handle.writelines(f"  wire {name};\n" for name in wires)
            handle.write("\n".join(lines) + "\nendmodule\n")
    with open(work / "prove_ports.txt", "w") as handle:
        handle.writelines(f"{port} {label}\n" for label, port in sorted(names.items(), key=lambda item: item[1]))
    script = work / "prove.ys"
    script.write_text(f"read_verilog {work / 'frozen_cones.v'}\nread_verilog {work / 'patched_cones.v'}\n"
                      "proc\nequiv_make frozen patched equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log_path = work / "prove.log"
    log_path.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script)], capture_output=True, text=True)
    log = log_path.read_text() if log_path.exists() else ""
    total = re.search(r"Found (\d+) \$equiv cells", log)
    if result.returncode != 0 or total is None or int(total.group(1)) != len(patched_ends):
        raise SystemExit(f"yosys proof of {len(patched_ends)} endpoints failed (exit {result.returncode}), "
                         f"see {log_path}\n{result.stderr}")
    by_port = {port: end for end, port in names.items() if port.startswith("e")}
    return {by_port[port] for port in re.findall(r"Unproven \$equiv \S+: \\?(e\d+)", log)}


# DATABASE EDITS
# Changed endpoints take the patched cone. A patched net whose key some database net already has is read from that
# net, and every other patched cell is added. Cells that only the replaced cones used are removed.


class Edits:
    def __init__(self, database, patched, keys):
        self.database = database
        self.patched = patched
        self.database_key, self.patched_key = keys
        self.cells = {}            # new instance -> (master, {pin: net reference}, patched name)
        self.nets = {}             # patched net -> net reference
        self.reused = set()        # database nets that new cells read
        self.representative = {}
        roots = defaultdict(list)
        for net, driver in database.driver.items():
            if driver[0] == "pin" and database.is_buffer(driver[1], driver[2]):
                continue
            roots[self.database_key(net)].append(net)
        fanout = defaultdict(list)
        for net in database.driver:
            fanout[self.database_key(net)].append(net)
        for key, nets in roots.items():
            net = nets[0]
            if database.driver[net][0] == "port":
                # An input is read behind its port buffer, where its other loads are.
                net = max(fanout[key], key=lambda other: (len(database.loads[other]), other != nets[0]))
            self.representative[key] = net

    def net(self, patched_net):
        if patched_net in self.nets:
            return self.nets[patched_net]
        stack = [patched_net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            reference = self.lookup(current)
            if reference is not None:
                self.nets[current] = reference
                stack.pop()
                continue
            _, instance, pin = self.patched.driver[current]
            cell = self.patched.combinational[instance]
            pins = self.patched.pins(instance)
            missing = [pins[name] for name in cell.inputs if pins.get(name) is not None and pins[name] not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            name = new_instance_name(instance)
            connections = {name_in: self.nets[pins[name_in]] for name_in in cell.inputs if pins.get(name_in)}
            for name_out in cell.outputs:
                if pins.get(name_out) is not None:
                    connections[name_out] = ("new", new_net_name(pins[name_out]))
                    self.nets[pins[name_out]] = ("new", new_net_name(pins[name_out]))
            self.cells[name] = (self.patched.cell_type(instance), connections, instance)
            stack.pop()
        return self.nets[patched_net]

    def lookup(self, patched_net):
        driver = self.patched.driver.get(patched_net)
        if driver is None:
            raise SystemExit(f"patched net {patched_net} has no driver")
        source = self.patched.source_name(patched_net)
        if source is not None and source.startswith("out:"):
            register, pin = source[4:].rsplit("/", 1)
            if register not in self.database.registers:
                return ("new", new_net_name(patched_net))
            instance = self.database.registers[register]
            net = self.database.pins(instance).get(pin)
            if net is None:
                return ("pin", instance, pin)
            self.reused.add(net)
            return ("db", net)
        key = self.patched_key(patched_net)
        if source is None and not self.patched.combinational[driver[1]].inputs:
            # Tie cells are added beside their loads, so no tie net spans the block.
            return None
        if key in self.representative:
            net = self.representative[key]
            self.reused.add(net)
            return ("db", net)
        if source is not None:
            raise SystemExit(f"source {source} of the patched design is not in the database")
        return None


def new_instance_name(patched_instance):
    return "eco_" + re.sub(r"[^\w]", "_", plain(patched_instance)).strip("_")


def new_net_name(patched_net):
    return "eco_net_" + re.sub(r"[^\w]", "_", plain(patched_net)).strip("_")


def escape(name):
    # A new register takes the patched netlist's name, with its brackets escaped as the database stores them.
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def reference_text(reference):
    kind = reference[0]
    if kind == "pin":
        return f"{{pin {{{reference[1]}}} {{{reference[2]}}}}}"
    return f"{{{kind} {{{reference[1]}}}}}"


# EQUIVALENCE OF THE RESULT
# The final netlist against the patched one, register by register and with clocks, in functional mode: scan_en
# is held at 0, every scan flop's enable must then read 0, and the scan inputs and outputs are left out, since
# scan was added after synthesis. Every endpoint goes to Yosys, equal structures included.


def check(patched, layout, work, say):
    held = {"port:scan_en": 0}
    patched_ends = patched.endpoints(clocks=True)
    layout_ends = {}
    scan = []
    for end, net in layout.endpoints(clocks=True).items():
        register, _, pin = end.rpartition("/")
        if end.startswith("port:scan_out") or (pin == "SI" and f"{register}/D" in patched_ends):
            scan.append(end)
        elif pin == "SE" and f"{register}/D" in patched_ends:
            layout_ends[end] = net
            patched_ends[end] = "1'b0"
        else:
            layout_ends[end] = net
    for end in [end for end in patched_ends if end.startswith("port:scan_out")]:
        del patched_ends[end]
    missing = sorted(set(patched_ends) - set(layout_ends))
    extra = sorted(set(layout_ends) - set(patched_ends))
    registers = set(patched.registers) == set(layout.registers)
    common = sorted(set(patched_ends) & set(layout_ends))
    unproven = prove(layout, patched, {end: layout_ends[end] for end in common},
                     {end: patched_ends[end] for end in common}, work, held)
    say(f"registers and macros: {len(patched.registers)} patched, {len(layout.registers)} in the layout, "
        f"{'the same names' if registers else 'different names'}")
    say(f"endpoints: {len(common)} compared with scan_en held at 0, {len(common) - len(unproven)} proved equal, "
        f"{len(unproven)} not proved, {len(scan)} scan inputs and outputs left out")
    for end in missing:
        say(f"MISS  {end}: not in the layout")
    for end in extra:
        say(f"MISS  {end}: not in the patched netlist")
    for end in sorted(unproven):
        say(f"MISS  {end}: not proved equal")
    passed = registers and not missing and not extra and not unproven
    say(f"equivalence {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", help="connectivity dump of the frozen routed database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="Tcl edit list for the database")
    parser.add_argument("--check", help="final netlist to prove equal to the patched one, with scan_en held at 0")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = open(work / ("equiv.txt" if args.check else "cones.txt"), "w")

    def say(text=""):
        print(text)
        print(text, file=report)

    library = read_liberty(args.libs)
    patched = Design(read_verilog(args.patched, library), library, "patched")
    if args.check:
        layout = Design(read_verilog(args.check, library), library, "layout")
        sys.exit(check(patched, layout, work, say))
    frozen = Design(read_verilog(args.frozen, library), library, "frozen")

    # REGISTERS BY NAME
    added = sorted(set(patched.registers) - set(frozen.registers))
    removed = sorted(set(frozen.registers) - set(patched.registers))

    # ENDPOINTS
    # Kept when the structural keys agree or Yosys proves the cones equal, changed otherwise.
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    intern = {}
    frozen_key = frozen.keys(intern)
    patched_key = patched.keys(intern)
    generator = random.Random(1)
    source_values = {}

    def values(label):
        if label not in source_values:
            source_values[label] = generator.getrandbits(VECTOR_BITS)
        return source_values[label]

    frozen_value = frozen.simulate(values)
    patched_value = patched.simulate(values)
    same, differ, restructured = [], [], []
    for end, net in sorted(patched_ends.items()):
        if end not in frozen_ends:
            continue
        if frozen_key(frozen_ends[end]) == patched_key(net):
            same.append(end)
        elif frozen_value(frozen_ends[end]) != patched_value(net):
            differ.append(end)
        else:
            restructured.append(end)
    new_ends = sorted(set(patched_ends) - set(frozen_ends))
    dropped_ends = sorted(set(frozen_ends) - set(patched_ends))
    unproven = prove(frozen, patched, {end: frozen_ends[end] for end in restructured},
                     {end: patched_ends[end] for end in restructured}, work) if restructured else set()
    changed = sorted(differ + list(unproven))

    say(f"registers and macros: {len(frozen.registers)} frozen, {len(patched.registers)} patched, "
        f"{len(added)} added, {len(removed)} removed")
    say(f"endpoints: {len(same)} equal in structure, {len(restructured) - len(unproven)} restructured and proved "
        f"equal, {len(differ)} changed (random simulation), {len(unproven)} restructured and not proved, "
        f"{len(new_ends)} new, {len(dropped_ends)} dropped")
    say()
    for name in added:
        say(f"added    {patched.registers[name]}  {patched.cell_type(patched.registers[name])}")
    for name in removed:
        say(f"removed  {frozen.registers[name]}")
    for end in changed:
        say(f"changed  {end}")
    for end in sorted(unproven):
        say(f"unproven {end}")
    if removed or dropped_ends:
        raise SystemExit("registers or endpoints of the frozen design are gone, which this stage does not handle")
    if not args.database:
        return

    # DATABASE
    database = Design(read_dump(args.database), library, "database")
    database_key = database.keys(intern)
    database_ends = database.endpoints(clocks=True)
    plain_ends = {}
    for end, net in database_ends.items():
        plain_ends[plain(end)] = (end, net)
    missing = [end for end in changed if end not in plain_ends]
    if missing:
        raise SystemExit(f"changed endpoints not in the database: {' '.join(missing[:10])}")

    edits = Edits(database, patched, (database_key, patched_key))
    targets = {}
    for end in changed:
        database_end, _ = plain_ends[end]
        kind, rest = database_end.split(":", 1)
        if kind == "port":
            targets["port", rest] = patched_ends[end]
        else:
            instance, pin = rest.rsplit("/", 1)
            targets[database.registers[register_name(instance)], pin] = patched_ends[end]

    # KEPT BUFFER TREES
    # A buffer tree of the frozen layout that serves only endpoints taking one and the same patched net is kept
    # with its wires, and the patched net drives its top. The SRAMs' write data, for one, reaches the four ways
    # through such trees.
    tree_targets = {}

    def buffer_output(instance):
        cell = database.combinational.get(instance)
        if cell is None or len(cell.inputs) != 1:
            return None
        pin = next(iter(cell.outputs))
        return database.pins(instance).get(pin) if database.is_buffer(instance, pin) else None

    def tree_target(net):
        if net in tree_targets:
            return tree_targets[net]
        tree_targets[net] = None
        found = None
        for load in database.loads[net]:
            if load in targets:
                target = targets[load]
            elif load[0] != "port" and buffer_output(load[0]) is not None:
                target = tree_target(buffer_output(load[0]))
            else:
                target = None
            if target is None or (found is not None and target != found):
                return None
            found = target
        tree_targets[net] = found
        return found

    cuts = {}
    for load, target in targets.items():
        net = database_ends["port:" + load[1]] if load[0] == "port" else database.pins(load[0])[load[1]]
        if tree_target(net) != target:
            cuts.setdefault(("pin",) + load, target)
            continue
        while True:
            driver = database.driver.get(net)
            if driver is None or driver[0] != "pin" or buffer_output(driver[1]) != net:
                break
            above = database.pins(driver[1])[database.combinational[driver[1]].inputs[0]]
            if tree_target(above) != target:
                break
            net = above
        cuts[("net", net)] = target
    kept_buffers = set()
    reconnect = []
    for cut, target in sorted(cuts.items()):
        reference = edits.net(target)
        if cut[0] == "pin":
            reconnect.append((cut[1], cut[2], reference))
            continue
        stack = [cut[1]]
        for load in database.loads[cut[1]]:
            if load[0] == "port":
                raise SystemExit(f"output {load[1]} would lose its driver")
            reconnect.append((load[0], load[1], reference))
        while stack:
            for load in database.loads[stack.pop()]:
                output = buffer_output(load[0]) if load[0] != "port" else None
                if output is not None:
                    kept_buffers.add(load[0])
                    stack.append(output)

    for end in new_ends:
        register, pin = end[3:].rsplit("/", 1)
        if register not in added:
            raise SystemExit(f"new endpoint {end} belongs to no added register")
    flop_inputs = {}
    for register in sorted(added):
        instance = patched.registers[register]
        cell = patched.state[instance]
        pins = patched.pins(instance)
        data = {pin: edits.net(pins[pin]) for pin in cell.inputs if pin not in cell.clocks and pins.get(pin)}
        clock_pin = next(iter(cell.clocks))
        clock_source = patched.source_name(pins[clock_pin]) or ""
        flop_inputs[register] = (data, clock_source)

    # Cells of the replaced cones that nothing kept reads
    changed_nets = [database_ends[plain_ends[end][0]] for end in changed]
    kept_nets = [net for end, net in database_ends.items() if plain(end) not in set(changed)]
    needed = database.cone(kept_nets + sorted(edits.reused))
    removed_cells = sorted(database.cone(changed_nets) - needed - kept_buffers)

    # EDIT LIST
    with open(args.edits, "w") as out:
        for instance in removed_cells:
            out.write(f"eco_remove {{{instance}}}\n")
        for name, (master, connections, _) in sorted(edits.cells.items()):
            out.write(f"eco_cell {{{name}}} {master}\n")
            for pin, reference in sorted(connections.items()):
                out.write(f"eco_pin {{{name}}} {{{pin}}} {reference_text(reference)}\n")
        for register in sorted(added):
            instance = patched.registers[register]
            data, clock_source = flop_inputs[register]
            name = escape(plain(instance))
            cell = patched.state[instance]
            outputs = {pin: ("new", new_net_name(patched.pins(instance)[pin])) for pin in cell.outputs
                       if patched.pins(instance).get(pin)}
            clock = clock_source[4:].rsplit("/", 1)[0] if clock_source.startswith("out:") else ""
            clock_instance = database.registers.get(clock, "") if clock else ""
            if clock and not clock_instance:
                raise SystemExit(f"clock gate {clock} of {register} is not in the database")
            out.write(f"eco_flop {{{name}}} {patched.cell_type(instance)} {{{clock_instance}}}\n")
            for pin, reference in sorted({**data, **outputs}.items()):
                out.write(f"eco_pin {{{name}}} {{{pin}}} {reference_text(reference)}\n")
        for instance, pin, reference in reconnect:
            if instance == "port":
                out.write(f"eco_port {{{pin}}} {reference_text(reference)}\n")
            else:
                out.write(f"eco_pin {{{instance}}} {{{pin}}} {reference_text(reference)}\n")

    new_cells = len(edits.cells)
    say()
    say(f"database: {len(removed_cells)} cells removed, {new_cells} combinational cells and {len(added)} flops added, "
        f"{len(edits.reused)} database nets read by new cells, {len(kept_buffers)} buffers kept in front of "
        f"{len(changed)} changed endpoints, {len(reconnect)} pins reconnected")


if __name__ == "__main__":
    main()
