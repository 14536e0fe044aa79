import gzip
import re
from pathlib import Path

# LIBERTY
# Only what the cone comparison needs: pin directions, the output functions of combinational cells, and which
# cells hold state (flops, latches, clock gates) or have no function at all (macros).


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # output pin -> function, or None for a macro or state output
        self.clocks = set()
        self.sequential = False


def _liberty_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", _liberty_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        types = {}
        for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            if width and first:
                types[name] = (int(first.group(1)), int(width.group(1)))
        cell = None
        depth = 0
        cell_depth = None
        group = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None:
                pin = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                if pin and depth == cell_depth + 1:
                    group = {"kind": pin.group(1), "name": pin.group(2), "direction": None, "function": None,
                             "bus_type": None, "clock": None}
                    group_depth = depth
                elif group is not None and depth == group_depth + 1:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute and attribute.group(1) in ("direction", "function", "bus_type", "clock"):
                        group[attribute.group(1)] = attribute.group(2).strip()
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                        re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell.sequential = True
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                _add_pin(cell, group, types)
                group = None
            if cell is not None and depth <= cell_depth:
                cells[cell.name] = cell
                cell = None
    for cell in cells.values():
        if cell.sequential:
            for pin in cell.outputs:
                cell.outputs[pin] = None
    return cells


def _add_pin(cell, group, types):
    names = [group["name"]]
    if group["kind"] == "bus":
        if group["bus_type"] not in types:
            raise ValueError(f"{cell.name}: bus {group['name']} has no known type")
        first, width = types[group["bus_type"]]
        names = [f"{group['name']}[{first - index}]" for index in range(width)]
    for name in names:
        if group["direction"] == "input":
            cell.inputs.append(name)
            if group["clock"] == "true":
                cell.clocks.add(name)
        elif group["direction"] == "output":
            cell.outputs[name] = group["function"] or None


# FUNCTIONS
# Liberty's operators: ! or ' (not), * & or juxtaposition (and), + | (or), ^ (xor). Values are integers used as
# bit vectors, so an inversion is an XOR with the all-ones mask.


def parse_function(text, inputs, operators):
    # operators: format strings for not, and, or, xor, and the texts of 0, 1 and input number i
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = operators["or"].format(left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = operators["xor"].format(left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = operators["and"].format(left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return operators["not"].format(parse_not())
        value = parse_atom()
        while peek() == "'":
            take()
            value = operators["not"].format(value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token in ("0", "1"):
            return operators[token]
        if token not in inputs:
            raise ValueError(f"function {text!r} names {token}, which is no input")
        return operators["input"].format(inputs.index(token))

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return body


PYTHON = {"not": "(mask ^ {})", "and": "({} & {})", "or": "({} | {})", "xor": "({} ^ {})", "0": "0", "1": "mask",
          "input": "v[{}]"}


def compile_function(text, inputs):
    return eval(f"lambda v, mask: {parse_function(text, inputs, PYTHON)}")


def verilog_function(text, inputs, names):
    operators = {"not": "(~{})", "and": "({} & {})", "or": "({} | {})", "xor": "({} ^ {})", "0": "1'b0",
                 "1": "1'b1", "input": "\x00{}\x00"}
    expression = parse_function(text, inputs, operators)
    return re.sub("\x00(\\d+)\x00", lambda match: names[int(match.group(1))], expression)


def truth_table(function, count):
    # Input i takes the pattern of bit i of the row number, so the result's bit r is the function at row r.
    rows = 1 << count
    mask = (1 << rows) - 1
    patterns = []
    for index in range(count):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        patterns.append(value)
    return function(patterns, mask)


# VERILOG
# Flat gate-level netlists as Yosys and OpenROAD write them: one module, named port connections, bit selects,
# concatenations and constants, and assign statements between bits.

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}            # bit -> input or output
        self.instances = {}        # name -> (cell type, {pin bit: net bit})
        self.aliases = []          # (left bit, right bit or constant)


def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def _bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in _split(expression[1:-1]):
            bits.extend(_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
        value = int(constant.group(3).replace("_", ""), base)
        return [f"1'b{value >> index & 1}" for index in reversed(range(width))]
    select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select and not select.group(1).startswith("\\"):
        name = select.group(1)
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    select = re.fullmatch(r"(\\\S+)\s+\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name = _clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = _clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def _split(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character in "{(" 
        depth -= character in "})"
        current += character
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path, library):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    widths = {}
    for statement in _statements(text):
        head = re.match(r"(module|input|output|inout|wire|assign|endmodule)\b", statement)
        keyword = head.group(1) if head else None
        if keyword == "module":
            netlist.name = re.match(r"module\s+(" + IDENTIFIER + ")", statement).group(1)
        elif keyword in ("input", "output", "inout", "wire"):
            declaration = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in declaration.group(3).split(","):
                name = _clean(name)
                if not name:
                    continue
                if declaration.group(1) is not None:
                    widths[name] = (int(declaration.group(1)), int(declaration.group(2)))
                if keyword in ("input", "output", "inout"):
                    bits = _bits(name, widths)
                    for bit in bits:
                        netlist.ports[bit] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = _bits(left, widths)
            right_bits = _bits(right, widths)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"{path}: assign of unequal widths: {statement[:80]}")
            netlist.aliases.extend(zip(left_bits, right_bits))
        elif keyword == "endmodule" or not statement.strip():
            continue
        else:
            instance = re.match(r"(" + IDENTIFIER + r")\s+(?:#\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                                statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read statement {statement[:120]!r}")
            cell_type = _clean(instance.group(1))
            name = _clean(instance.group(2))
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                bits = _bits(expression, widths)
                if len(bits) == 1 and not _is_bus(library, cell_type, pin):
                    connections[pin] = bits[0]
                else:
                    high = len(bits) - 1
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{high - index}]"] = bit
            netlist.instances[name] = (cell_type, connections)
    return netlist


def _is_bus(library, cell_type, pin):
    cell = library.get(cell_type)
    if cell is None:
        return False
    return any(name.startswith(pin + "[") for name in cell.inputs + list(cell.outputs))


def _statements(text):
    # Statements end at a semicolon, and a module header or escaped name may hold none inside.
    current = []
    for token in re.split(r"(;)", text):
        if token == ";":
            yield " ".join(current).strip()
            current = []
        else:
            for part in re.split(r"\b(endmodule)\b", token):
                if part == "endmodule":
                    if " ".join(current).strip():
                        yield " ".join(current).strip()
                    current = []
                    yield "endmodule"
                else:
                    current.append(part)
    if " ".join(current).strip():
        yield " ".join(current).strip()


def read_dump(path):
    # Connectivity that eco_lane.tcl writes from a database: port, inst and pin lines with the database's names
    netlist = Netlist()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "design":
            netlist.name = fields[1]
        elif fields[0] == "port":
            _, name, direction, net = fields
            netlist.ports[name] = direction.lower()
            if net != name:
                netlist.aliases.append((name, net) if direction.lower() == "output" else (net, name))
        elif fields[0] == "inst":
            netlist.instances[fields[1]] = (fields[2], {})
        elif fields[0] == "pin":
            netlist.instances[fields[1]][1][fields[2]] = fields[3]
        else:
            raise ValueError(f"{path}: cannot read {line!r}")
    return netlist
