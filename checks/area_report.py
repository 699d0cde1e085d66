#!/usr/bin/env python3
"""Cell area of the top by unit and kind, and the nets through a region of its layout."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Kit cells by master name
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)")
REGISTER_MASTER = re.compile(r"sg13g2_(s?df|dl[hl])")
GATE_MASTER = re.compile(r"sg13g2_s?lgcp")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
CLEAR_PINS = {"RESET_B", "SET_B", "rst_n"}

# Names the layout gives its cells
CLOCK_NAME = re.compile(r"(clkbuf_|clkload|clock_leaf_)|clock_divider_buffer$")
HOLD_NAME = re.compile(r"(copy_|reset_|capture_|sram_)?hold_?\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|fanout|split|wire|max_cap|input|output|remap|clone)\d+$")
ANTENNA_NAME = re.compile(r"ANTENNA|block_diode_")
RESET_TAP_NAME = re.compile(r"reset_tap_(root_)?\d+$")
SPARE_NAME = re.compile(r"spare_([a-z]+?)(\d*)_")
SYNTHESIS_NAME = re.compile(r"_\d+_$")

KINDS = ["registers", "clock gates", "logic", "clock tree", "reset trees", "hold buffers", "repair buffers",
         "tie cells", "antenna diodes", "other"]
SPARE = "spare cells"
SYNTHESIS_KINDS = {"registers", "clock gates", "logic"}
SHORT = {"registers": "regs", "clock gates": "cgates", "logic": "logic", "clock tree": "clock", "reset trees": "reset",
         "hold buffers": "hold", "repair buffers": "repair", "tie cells": "ties", "antenna diodes": "diodes",
         "other": "other", SPARE: "spare"}

# Units: the top's instances, the spines split into their own
TOP_OWN = "albertite_trg"
PORTS = "(ports)"
SEVERAL = "(several units)"
NONE = "(unattributed)"
SPLIT_UNIT = re.compile(r"u_spine\d+$")
SUBUNITS = ["u_deskew", "u_tracker", "u_qualifier", "u_record_writer"]
UNIT_ORDER = ["u_input_stage", "u_spine", "u_record_ram", "u_trigger", "u_commit_pipe", "u_sample_counter",
              "u_register_file", "u_axi_slave", "u_mbist", "u_core_reset_sync", "u_axi_reset_sync",
              "u_reset_release", "u_clock_div", TOP_OWN, "u_channel", PORTS, SEVERAL, NONE]
ROOT_LABELS = {"clock gates": "clock gate", SPARE: "spare", "tie cells": "tie", "logic": "gate",
               "repair buffers": "repair gate", "hold buffers": "hold cell", "clock tree": "clock cell"}
SPARE_UNITS = {"spine": "u_spine{}", "qualifier": "u_spine{}/u_qualifier", "writer": "u_spine{}/u_record_writer",
               "registers": "u_register_file", "slave": "u_axi_slave", "trigger": "u_trigger", "mbist": "u_mbist"}

# Reset groups of the synchronizers' bypass multiplexers
RESET_ROOT = re.compile(r"(u_core_reset_sync|u_axi_reset_sync)/g_leaf\[(\d+)\]\.u_bypass$")
RESET_GROUPS = {"u_core_reset_sync": ["west and commit", "spine 0", "spine 1", "spine 2", "spine 3", "tile 0", "tile 1",
                                      "tile 2", "tile 3", "trigger", "memory test"],
                "u_axi_reset_sync": ["AXI slave", "register file", "commit"]}


def unit_sort_key(unit):
    first = unit.split("/")[0]
    for index, prefix in enumerate(UNIT_ORDER):
        if first == prefix or (prefix.startswith("u_") and re.fullmatch(re.escape(prefix) + r"\d*", first)):
            rest = unit[len(first) + 1:]
            sub = SUBUNITS.index(rest) if rest in SUBUNITS else (len(SUBUNITS) if rest else len(SUBUNITS) + 1)
            return (index, natural(first), sub, rest)
    return (len(UNIT_ORDER), natural(first), 0, unit)


def name_unit(name, blocks):
    parts = name.split("/")
    if len(parts) == 1:
        if name in blocks:
            return name
        return TOP_OWN if name.startswith("u_") else None
    if SPLIT_UNIT.match(parts[0]) and len(parts) >= 3:
        return parts[0] + "/" + parts[1]
    return parts[0]


def common_unit(units):
    units = set(units) - {None}
    if not units:
        return None, False
    if len(units) == 1:
        return next(iter(units)), False
    parents = {unit.split("/")[0] for unit in units}
    if len(parents) == 1 and SPLIT_UNIT.match(next(iter(parents))):
        return next(iter(parents)), True
    return SEVERAL, True


# LEF

class Master:
    def __init__(self, name, kind, width, height, pins):
        self.name = name
        self.block = kind.split()[0] == "BLOCK"
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = {}
        self.buses = defaultdict(list)
        for pin, direction in pins.items():
            self.pins[pin] = direction
            bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if bus:
                self.buses[bus.group(1)].append(int(bus.group(2)))
        for indices in self.buses.values():
            indices.sort(reverse=True)

    @property
    def area(self):
        return self.width * self.height


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.via_layers = {}


def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        fail(f"{where}: {text} is no number")
    if value != value.to_integral_value():
        fail(f"{where}: {text} is finer than a nanometre")
    return int(value)


def read_lef(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"LEF {path} not read ({error})")
    found = 0
    for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = block.groups()
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not kind or not size:
            fail(f"{path}: macro {name} has no CLASS or SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            if not direction:
                fail(f"{path}: pin {pin.group(1)} of {name} has no DIRECTION")
            pins[pin.group(1)] = direction.group(1)
        library.masters[name] = Master(name, kind.group(1).strip(), nanometres(size.group(1), f"{path}: {name}"),
                                       nanometres(size.group(2), f"{path}: {name}"), pins)
        found += 1
    for block in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(2))
        if size:
            library.sites[block.group(1)] = (nanometres(size.group(1), path), nanometres(size.group(2), path))
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", block.group(2), re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT", "MASTERSLICE") and block.group(1) not in library.layers:
            library.layers.append(block.group(1))
    # Some kits write the keyword as "Via"
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        library.via_layers[block.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", block.group(2), re.M)
    if not found and not library.layers and not library.sites:
        fail(f"LEF {path} holds no macro, site or layer")


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f\v]+|//[^\n]*|/\*.*?\*/)
  | (?P<newline>\n)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.X | re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, name, master, pins, line):
        self.name = name
        self.master = master
        self.pins = pins
        self.line = line


class Design:
    def __init__(self, source):
        self.source = source
        self.name = None
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if instance.master.pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        other = self.drivers[net]
                        fail(f"{self.source}: net {net} driven by {instance.name}/{pin} and by "
                             f"{other[0].name + '/' + other[1] if other[0] else 'port ' + other[1]}")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        return [net for pin, net in instance.pins.items() if instance.master.pins[pin] == "OUTPUT"]

    def input_nets(self, instance):
        return [net for pin, net in instance.pins.items() if instance.master.pins[pin] != "OUTPUT"]


class VerilogReader:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"netlist {path} not read ({error})")
        self.tokens = []
        line = 1
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind == "newline":
                line += 1
            elif kind == "skip":
                line += value.count("\n")
            else:
                self.tokens.append((kind, value, line))
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse {text[position:position + 40].splitlines()[0]!r}")
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def fail_at(self, token, what):
        fail(f"{self.path}:{token[2]}: cannot parse {what} at {token[1]!r}")

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail_at(token, f"'{value}' expected")
        return token

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "punct":
            self.position += 1
            return True
        return False

    def identifier(self):
        token = self.take()
        if token[0] == "escaped":
            return token[1][1:]
        if token[0] != "name" or token[1] in KEYWORDS:
            self.fail_at(token, "a name expected")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.fail_at(token, "a number expected")
        return int(token[1])

    def range(self):
        if not self.accept("["):
            return None
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return (high, low)

    # An expression as terms, resolved once every vector is declared
    def expression(self):
        if self.accept("{"):
            terms = []
            while True:
                terms.extend(self.expression())
                if not self.accept(","):
                    break
            self.expect("}")
            return terms
        token = self.peek()
        if token[0] == "constant":
            self.take()
            width = token[1].split("'")[0]
            return [("constant", int(width) if width else 32, token[2])]
        name = self.identifier()
        if self.accept("["):
            high = self.number()
            if self.accept(":"):
                low = self.number()
                self.expect("]")
                return [("part", name, high, low, token[2])]
            self.expect("]")
            return [("bit", name, high, token[2])]
        return [("whole", name, token[2])]

    def read(self, library):
        design = Design(self.path)
        self.expect("module")
        design.name = self.identifier()
        header = []
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    header.append(self.identifier())
                    if not self.accept(","):
                        break
                self.expect(")")
        self.expect(";")
        vectors = {}
        directions = {}
        cells = []
        aliases = []
        while True:
            token = self.take()
            word = token[1]
            if token[0] == "end":
                fail(f"{self.path}: no endmodule")
            if word == "endmodule" and token[0] == "name":
                break
            if token[0] == "name" and word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range()
                names = [self.identifier()]
                while self.accept(","):
                    names.append(self.identifier())
                self.expect(";")
                for name in names:
                    if span:
                        vectors[name] = span
                    if word in ("input", "output", "inout"):
                        directions[name] = word
            elif token[0] == "name" and word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                aliases.append((left, right, token[2]))
            elif token[0] in ("name", "escaped") and word not in KEYWORDS:
                master = word.lstrip("\\")
                name = self.identifier()
                self.expect("(")
                connections = []
                if not self.accept(")"):
                    while True:
                        self.expect(".")
                        pin = self.identifier()
                        self.expect("(")
                        terms = [] if self.peek()[1] == ")" else self.expression()
                        self.expect(")")
                        connections.append((pin, terms))
                        if not self.accept(","):
                            break
                    self.expect(")")
                self.expect(";")
                cells.append((master, name, connections, token[2]))
            else:
                self.fail_at(token, "a declaration, assignment or cell")
        if self.peek()[0] != "end":
            self.fail_at(self.peek(), "the end of the file after the one flat module")
        for name in header:
            if name not in directions:
                fail(f"{self.path}: port {name} has no direction")

        def bits(terms):
            result = []
            for term in terms:
                if term[0] == "constant":
                    result.extend([None] * term[1])
                elif term[0] == "bit":
                    result.append(f"{term[1]}[{term[2]}]")
                elif term[0] == "part":
                    step = -1 if term[2] >= term[3] else 1
                    result.extend(f"{term[1]}[{index}]" for index in range(term[2], term[3] + step, step))
                elif term[1] in vectors:
                    high, low = vectors[term[1]]
                    step = -1 if high >= low else 1
                    result.extend(f"{term[1]}[{index}]" for index in range(high, low + step, step))
                else:
                    result.append(term[1])
            return result

        # Assignments join their nets; the name that a port gives wins
        joined = {}

        def root(net):
            while net in joined:
                net = joined[net]
            return net

        for left, right, line in aliases:
            left_bits, right_bits = bits(left), bits(right)
            if len(left_bits) != len(right_bits):
                fail(f"{self.path}:{line}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target is None:
                    fail(f"{self.path}:{line}: assignment to a constant")
                if source is None:
                    continue
                target, source = root(target), root(source)
                if target != source:
                    if source.split("[")[0] in directions:
                        joined[target] = source
                    else:
                        joined[source] = target
        for name, direction in directions.items():
            for bit in bits([("whole", name, 0)]):
                design.ports[bit] = direction

        for master_name, name, connections, line in cells:
            master = library.masters.get(master_name)
            if master is None:
                fail(f"{self.path}:{line}: cell {name} of master {master_name}, which no LEF given holds")
            if name in design.instances:
                fail(f"{self.path}:{line}: cell {name} given twice")
            pins = {}
            for pin, terms in connections:
                nets = bits(terms)
                if pin in master.pins:
                    if len(nets) > 1:
                        fail(f"{self.path}:{line}: {len(nets)} bits on pin {pin} of {name} ({master_name})")
                    names = [pin] * len(nets)
                elif pin in master.buses:
                    indices = master.buses[pin]
                    if len(nets) != len(indices):
                        fail(f"{self.path}:{line}: {len(nets)} bits on the {len(indices)}-bit pin {pin} of {name}")
                    names = [f"{pin}[{index}]" for index in indices]
                else:
                    fail(f"{self.path}:{line}: pin {pin} of {name} is not in the LEF of {master_name}")
                for bit_pin, net in zip(names, nets):
                    if net is not None:
                        pins[bit_pin] = root(net)
            design.instances[name] = Instance(name, master, pins, line)
        design.connect()
        return design


# DEF

def def_name(text):
    return text.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.gcell_x = []
        self.gcell_y = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}


def def_statements(handle, path, line_number):
    """Statements of a DEF section, as token lists, until its END line."""
    tokens = []
    start = None
    for line in handle:
        line_number[0] += 1
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return
        for word in words:
            if start is None:
                start = line_number[0]
            if word == ";":
                yield tokens, start
                tokens = []
                start = None
            elif word.endswith(";"):
                fail(f"{path}:{line_number[0]}: cannot parse {word!r}")
            else:
                tokens.append(word)
    fail(f"{path}: the file ends inside a section")


def read_def(path, library, with_nets):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"DEF {path} not read ({error})")
    line_number = [0]
    with handle:
        for line in handle:
            line_number[0] += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{line_number[0]}"
            keyword = words[0]
            if keyword == "UNITS":
                layout.units = int(words[3])
                if layout.units != 1000:
                    fail(f"{where}: {layout.units} database units a micron, the report reads 1000")
            elif keyword == "ROW":
                if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                    fail(f"{where}: cannot parse the row")
                site = library.sites.get(words[2])
                if site is None:
                    fail(f"{where}: site {words[2]} of row {words[1]} is not in the LEF")
                if words[5] not in ("N", "S", "FN", "FS"):
                    fail(f"{where}: row {words[1]} in orientation {words[5]}")
                across, up = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 12 and words[10] == "STEP" else site[0]
                step_y = int(words[12]) if len(words) > 12 and words[10] == "STEP" else site[1]
                width = (across - 1) * step_x + site[0] if across > 1 else site[0]
                height = (up - 1) * step_y + site[1] if up > 1 else site[1]
                layout.rows.append((words[1], width, height))
            elif keyword == "GCELLGRID":
                origin, count, step = int(words[2]), int(words[4]), int(words[6])
                lines = [origin + index * step for index in range(count)]
                (layout.gcell_x if words[1] == "X" else layout.gcell_y).extend(lines)
            elif keyword == "VIAS":
                for tokens, start in def_statements(handle, path, line_number):
                    name = def_name(tokens[1])
                    if "LAYERS" in tokens:
                        at = tokens.index("LAYERS")
                        layout.vias[name] = tokens[at + 1:at + 4]
                    else:
                        layout.vias[name] = [tokens[index + 1] for index, word in enumerate(tokens)
                                             if word in ("RECT", "POLYGON")]
            elif keyword == "COMPONENTS":
                for tokens, start in def_statements(handle, path, line_number):
                    if tokens[0] != "-" or len(tokens) < 3:
                        fail(f"{path}:{start}: cannot parse the component")
                    layout.components[def_name(tokens[1])] = (tokens[2], start)
            elif keyword == "PINS":
                for tokens, start in def_statements(handle, path, line_number):
                    if tokens[0] != "-":
                        fail(f"{path}:{start}: cannot parse the pin")
                    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
                    special = "SPECIAL" in tokens or ("USE" in tokens and tokens[tokens.index("USE") + 1] in
                                                      ("POWER", "GROUND"))
                    if not special:
                        layout.pins[def_name(tokens[1])] = direction.lower()
            elif keyword == "NETS" and with_nets:
                for tokens, start in def_statements(handle, path, line_number):
                    name, connections, shapes = parse_net(tokens, f"{path}:{start}", layout, library)
                    layout.nets[name] = (connections, shapes)
            elif keyword in ("NETS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                             "FILLS", "PROPERTYDEFINITIONS", "STYLES"):
                for _ in def_statements(handle, path, line_number):
                    pass
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "TRACKS", "TECHNOLOGY",
                             "END", "HISTORY"):
                continue
            else:
                fail(f"{where}: cannot parse {line.strip()[:60]!r}")
    if layout.units is None:
        fail(f"{path}: no UNITS line")
    return layout


ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "SHIELDNET": 1, "PATTERN": 1, "ESTCAP": 1}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_net(tokens, where, layout, library):
    """Connections of a net and its wires as (layer, x0, y0, x1, y1) boxes of their centre lines, vias and patches."""
    if tokens[0] != "-" or len(tokens) < 2:
        fail(f"{where}: cannot parse the net")
    name = def_name(tokens[1])
    connections = []
    shapes = []
    index = 2
    count = len(tokens)
    while index < count and tokens[index] == "(":
        close = tokens.index(")", index)
        inner = tokens[index + 1:close]
        if len(inner) < 2 or inner[0] == "*":
            fail(f"{where}: cannot parse the connection {' '.join(inner)}")
        connections.append((None if inner[0] == "PIN" else def_name(inner[0]), def_name(inner[1])))
        index = close + 1
    layer = None
    last = None
    while index < count:
        word = tokens[index]
        if word == "+":
            option = tokens[index + 1] if index + 1 < count else ""
            if option in ROUTE_START:
                layer, last, index = tokens[index + 2], None, index + 3
            elif option in NET_OPTIONS:
                index += 2 + NET_OPTIONS[option]
            else:
                fail(f"{where}: cannot parse the net option {option}")
        elif word == "NEW":
            layer, last, index = tokens[index + 1], None, index + 2
        elif layer is None:
            fail(f"{where}: cannot parse {word!r} before any wire")
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = index + 4 if tokens[index + 3] != ")" else index + 3
            if tokens[close] != ")":
                fail(f"{where}: cannot parse the point {' '.join(tokens[index:index + 5])}")
            try:
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            except (TypeError, ValueError):
                fail(f"{where}: cannot parse the point {' '.join(tokens[index:close + 1])}")
            if last is not None:
                shapes.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"{where}: cannot parse the patch")
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index += 7
        elif word == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail(f"{where}: cannot parse the virtual point")
            x = last[0] if tokens[index + 2] == "*" else int(tokens[index + 2])
            y = last[1] if tokens[index + 3] == "*" else int(tokens[index + 3])
            last = (x, y)
            index += 5
        else:
            via = def_name(word)
            layers = layout.vias.get(via, library.via_layers.get(via))
            if layers is None or last is None:
                fail(f"{where}: via {via} is in no LEF or DEF given, or has no point")
            for via_layer in layers:
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
            index += 2 if index + 1 < count and tokens[index + 1] in ORIENTATIONS else 1
    return name, connections, shapes


def design_from_layout(layout, library):
    design = Design(layout.path)
    design.name = os.path.basename(layout.path)
    for name, (master_name, line) in layout.components.items():
        master = library.masters.get(master_name)
        if master is None:
            fail(f"{layout.path}:{line}: component {name} of master {master_name}, which no LEF given holds")
        design.instances[name] = Instance(name, master, {}, line)
    for net, (connections, _) in layout.nets.items():
        for owner, pin in connections:
            if owner is None:
                if pin not in layout.pins:
                    fail(f"{layout.path}: net {net} reaches pin {pin}, which is no signal pin of the design")
                design.ports[net] = layout.pins[pin]
                continue
            instance = design.instances.get(owner)
            if instance is None:
                fail(f"{layout.path}: net {net} reaches {owner}, which is no component")
            if pin not in instance.master.pins:
                fail(f"{layout.path}: net {net} reaches pin {pin} of {owner}, not in the LEF of {instance.master.name}")
            instance.pins[pin] = net
    design.connect()
    return design


# Kinds and units

class Analysis:
    def __init__(self, design):
        self.design = design
        self.kind = {}
        self.unit = {}
        self.shared = set()
        self.apart = Counter()
        self.apart_area = Counter()
        self.reset_groups = {}
        self.reset_member = {}
        blocks = {name for name, instance in design.instances.items() if instance.master.block}
        self.blocks = blocks
        for name, instance in design.instances.items():
            self.kind[name] = self.classify(instance)

    def classify(self, instance):
        name = instance.name
        master = instance.master.name
        if instance.master.block:
            return "macro"
        if FILL_MASTER.match(master):
            return "fill"
        if name.startswith("spare_"):
            return SPARE
        if ANTENNA_NAME.match(name) or instance.master.kind == "CORE ANTENNACELL":
            return "antenna diodes"
        if CLOCK_NAME.match(name):
            return "clock tree"
        if HOLD_NAME.match(name):
            return "hold buffers"
        if REPAIR_NAME.match(name):
            return "repair buffers"
        if RESET_TAP_NAME.match(name):
            return "reset trees"
        if TIE_MASTER.match(master) and "/" in name:
            copied = re.fullmatch(r"(.+)_\d+", name)
            if copied and copied.group(1) in self.design.instances:
                return "tie cells"
        if SYNTHESIS_NAME.match(name) or "/" in name or name.startswith("u_"):
            if REGISTER_MASTER.match(master):
                return "registers"
            if GATE_MASTER.match(master):
                return "clock gates"
            return "logic"
        return "other"

    def from_synthesis(self, name):
        return self.kind[name] in SYNTHESIS_KINDS

    def counted(self, name):
        return self.kind[name] not in ("macro", "fill")

    # Reset trees: buffers and inverters from each bypass multiplexer down
    def trace_resets(self):
        design = self.design
        for name, instance in sorted(design.instances.items()):
            found = RESET_ROOT.match(name)
            if not found:
                continue
            sync, group = found.group(1), int(found.group(2))
            record = {"clear": 0, "data": 0, "diodes": 0, "layout": [], "synthesis": [], "depth": 0, "hold": 0,
                      "units": Counter()}
            front = [(net, 0) for net in design.output_nets(instance)]
            seen = set()
            while front:
                net, depth = front.pop()
                for load, pin in design.loads.get(net, []):
                    if load is None:
                        record["data"] += 1
                        continue
                    if self.kind[load.name] == "antenna diodes":
                        record["diodes"] += 1
                        continue
                    if BUFFER_MASTER.match(load.master.name) and self.kind[load.name] not in ("clock tree", SPARE):
                        if load.name in seen:
                            continue
                        seen.add(load.name)
                        if self.from_synthesis(load.name):
                            record["synthesis"].append(load.name)
                        else:
                            record["layout"].append(load.name)
                            if self.kind[load.name] == "hold buffers":
                                record["hold"] += 1
                            self.reset_member[load.name] = (sync, group)
                        front.extend((output, depth + 1) for output in design.output_nets(load))
                    elif pin in CLEAR_PINS:
                        record["clear"] += 1
                        record["depth"] = max(record["depth"], depth)
                        record["units"][self.unit.get(load.name) or name_unit(load.name, self.blocks)] += 1
                    else:
                        record["data"] += 1
            self.reset_groups[(sync, group)] = record
        for name in self.reset_member:
            self.kind[name] = "reset trees"

    # Gates: the unit with the most registers and ports that they feed
    def attribute(self):
        design = self.design
        endpoint_index = {}
        endpoint_units = []
        endpoint_names = []
        for name in sorted(design.instances):
            if not self.counted(name) and self.kind[name] != "macro":
                continue
            if self.kind[name] in SYNTHESIS_KINDS or self.kind[name] == "macro":
                unit = name_unit(name, self.blocks)
                if unit is not None:
                    self.unit[name] = unit
                    endpoint_index[name] = len(endpoint_units)
                    endpoint_units.append(unit)
                    endpoint_names.append(name)
        for port, direction in sorted(design.ports.items()):
            if direction != "input":
                endpoint_index[("port", port)] = len(endpoint_units)
                endpoint_units.append(PORTS)
                endpoint_names.append(port)
        masks = defaultdict(int)
        for index, unit in enumerate(endpoint_units):
            masks[unit] |= 1 << index
        self.endpoint_names = endpoint_names
        self.endpoint_units = endpoint_units

        def passes(name):
            return name not in endpoint_index and self.kind[name] not in ("fill", "macro")

        reach = self.reach(lambda name: passes(name), lambda instance, pin: (
            endpoint_index.get(("port", pin)) if instance is None else endpoint_index.get(instance.name)),
            lambda bits, index: bits | (1 << index), 0)
        self.gate_reach = reach
        for name, bits in reach.items():
            if not self.from_synthesis(name) or name in self.unit:
                continue
            if not bits:
                self.unit[name] = NONE
                continue
            counts = {}
            if bits.bit_count() <= 64:
                for index in iter_bits(bits):
                    counts[endpoint_units[index]] = counts.get(endpoint_units[index], 0) + 1
            else:
                for unit, mask in masks.items():
                    found = (bits & mask).bit_count()
                    if found:
                        counts[unit] = found
            self.unit[name] = min(counts, key=lambda unit: (-counts[unit], unit_sort_key(unit)))
            if len(counts) > 1:
                self.shared.add(name)

        # Layout cells: the unit of what they serve, where that is one unit
        units_of = {}

        def layout_passes(name):
            return not self.from_synthesis(name) and self.kind[name] not in ("fill", "macro")

        served = self.reach(layout_passes, lambda instance, pin: (
            PORTS if instance is None else self.unit.get(instance.name)),
            lambda units, unit: units | {unit}, frozenset(), inputs_when_no_output=True)
        for name, units in served.items():
            if not layout_passes(name) or self.kind[name] == SPARE:
                continue
            unit, shared = common_unit(units)
            units_of[name] = unit or NONE
            if shared:
                self.shared.add(name)
        self.unit.update(units_of)

        # Loads in several units: the net's driver names its unit, but for
        # the clock and reset trees, which serve them all
        for name, unit in units_of.items():
            if unit != SEVERAL or self.kind[name] in ("clock tree", "reset trees"):
                continue
            instance = design.instances[name]
            inputs = design.input_nets(instance)
            if len(inputs) != 1:
                continue
            driver, pin, _ = self.root_driver(inputs[0])
            if driver is None:
                self.unit[name] = PORTS if pin is not None else SEVERAL
            elif self.unit.get(driver.name) not in (None, NONE):
                self.unit[name] = self.unit[driver.name]
        for name, kind in self.kind.items():
            if kind == SPARE:
                group = SPARE_NAME.match(name)
                pattern = SPARE_UNITS.get(group.group(1)) if group else None
                if pattern is None:
                    self.unit[name] = NONE
                else:
                    self.unit[name] = pattern.format(group.group(2))

    def root_driver(self, net):
        """The cell or port behind a net, back through the layout's buffers, inverters and delay cells."""
        design = self.design
        seen = set()
        while True:
            driver = design.drivers.get(net)
            if driver is None:
                return None, None, net
            instance, pin = driver
            if instance is None:
                return None, pin, net
            if (BUFFER_MASTER.match(instance.master.name) and not self.from_synthesis(instance.name)
                    and instance.name not in seen):
                seen.add(instance.name)
                inputs = design.input_nets(instance)
                if len(inputs) == 1:
                    net = inputs[0]
                    continue
            return instance, pin, net

    def reach(self, passes, endpoint, add, empty, inputs_when_no_output=False):
        """Per passing cell, what it reaches forward through passing cells, folded with add."""
        design = self.design
        result = {}
        state = {}
        for start in design.instances:
            if not passes(start) or start in result:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                instance = design.instances[name]
                nets = design.output_nets(instance)
                if not nets and inputs_when_no_output:
                    nets = design.input_nets(instance)
                if state.get(name) is None:
                    state[name] = "open"
                    for net in nets:
                        for load, pin in design.loads.get(net, []):
                            if (load is not None and passes(load.name) and load.name != name
                                    and design.output_nets(load)):
                                if state.get(load.name) == "open":
                                    fail(f"{design.source}: a loop through {load.name} and {name}")
                                if load.name not in result:
                                    stack.append(load.name)
                    continue
                stack.pop()
                if name in result:
                    continue
                value = empty
                for net in nets:
                    for load, pin in design.loads.get(net, []):
                        if load is not None and passes(load.name):
                            if load.name != name and design.output_nets(load):
                                value = value | result[load.name]
                        else:
                            found = endpoint(load, pin)
                            if found is not None:
                                value = add(value, found)
                result[name] = value
                state[name] = "closed"
        return result


