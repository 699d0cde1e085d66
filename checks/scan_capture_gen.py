#!/usr/bin/env python3
"""Trace the scan chains of the top's and the tile's netlists and write the
capture testbench's include file and the renamed functional reference."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb)
        self.ranges = {}       # bus name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin: [net, ...] MSB first})
        self.assigns = []      # (target, source)


def bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    stream = tokens(Path(path).read_text())
    modules = {}
    index = 0

    def peek(offset=0):
        return stream[index + offset][1] if index + offset < len(stream) else None

    def take(expected=None):
        nonlocal index
        kind, value = stream[index]
        if expected is not None and value != expected:
            raise NetlistError(f"{path}: expected {expected!r}, found {value!r}")
        index += 1
        return value

    def parse_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def parse_expression(module):
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets.extend(parse_expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return nets
        value = take()
        if "'" in value:
            digits = value.split("'")[1][1:].replace("_", "")
            return ["const" + digit for digit in digits[-1:]]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return bits(value, module.ranges)

    while index < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = parse_range() if peek() == "[" else None
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = (word,) + (span or (None, None))
                    if take() == ";":
                        break
            elif word == "assign":
                target = parse_expression(module)
                take("=")
                source = parse_expression(module)
                take(";")
                module.assigns.extend(zip(target, source))
            else:
                cell = word
                if peek() == "#":
                    raise NetlistError(f"{path}: parameters on {cell} are not read")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = parse_expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
        take("endmodule")
    return modules


def library_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(body.group(1), {})
            direction = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|;", body.group(2)):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word == ";":
                    direction = None
                elif direction and word[0] != "[" and word not in ("wire", "reg", "logic"):
                    pins[word] = direction
    return directions


class Level:
    """One netlist module with its loads, for tracing"""

    def __init__(self, module, modules, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.assigned = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                direction = self.direction(cell, pin, modules, directions)
                for position, net in enumerate(nets):
                    entry = (name, pin, position)
                    if direction == "input":
                        self.loads.setdefault(net, []).append(entry)
                    elif direction == "output":
                        self.drivers[net] = entry
        for target, source in module.assigns:
            self.assigned.setdefault(source, []).append(target)
        self.outputs = set()
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                self.outputs.update(bits(name, module.ranges))

    @staticmethod
    def direction(cell, pin, modules, directions):
        if cell in modules:
            port = modules[cell].ports.get(pin)
            if port is None:
                raise NetlistError(f"{cell} has no port {pin}")
            return port[0]
        if cell not in directions or pin not in directions[cell]:
            raise NetlistError(f"no direction for {cell}/{pin} in the cell models")
        return directions[cell][pin]

    def scan_flops(self):
        return sorted(name for name, (cell, pins) in self.module.instances.items() if cell in SCAN_FLOPS)

    def successors(self, net, parity, tile_cell):
        """Scan inputs and output ports reached from a net through buffers and inverters"""
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            current, odd = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, odd))
            for target in self.assigned.get(current, []):
                stack.append((target, odd))
            for name, pin, position in self.loads.get(current, []):
                cell, pins = self.module.instances[name]
                if BUFFER.match(cell) and pin == "A":
                    stack.append((pins["X"][0], odd))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((pins["Y"][0], odd ^ 1))
                elif cell in SCAN_FLOPS and pin == "SCD":
                    found.append(("flop", name, odd))
                elif cell == tile_cell and pin == "scan_in":
                    found.append(("tile", name, position, odd))
        return found


def walk(level, start, end_port, parity, tile_cell=None, tile=None, tile_width=None):
    """Flops from the net start to the output port end_port, as (path, parity)"""
    order = []
    net = start
    limit = 4 * len(level.module.instances) + 10
    while limit:
        limit -= 1
        found = level.successors(net, parity, tile_cell)
        if len(found) != 1:
            raise NetlistError(f"{level.module.name}: {len(found)} scan successors of net {net}: {found[:4]}")
        step = found[0]
        if step[0] == "port":
            if step[1] != end_port:
                raise NetlistError(f"{level.module.name}: the chain from {start} ends at {step[1]}, not {end_port}")
            return order, step[2]
        if step[0] == "flop":
            order.append(([step[1]], step[2]))
            net = level.module.instances[step[1]][1]["Q"][0]
            parity = step[2]
            continue
        _, instance, position, odd = step
        bit = tile_width - 1 - position
        inner, parity = walk(tile, f"scan_in[{bit}]", f"scan_out[{bit}]", odd)
        order.extend(([instance] + path, flop_parity) for path, flop_parity in inner)
        pins = level.module.instances[instance][1]
        net = pins["scan_out"][tile_width - 1 - bit]
    raise NetlistError(f"{level.module.name}: the chain from {start} does not end")


def report_chains(path):
    chains = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            fields = line.split()
            if len(fields) == 6:
                chains[fields[1]] = (int(fields[3]), fields[4], fields[5])
    return chains


def reference_flops(module):
    return {name for name, (cell, pins) in module.instances.items() if cell in PLAIN_FLOPS}


def hierarchical(root, path):
    return root + "." + ".".join(f"\\{part} " for part in path)


# A spare flop that a metal-only change took into use, under its register's
# name in the functional netlist
USED = {}


def reference_path(path):
    return [USED.get(path[0], path[0])] + list(path[1:])


def rename_reference(source, target, names):
    pattern = re.compile(r"^(\s*(?:module\s+)?)(" + "|".join(names) + r")\b", re.M)
    Path(target).write_text(pattern.sub(lambda match: match.group(1) + "ref_" + match.group(2),
                                        Path(source).read_text()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist with scan")
    parser.add_argument("--tile", required=True, help="the tile's netlist with scan")
    parser.add_argument("--reference-top", required=True, help="the top's functional netlist")
    parser.add_argument("--reference-tile", required=True, help="the tile's functional netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--out", required=True, help="folder for the include and the reference")
    parser.add_argument("--used", action="append", default=[], metavar="SPARE=REGISTER",
                        help="a spare flop in use and its register in the functional netlist")
    options = parser.parse_args()
    for item in options.used:
        spare, _, register = item.partition("=")
        if not spare.startswith("spare_") or not register:
            print(f"CAPTURE FAIL: --used {item} names no spare flop and register")
            return 1
        USED[spare] = register

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        directions = library_directions(options.cells)
        modules = parse_netlist(options.tile)
        modules.update(parse_netlist(options.top))
        for name in ("albertite_trg", "trg_channel"):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        top = Level(modules["albertite_trg"], modules, directions)
        tile = Level(modules["trg_channel"], modules, directions)
        tile_width = modules["trg_channel"].ports["scan_in"][1] + 1
        chains = []
        for bit in range(24):
            order, parity = walk(top, f"scan_in[{bit}]", f"scan_out[{bit}]", 0, "trg_channel", tile, tile_width)
            chains.append((order, parity))
        references = parse_netlist(options.reference_top)
        references.update(parse_netlist(options.reference_tile))
    except (NetlistError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"CAPTURE FAIL: {error}")
        return 1

    # Every scan flop on exactly one chain, but for those kept off
    chained = {}
    for bit, (order, parity) in enumerate(chains):
        for path, flop_parity in order:
            key = "/".join(path)
            if key in chained:
                failures.append(f"{key} on chains {chained[key]} and {bit}")
            chained[key] = bit
    tiles = [name for name, (cell, pins) in top.module.instances.items() if cell == "trg_channel"]
    every = set(top.scan_flops()) | {f"{name}/{flop}" for name in tiles for flop in tile.scan_flops()}

    # Spare flops are tied and stay off the chains and out of the function
    missing_used = sorted(set(USED) - every)
    if missing_used:
        failures.append(f"spare flops {', '.join(missing_used)} named in use are no scan flops of the top")
    spares = sorted(name for name in every if name.startswith("spare_") and name not in USED)
    for name in spares:
        if name in chained:
            failures.append(f"spare flop {name} is on chain {chained[name]}")
    every -= set(spares)
    unchained = sorted(every - set(chained))
    print(f"chains: 24 traced, {len(chained)} scan flops on them, {len(spares)} spare scan flops left out, "
          f"kept off: {', '.join(unchained) or 'none'}")

    # The flow's reports: lengths and end flops
    reported = report_chains(options.top_report)
    for bit, (length, first, last) in report_chains(options.tile_report).items():
        index = int(bit[len("scan_in["):-1])
        for name in tiles:
            reported[f"scan_in[{4 * int(name[len('u_channel'):]) + index}]"] = (length, f"{name}/{first}", f"{name}/{last}")
    for bit, (order, parity) in enumerate(chains):
        names = ["/".join(path) for path, flop_parity in order]
        entry = reported.get(f"scan_in[{bit}]")
        if entry is None:
            failures.append(f"chain {bit} is in no flow report")
        elif entry != (len(names), names[0], names[-1]):
            failures.append(f"chain {bit}: traced {len(names)} flops from {names[0]} to {names[-1]}, "
                            f"the flow's report has {entry[0]} from {entry[1]} to {entry[2]}")
        print(f"chain {bit}: {len(names)} flops, {names[0]} to {names[-1]}, "
              f"{sum(flop_parity for path, flop_parity in order)} inverted, output parity {parity}")

    # The same registers in the functional netlists
    reference_top = reference_flops(references["albertite_trg"])
    reference_tile = reference_flops(references["trg_channel"])
    missing = [key for key in list(chained) + unchained
               if (key.split("/", 1)[1] not in reference_tile if key.split("/", 1)[0] in tiles
                   else USED.get(key, key) not in reference_top)]
    if missing:
        failures.append(f"{len(missing)} scan flops have no register in the functional netlists, such as {missing[0]}")
    srams = sorted(name for name, (cell, pins) in top.module.instances.items() if cell == SRAM)
    reference_srams = sorted(name for name, (cell, pins) in references["albertite_trg"].instances.items()
                             if cell == SRAM)
    if len(srams) != 4 or srams != reference_srams:
        failures.append(f"SRAMs {srams} in the netlist, {reference_srams} in the reference")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"CAPTURE FAIL: {len(failures)} faults in the chains or names")
        return 1

    rename_reference(options.reference_top, out / "reference_top.v", ["albertite_trg", "trg_channel"])
    rename_reference(options.reference_tile, out / "reference_tile.v", ["trg_channel"])

    longest = max(len(order) for order, parity in chains)
    lines = ["// Generated by checks/scan_capture_gen.py from the netlists' scan chains; do not edit.",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int FLOPS = {len(chained)};",
             f"localparam int KEPT = {len(unchained)};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(order)) for order, parity in chains) + "};",
             "localparam bit OUTPUT_PARITY [CHAINS] = '{" + ", ".join(str(parity) for order, parity in chains) + "};",
             ""]
    (out / "chains.svh").write_text("\n".join(lines))
    lines = ["// Generated by checks/scan_capture_gen.py from the netlists' scan chains; do not edit.", ""]
    tasks = {"name_flops": [], "set_parities": [], "deposit_reference": [], "read_reference": [],
             "read_dut": [], "deposit_kept": [], "deposit_srams": []}
    for bit, (order, parity) in enumerate(chains):
        for position, (path, flop_parity) in enumerate(order):
            index = f"[{bit}][{position}]"
            tasks["name_flops"].append(f'  names{index} = "{"/".join(path)}";')
            if flop_parity:
                tasks["set_parities"].append(f"  parity{index} = 1'b1;")
            tasks["deposit_reference"].append(f"  {hierarchical('reference', reference_path(path))}.IQ = state{index};")
            tasks["read_reference"].append(f"  expected{index} = {hierarchical('reference', reference_path(path))}.IQ;")
            tasks["read_dut"].append(f"  loaded{index} = {hierarchical('dut', path)}.IQ;")
    for index, name in enumerate(unchained):
        path = name.split("/", 1) if name.split("/", 1)[0] in tiles else [name]
        for root, named in (("dut", path), ("reference", reference_path(path))):
            tasks["deposit_kept"].append(f"  {hierarchical(root, named)}.IQ = kept[{index}];")
    for index, name in enumerate(srams):
        for root in ("dut", "reference"):
            tasks["deposit_srams"].append(
                f"  {hierarchical(root, [name])}.i_SRAM_1P_behavioral_bm_bist.dr_r = words[{index}];")
    for task, body in tasks.items():
        lines.append(f"task automatic {task}();")
        lines.extend(body)
        lines.append("endtask")
        lines.append("")
    (out / "chain_tasks.svh").write_text("\n".join(lines))

    # Positions of the reset synchronizers' stages, which the shift exit
    # check loads high; from release 2.1 there are three synchronizers
    stages = [f"{bit} {position} {len(order)} {'/'.join(path)}"
              for bit, (order, parity) in enumerate(chains)
              for position, (path, flop_parity) in enumerate(order)
              if re.search(r"_reset_sync/stage[12]_n", path[-1]) and not flop_parity]
    if len(stages) != 6:
        print(f"CAPTURE FAIL: {len(stages)} reset synchronizer stages found on the chains, the design has six")
        return 1
    (out / "synchronizers.txt").write_text("\n".join(stages) + "\n")
    print(f"include: {out}/chains.svh and chain_tasks.svh, {len(chained)} chained flops, longest chain {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