def iter_bits(bits):
    while bits:
        low = bits & -bits
        yield low.bit_length() - 1
        bits ^= low


# Tables

class Table:
    def __init__(self):
        self.area = defaultdict(Counter)
        self.cells = defaultdict(Counter)
        self.shared_area = Counter()
        self.shared_cells = Counter()

    def add(self, unit, kind, area, shared):
        self.area[unit][kind] += area
        self.cells[unit][kind] += 1
        if shared and kind != SPARE:
            self.shared_area[unit] += area
            self.shared_cells[unit] += 1

    def rows(self):
        return sorted(self.area, key=unit_sort_key)

    def csv_rows(self):
        for unit in self.rows():
            for kind in KINDS + [SPARE]:
                if self.cells[unit][kind]:
                    yield unit, kind, self.cells[unit][kind], self.area[unit][kind]
            if self.shared_cells[unit]:
                yield unit, "shared", self.shared_cells[unit], self.shared_area[unit]


def build_table(analysis):
    table = Table()
    design = analysis.design
    for name, instance in design.instances.items():
        kind = analysis.kind[name]
        if kind in ("macro", "fill"):
            analysis.apart[(kind, instance.master.name)] += 1
            analysis.apart_area[(kind, instance.master.name)] += instance.master.area
            continue
        table.add(analysis.unit.get(name, NONE), kind, instance.master.area, name in analysis.shared)
    return table


def floorplan_count(masters):
    """The floorplan check's count: every cell but blocks, fill and decap, with spare cells apart."""
    cells, spare, spare_count = 0, 0, 0
    for name, master in masters:
        if master.block or FILL_MASTER.match(master.name):
            continue
        if name.startswith("spare_"):
            spare += master.area
            spare_count += 1
        else:
            cells += master.area
    return cells, spare, spare_count


def format_table(table, values, shared, title, digits):
    kinds = [kind for kind in KINDS if any(values[unit][kind] for unit in table.rows())]
    columns = kinds + ["total", "shared", SPARE]
    width = max(28, max((len(unit) for unit in table.rows()), default=0) + 2)
    number = 10 if digits else 7
    lines = [title, f"{'unit':<{width}}" + "".join(f"{SHORT.get(column, column):>{number}}" for column in columns)]

    def line(label, row, shared_value):
        total = sum(row[kind] for kind in KINDS)
        cells = [row[kind] for kind in kinds] + [total, shared_value, row[SPARE]]
        if digits:
            text = "".join(f"{value / 1e6:>{number}.1f}" if value else f"{'-':>{number}}" for value in cells)
        else:
            text = "".join(f"{value:>{number}d}" if value else f"{'-':>{number}}" for value in cells)
        return f"{label:<{width}}" + text

    rows = table.rows()
    for index, unit in enumerate(rows):
        lines.append(line(unit, values[unit], shared[unit]))
        parent = unit.split("/")[0]
        following = rows[index + 1].split("/")[0] if index + 1 < len(rows) else None
        if SPLIT_UNIT.match(parent) and following != parent:
            members = [other for other in rows if other.split("/")[0] == parent]
            summed = Counter()
            for member in members:
                summed.update(values[member])
            lines.append(line(f"  {parent} in all", summed, sum(shared[member] for member in members)))
    summed = Counter()
    for unit in rows:
        summed.update(values[unit])
    lines.append(line("total", summed, sum(shared.values())))
    return lines, summed


def report(analysis, table, label, netlist, layout, floorplan_report):
    design = analysis.design
    lines = [f"Cell area of {design.name} by unit and kind: {label}", f"netlist {netlist}"]
    if layout:
        lines.append(f"layout {layout.path}")
    lines.append("")
    area_lines, area_sum = format_table(table, table.area, table.shared_area, "Area (um2)", True)
    cell_lines, cell_sum = format_table(table, table.cells, table.shared_cells, "Cells", False)
    lines += area_lines + [""] + cell_lines + [""]
    lines.append("Columns: regs registers (flip-flops and latches), cgates clock gates, logic the other cells "
                 "of synthesis, clock the tree builder's cells and the divider branch buffer, reset the layout's "
                 "buffers and inverters on the reset trees, hold the hold-named delay cells, repair the repair "
                 "buffers with the port buffers and the remapped or cloned gates, ties the tie cells that the "
                 "layout copied for each load, diodes the antenna diodes, other a layout cell of any other name. "
                 "Total is the floorplan check's count, which leaves the spare cells out. Shared is the part of "
                 "the total whose loads lie in several units.")
    lines.append("Rows: a named cell goes to the unit in its name. A gate of synthesis goes to the unit of the "
                 "registers, ports, tile pins and named cells that it feeds through logic, and where these lie "
                 "in several units, to the unit with most of them (on a tie, the one listed first). A layout "
                 "cell goes to the unit of the loads "
                 "that it serves through other layout cells, to the spine where they lie in one spine's units, "
                 "and else to the unit of the net's driver (back through the layout's buffers). The clock and "
                 "reset trees' cells with loads in several units go to the several-units row instead. A "
                 "u_channel row holds the top's cells that feed that tile's pins or sit on its own nets, and the "
                 "ports row those of the top's ports. Spare cells go to the unit that their group names.")
    lines.append("")

    # The floorplan check's count, from the same cells
    total = sum(area_sum[kind] for kind in KINDS)
    spare = area_sum[SPARE]
    if layout is not None:
        masters = [(name, analysis.design.instances[name].master) for name in layout.components]
        check_cells, check_spare, spare_count = floorplan_count(masters)
        source = f"the layout's {len(layout.components)} components"
    else:
        check_cells, check_spare, spare_count = floorplan_count(
            [(name, instance.master) for name, instance in design.instances.items()])
        source = f"the netlist's {len(design.instances)} cells"
    lines.append(f"Floorplan check's count over {source}: cells {check_cells / 1e6:.0f} um2, "
                 f"{spare_count} spare cells {check_spare / 1e6:.0f} um2 apart")
    if layout is not None:
        rows = sum(width * height for _, width, height in layout.rows)
        first = (f"utilization: cells {check_cells / 1e6:.0f} um2 over {rows / 1e6:.0f} um2, "
                 f"{100 * check_cells / rows:.1f}%")
        second = (f"utilization: {spare_count} spare cells {check_spare / 1e6:.0f} um2 apart, "
                  f"{100 * check_spare / rows:.2f}% of the rows; {100 * (check_cells + check_spare) / rows:.1f}% "
                  f"with them")
        lines += [first, second]
    mismatch = []
    if total != check_cells:
        mismatch.append(f"table total {total / 1e6:.3f} um2 against the check's count {check_cells / 1e6:.3f} um2")
    if spare != check_spare:
        mismatch.append(f"table spare cells {spare / 1e6:.3f} um2 against the check's {check_spare / 1e6:.3f} um2")
    if floorplan_report:
        lines.append(compare_floorplan_report(floorplan_report, layout, first if layout else None,
                                              second if layout else None, mismatch))
    lines.append(f"table total {total / 1e6:.3f} um2 in {sum(cell_sum[kind] for kind in KINDS)} cells, "
                 f"spare cells {spare / 1e6:.3f} um2 in {cell_sum[SPARE]}")
    lines.append("")

    lines.append("Left out of the count")
    for (kind, master), count in sorted(analysis.apart.items()):
        lines.append(f"  {'macro' if kind == 'macro' else 'fill'} {master}: {count} cells, "
                     f"{analysis.apart_area[(kind, master)] / 1e6:.1f} um2")
    if not analysis.apart:
        lines.append("  nothing")
    lines.append("  Blocks (tiles and SRAMs) and sg13g2_fill*/sg13g2_decap* masters are left out, as the floorplan "
                 "check leaves them; every other cell counts, the antenna diodes and tie cells too, and spare_* "
                 "cells are counted apart.")
    lines.append("")

    lines += reset_lines(analysis)
    lines += unattributed_lines(analysis)
    return lines, mismatch


def compare_floorplan_report(path, layout, first, second, mismatch):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"floorplan report {path} not read ({error})")
    read = re.search(r"Reading DEF file: (\S+)", text)
    if layout is None or not read:
        fail(f"{path}: names no DEF, or no layout was given to compare with")
    if not os.path.exists(read.group(1)) or not os.path.samefile(read.group(1), layout.path):
        fail(f"{path}: the floorplan check read {read.group(1)}, not {layout.path}")
    before = len(mismatch)
    for expected, pattern in ((first, r"utilization: cells "), (second, r"utilization: \d+ spare cells ")):
        found = [line for line in text.splitlines() if re.match(pattern, line)]
        if not any(line.startswith(expected) for line in found):
            mismatch.append(f"total: {path} reads {found[0] if found else 'no such line'!r}, this count "
                            f"{expected!r}")
    if len(mismatch) > before:
        return f"the floorplan check's report {path} differs"
    return f"the same two lines as the floorplan check's report {path}"


def reset_lines(analysis):
    if not analysis.reset_groups:
        return ["Reset trees: no bypass multiplexer of a reset synchronizer found", ""]
    lines = ["Reset trees from the synchronizers' bypass multiplexers",
             f"{'group':<24}{'clear pins':>11}{'data':>6}{'diodes':>7}{'depth':>7}{'cells':>7}{'um2':>9}{'hold':>6}"
             f"{'synth':>7}  clear pins by unit"]
    design = analysis.design
    groups = sorted(analysis.reset_groups.items(), key=lambda item: (item[0][0] != "u_core_reset_sync", item[0][1]))
    for (sync, group), record in groups:
        labels = RESET_GROUPS.get(sync, [])
        label = f"{sync.split('_')[1]} {group} {labels[group] if group < len(labels) else ''}".strip()
        area = sum(design.instances[name].master.area for name in record["layout"])
        units = ", ".join(f"{unit} {count}" for unit, count in sorted(record["units"].items(),
                                                                       key=lambda item: unit_sort_key(item[0] or NONE)))
        lines.append(f"{label:<24}{record['clear']:>11}{record['data']:>6}{record['diodes']:>7}{record['depth']:>7}"
                     f"{len(record['layout']):>7}{area / 1e6:>9.1f}{record['hold']:>6}{len(record['synthesis']):>7}  "
                     f"{units}")
    lines.append("Depth counts the buffers and inverters on the longest way to a clear pin, data the other loads "
                 "(gates taking a reset as data), diodes the antenna diodes on the tree's nets, cells and um2 the "
                 "layout's buffers and inverters, hold the hold-named cells among these, synth the synthesis "
                 "buffers on the tree, which stay under logic.")
    lines.append("")
    return lines


def unattributed_lines(analysis):
    lines = ["Not attributed"]
    names = sorted((name for name, unit in analysis.unit.items() if unit == NONE and analysis.counted(name)),
                   key=natural)
    others = sorted((name for name, kind in analysis.kind.items() if kind == "other"), key=natural)
    if not names and not others:
        return lines + ["  every counted cell has a unit and a known kind", ""]
    for name in names[:40]:
        instance = analysis.design.instances[name]
        lines.append(f"  {name} ({instance.master.name}, {analysis.kind[name]}): reaches no register, port or "
                     f"named cell")
    if len(names) > 40:
        lines.append(f"  and {len(names) - 40} more")
    for name in others[:40]:
        lines.append(f"  {name} ({analysis.design.instances[name].master.name}): a name of no known kind")
    lines.append("")
    return lines


def write_csv(path, table, label):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["netlist", "unit", "kind", "cells", "area_um2"])
        for unit, kind, cells, area in table.csv_rows():
            writer.writerow([label, unit, kind, cells, f"{area / 1e6:.4f}"])


def read_csv(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["netlist", "unit", "kind", "cells", "area_um2"]:
                fail(f"{path}: not a report's CSV")
            for number, row in enumerate(reader, start=2):
                try:
                    rows[(row["unit"], row["kind"])] = (int(row["cells"]), float(row["area_um2"]))
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: cannot parse {row}")
    except OSError as error:
        fail(f"{path} not read ({error})")
    return rows


def compare(old_path, new_path):
    old, new = read_csv(old_path), read_csv(new_path)
    lines = [f"Change from {old_path} to {new_path}", ""]
    kinds = KINDS + [SPARE]
    views = (("by kind", lambda unit, kind: kind,
              lambda kind: (kinds.index(kind) if kind in kinds else len(kinds), kind)),
             ("by unit, spare apart", lambda unit, kind: unit, unit_sort_key))
    for title, key, order in views:
        before, after = defaultdict(lambda: [0, 0.0]), defaultdict(lambda: [0, 0.0])
        for rows, sums in ((old, before), (new, after)):
            for (unit, kind), (cells, area) in rows.items():
                if kind != "shared" and (title == "by kind" or kind != SPARE):
                    sums[key(unit, kind)][0] += cells
                    sums[key(unit, kind)][1] += area
        lines.append(f"{title:<28}{'old um2':>12}{'new um2':>12}{'change':>11}{'old cells':>11}{'new cells':>11}")
        for name in sorted(set(before) | set(after), key=order):
            a, b = before[name], after[name]
            if a != b:
                lines.append(f"{name:<28}{a[1]:>12.1f}{b[1]:>12.1f}{b[1] - a[1]:>+11.1f}{a[0]:>11d}{b[0]:>11d}")
        lines.append("")
    totals = []
    for rows in (old, new):
        totals.append(sum(area for (unit, kind), (cells, area) in rows.items() if kind in KINDS))
    lines.append(f"{'total, spare cells apart':<28}{totals[0]:>12.1f}{totals[1]:>12.1f}{totals[1] - totals[0]:>+11.1f}")
    return lines


# Nets through a region

def gap_report(layout, library, design, analysis, region, below):
    if below not in library.layers:
        fail(f"layer {below} is not in the LEF given (the technology LEF is needed)")
    order = {layer: index for index, layer in enumerate(library.layers)}
    limit = order[below]
    x0, x1, y0, y1 = (round(value * layout.units) for value in region)
    lines = []

    def crosses(shapes, box):
        left, right, bottom, top = box
        for layer, a, b, c, d in shapes:
            position = order.get(layer)
            if position is None:
                fail(f"{layout.path}: layer {layer} is not in the LEF given")
            if position < limit and a <= right and c >= left and b <= top and d >= bottom:
                return True
        return False

    def bus(text):
        return re.sub(r"\[\d+\]", "[*]", text)

    def loads_through_layout(instance):
        found = Counter()
        front = list(design.output_nets(instance))
        seen = set()
        while front:
            for load, pin in design.loads.get(front.pop(), []):
                if load is None:
                    found[bus(pin)] += 1
                elif not analysis.from_synthesis(load.name) and analysis.kind[load.name] != "macro":
                    if load.name not in seen:
                        seen.add(load.name)
                        front.extend(design.output_nets(load))
                elif analysis.kind[load.name] == "macro":
                    found[f"{load.name}/{bus(pin)}"] += 1
                else:
                    found[bus(re.sub(r"\$.*", "", load.name))] += 1
        return found.most_common(1)[0][0] if found else "nothing"

    def signal(instance, pin, net):
        if instance is None:
            if pin is None:
                return NONE, f"undriven {net}", "none"
            return PORTS, bus(pin), "port"
        kind = analysis.kind[instance.name]
        unit = analysis.unit.get(instance.name, NONE)
        if kind == "macro":
            return unit, f"{instance.name}/{bus(pin)}", "block pin"
        if kind == "registers":
            return unit, bus(re.sub(r"\$.*", "", instance.name)), "register"
        if kind == "logic" and "/" in instance.name and SYNTHESIS_NAME.match(instance.name.split("/")[-1]):
            return unit, f"gate to {loads_through_layout(instance)}", "gate"
        if kind in ("clock gates", SPARE, "tie cells") or (kind == "logic" and not SYNTHESIS_NAME.match(instance.name)):
            return unit, bus(instance.name), ROOT_LABELS.get(kind, "named cell")
        bits = analysis.gate_reach.get(instance.name, 0)
        names = Counter()
        for index in iter_bits(bits):
            if analysis.endpoint_units[index] == unit or unit in (SEVERAL, NONE):
                names[bus(re.sub(r"\$.*", "", analysis.endpoint_names[index]))] += 1
        into = names.most_common(1)[0][0] if names else "nothing"
        return unit, f"gate to {into}", ROOT_LABELS.get(kind, kind)

    def section(title, box):
        left, right, bottom, top = box
        groups = Counter()
        roots = defaultdict(set)
        total = 0
        for net in sorted(layout.nets, key=natural):
            shapes = layout.nets[net][1]
            if not crosses(shapes, box):
                continue
            total += 1
            instance, pin, _ = analysis.root_driver(net)
            unit, name, kind = signal(instance, pin, net)
            groups[(unit, name, kind)] += 1
            roots[(unit, name, kind)].add(instance.name if instance is not None else pin)
        result = [f"{title}: x {left / layout.units:.2f} to {right / layout.units:.2f} um, "
                  f"y {bottom / layout.units:.2f} to {top / layout.units:.2f} um, "
                  f"{total} nets with wires below {below}"]
        by_unit = Counter()
        for (unit, _, _), count in groups.items():
            by_unit[unit] += count
        result.append(f"{'unit':<28}{'nets':>6}")
        for unit in sorted(by_unit, key=unit_sort_key):
            result.append(f"{unit:<28}{by_unit[unit]:>6}")
        result.append("")
        result.append(f"{'unit':<28}{'nets':>6}{'roots':>7}  {'root':<13}signal")
        for (unit, name, kind), count in sorted(groups.items(), key=lambda item: (unit_sort_key(item[0][0]),
                                                                                    -item[1], natural(item[0][1]))):
            result.append(f"{unit:<28}{count:>6}{len(roots[(unit, name, kind)]):>7}  {kind:<13}{name}")
        result.append("")
        return result, total

    box = (x0, x1, y0, y1)
    gap, total = section("Gap", box)
    lines += gap
    if layout.gcell_x and layout.gcell_y:
        xs, ys = sorted(set(layout.gcell_x)), sorted(set(layout.gcell_y))
        step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
        west = max(line for line in xs if line <= x0) - step_x
        east = min(line for line in xs if line >= x1) + step_x
        above = min(line for line in ys if line >= y1)
        below_line = max(line for line in ys if line <= y0)
        north, _ = section("North mouth", (west, east, above, above + 2 * step_y))
        south, _ = section("South mouth", (west, east, below_line - 2 * step_y, below_line))
        lines += north + south
        lines.append("Each mouth is the two gcell rows beyond the gap's edge, over the gap's width taken out to "
                     "whole gcells and one gcell more on each side. A net counts where the centre line of one of "
                     f"its wires, a via or a patch below {below} meets the rectangle; its root is found by "
                     "going back through the layout's buffers, inverters and delay cells.")
    else:
        fail(f"{layout.path}: no GCELLGRID, so the mouths cannot be placed")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="flat netlist (Verilog)")
    parser.add_argument("--def", dest="layout", help="the layout's DEF: its components are checked against the "
                        "netlist and counted as the floorplan check counts them")
    parser.add_argument("--lef", action="append", default=[], help="LEF, given once for each file")
    parser.add_argument("--label", default="netlist")
    parser.add_argument("--out", help="text report")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--floorplan-report", help="the floorplan check's report on the same DEF, to match")
    parser.add_argument("--compare", nargs=2, metavar=("OLD", "NEW"), help="two reports' CSV files")
    parser.add_argument("--gap", nargs=4, type=float, metavar=("X0", "X1", "Y0", "Y1"),
                        help="list the nets through this rectangle (um) of the DEF and its mouths")
    parser.add_argument("--below", default="TopMetal1", help="count wires on the layers under this one")
    options = parser.parse_args()
    try:
        if options.compare:
            lines = compare(*options.compare)
            emit(lines, options.out)
            return 0
        library = Library()
        if not options.lef:
            fail("no LEF given")
        for path in options.lef:
            read_lef(path, library)
        if options.gap:
            if not options.layout:
                fail("--gap needs --def")
            layout = read_def(options.layout, library, with_nets=True)
            design = design_from_layout(layout, library)
            analysis = Analysis(design)
            analysis.attribute()
            lines = gap_report(layout, library, design, analysis, options.gap, options.below)
            emit([f"Nets through a region of {options.layout}", ""] + lines, options.out,
                 re.compile(r"(Gap|North mouth|South mouth): "))
            return 0
        if not options.netlist:
            fail("no netlist given")
        design = VerilogReader(options.netlist).read(library)
        layout = None
        if options.layout:
            layout = read_def(options.layout, library, with_nets=False)
            check_components(design, layout)
        analysis = Analysis(design)
        analysis.trace_resets()
        analysis.attribute()
        table = build_table(analysis)
        lines, mismatch = report(analysis, table, options.label, options.netlist, layout, options.floorplan_report)
        for text in mismatch:
            lines.append(f"FAIL {text}")
        emit(lines, options.out, re.compile(r"Cell area|utilization|table total|FAIL"))
        if options.csv:
            write_csv(options.csv, table, options.label)
        if mismatch:
            return 1
        print(f"pass {options.label}: table total equals the floorplan check's count")
        return 0
    except Failure as error:
        print(f"FAIL {error}")
        return 1


def check_components(design, layout):
    netlist = {name: instance.master.name for name, instance in design.instances.items()}
    placed = {name: master for name, (master, _) in layout.components.items()}
    missing = sorted(set(placed) - set(netlist), key=natural)
    extra = sorted(set(netlist) - set(placed), key=natural)
    changed = sorted((name for name in set(netlist) & set(placed) if netlist[name] != placed[name]), key=natural)
    problems = []
    if missing:
        problems.append(f"{len(missing)} components not in the netlist ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"{len(extra)} cells not in the layout ({', '.join(extra[:5])})")
    if changed:
        problems.append(f"{len(changed)} cells of another master in the layout ({', '.join(changed[:5])})")
    if problems:
        fail(f"{design.source} and {layout.path} differ: " + "; ".join(problems))


def emit(lines, path, summary=None):
    """The whole text to the file, or to the terminal where no file is named; the terminal then gets only the
    lines that summary picks."""
    text = "\n".join(lines).rstrip() + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    if path and summary:
        text = "".join(line + "\n" for line in lines if summary.match(line))
    sys.stdout.write(text)


if __name__ == "__main__":
    sys.exit(main())
