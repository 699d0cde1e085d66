#!/usr/bin/env python3
"""Power of the record SRAMs from their Liberty: the memory test until the BIST can be simulated, and the accesses in an activity file."""

import argparse
import gzip
import json
import re
import sys

WORDS = 256
BITS = 64
ADDRESS_BITS = 8

# Flip-flops and logic cells that the memory test adds or keeps busy, by
# group, counted from the controller of *Albertite-TRG specification*,
# section Memory test; an estimate until its netlist exists
CONTROLLER = [
    ("sequencer: background, element, address, phase, operation count", 29, 0),
    ("registered outputs to the SRAM wrappers", 75, 0),
    ("expected word, address, element and background, two stages", 152, 0),
    ("results of the four SRAMs and DONE", 81, 0),
    ("capture registers of the four record writers", 256, 0),
    ("comparators: XOR and OR reduce, four SRAMs", 0, 508),
    ("wrapper multiplexers in front of the SRAM inputs", 0, 300),
    ("sequencer and pattern logic", 0, 200),
]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# Liberty as nested groups: (name, arguments, attributes, children)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute ends at its semicolon or, where that is missing as
    # in the kit's SRAM views, at the end of its line
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]:!&|*+\-]+|[(){};:,]|\n', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "\n":
                position += 1
                continue
            if token == "}":
                position += 1
                return (name, arguments, attributes, children)
            word = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n"):
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[word] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == "\n" and tokens[position + 1] == "{":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(word, values)
        return (name, arguments, attributes, children)

    return group("file", [])


def find(node, name, argument=None):
    for child in node[3]:
        if child[0] == name and (argument is None or (child[1] and child[1][0] == argument)):
            yield child
        yield from find(child, name, argument)


def scalar(node, kind):
    for child in node[3]:
        if child[0] == kind:
            values = child[2].get("values")
            if not values or len(values) != 1:
                fail(f"{kind} of {node[2].get('when', 'an entry')} is not a scalar")
            return float(values[0].split(",")[0])
    return 0.0


def normal(expression):
    return expression.replace(" ", "")


def pin_energies(cell, pin, path):
    """Rise and fall energy of a toggle of one bit of PIN while A_MEN is high."""
    for node in find(cell, "pin", pin):
        for power in find(node, "internal_power"):
            when = normal(power[2].get("when", ""))
            if when in ("", "A_MEN"):
                return scalar(power, "rise_power"), scalar(power, "fall_power")
    fail(f"{path}: no internal power of {pin} while A_MEN is high")


# The test as *Albertite-TRG specification*, section Memory test, gives it
def march_c_minus():
    """Operations of March C- on one background: (write, address, value)."""
    up = range(WORDS)
    down = range(WORDS - 1, -1, -1)
    elements = [
        (up, [(True, 0)]),
        (up, [(False, 0), (True, 1)]),
        (up, [(False, 1), (True, 0)]),
        (down, [(False, 0), (True, 1)]),
        (down, [(False, 1), (True, 0)]),
        (up, [(False, 0)]),
    ]
    for order, operations in elements:
        for address in order:
            for write, value in operations:
                yield write, address, value


def word(background, address, value):
    ones = (1 << BITS) - 1
    if background == "solid":
        base = 0
    else:
        base = int("aa" * (BITS // 8), 16) if address % 2 == 0 else int("55" * (BITS // 8), 16)
    return base ^ (ones if value else 0)


def toggles(before, after, width):
    rises = bin(~before & after & ((1 << width) - 1)).count("1")
    falls = bin(before & ~after & ((1 << width) - 1)).count("1")
    return rises, falls


def table_energy(power, kind):
    """A table's value at its second slew and load index (0.0966 ns, 0.0234 pF)."""
    for table in power[3]:
        if table[0] == kind:
            row = table[2]["values"][1 if len(table[2]["values"]) > 1 else 0].split(",")
            return float(row[1 if len(row) > 1 else 0])
    return None


def stdcell_energy(library, cell_name, pin, related, path):
    """Mean energy of a rising and a falling change of PIN from RELATED, outside scan."""
    cells = list(find(library, "cell", cell_name))
    if not cells:
        fail(f"{path}: no cell {cell_name}")
    for node in find(cells[0], "pin", pin):
        for power in find(node, "internal_power"):
            if power[2].get("related_pin") == related and power[2].get("when", "") in ("", "!SCE"):
                energies = [table_energy(power, kind) for kind in ("rise_power", "fall_power")]
                energies = [energy for energy in energies if energy is not None]
                if energies:
                    return sum(energies) / len(energies)
    fail(f"{path}: no internal power of {cell_name}/{pin} from {related}")


def clock_pin_energy(library, cell_name, path):
    """Energy of a flip-flop's clock pin over one cycle, a rise and a fall, averaged over its states."""
    cells = list(find(library, "cell", cell_name))
    if not cells:
        fail(f"{path}: no cell {cell_name}")
    totals = []
    for node in find(cells[0], "pin", "CLK"):
        for power in find(node, "internal_power"):
            energies = [table_energy(power, kind) for kind in ("rise_power", "fall_power")]
            totals.append(sum(energy for energy in energies if energy is not None))
    if not totals:
        fail(f"{path}: no internal power on {cell_name}/CLK")
    return sum(totals) / len(totals)


def sram_view(path, cell_name, supply):
    """The SRAM cell's group, its library's attributes and its clock pin energies by state."""
    library = parse_liberty(open(path).read())
    cells = list(find(library, "cell", cell_name))
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells {cell_name}")
    lib_attributes = library[3][0][2] if library[3] else {}
    capacitance = lib_attributes.get("capacitive_load_unit", ["1", "pf"])
    voltage = lib_attributes.get("voltage_unit", "1V")
    if [value.lower() for value in capacitance] != ["1", "pf"] or voltage != "1V":
        fail(f"{path}: units {capacitance}, {voltage}; the energies are read as pJ from 1 pF and 1 V")
    nominal = float(lib_attributes.get("nom_voltage", "0"))
    if abs(nominal - supply) > 1e-6:
        fail(f"{path}: nominal voltage {nominal} V, not the {supply} V asked for")
    clock = {}
    for node in find(cells[0], "pin", "A_CLK"):
        for power in find(node, "internal_power"):
            clock[normal(power[2].get("when", ""))] = scalar(power, "rise_power") + scalar(power, "fall_power")
    for state, text in (("A_MEN&!A_WEN&A_REN", "a read"), ("A_MEN&A_WEN&!A_REN", "a write")):
        if state not in clock:
            fail(f"{path}: no A_CLK entry for {text} ({state})")
    return cells[0], lib_attributes, clock


def march(args):
    cell, lib_attributes, clock = sram_view(args.liberty, args.cell, args.supply)
    read = clock["A_MEN&!A_WEN&A_REN"]
    write = clock["A_MEN&A_WEN&!A_REN"]
    pins = {name: pin_energies(cell, name, args.liberty)
            for name in ("A_ADDR[7:0]", "A_DIN[63:0]", "A_WEN", "A_REN")}
    leakage_unit = {"1nW": 1e-9, "1pW": 1e-12, "1uW": 1e-6}.get(lib_attributes.get("leakage_power_unit", ""), None)
    if leakage_unit is None:
        fail(f"{args.liberty}: leakage unit {lib_attributes.get('leakage_power_unit')}")
    leakage = float(cell[2].get("cell_leakage_power", "0")) * leakage_unit
    max_load = None
    for node in find(cell, "bus", "A_DOUT"):
        max_load = float(node[2].get("max_capacitance", "0"))

    # March C- on the solid and the checkerboard background, one operation a
    # cycle; write data and address stay as they are between operations
    counts = {"read": 0, "write": 0}
    pin_toggles = {name: [0, 0] for name in pins}
    dout_toggles = 0
    address, data, dout, enables = 0, 0, 0, (0, 1)
    memory = {}
    for background in ("solid", "checkerboard"):
        for is_write, next_address, value in march_c_minus():
            rises, falls = toggles(address, next_address, ADDRESS_BITS)
            pin_toggles["A_ADDR[7:0]"][0] += rises
            pin_toggles["A_ADDR[7:0]"][1] += falls
            address = next_address
            state = (1, 0) if is_write else (0, 1)
            for name, before, after in (("A_WEN", enables[0], state[0]), ("A_REN", enables[1], state[1])):
                pin_toggles[name][0] += int(after > before)
                pin_toggles[name][1] += int(after < before)
            enables = state
            if is_write:
                counts["write"] += 1
                next_data = word(background, address, value)
                rises, falls = toggles(data, next_data, BITS)
                pin_toggles["A_DIN[63:0]"][0] += rises
                pin_toggles["A_DIN[63:0]"][1] += falls
                data = next_data
                memory[address] = data
            else:
                counts["read"] += 1
                expected = word(background, address, value)
                if memory.get(address) != expected:
                    fail(f"March C- model: read of {address} on {background} finds another word")
                dout_toggles += sum(toggles(dout, expected, BITS))
                dout = expected
    cycles = counts["read"] + counts["write"]
    test_time = cycles * args.period * 1e-9

    access_energy = (counts["read"] * read + counts["write"] * write) * 1e-12
    pin_energy = {name: (pin_toggles[name][0] * pins[name][0] + pin_toggles[name][1] * pins[name][1]) * 1e-12
                  for name in pins}
    sram_energy = access_energy + sum(pin_energy.values()) + leakage * test_time
    sram_power = sram_energy / test_time
    dout_bound = dout_toggles * 0.5 * max_load * 1e-12 * args.supply ** 2 if max_load else 0.0

    # Controller: the kit's scan flip-flop and a two-input XOR at the middle
    # of their tables, and each net at the middle load
    cell_library = parse_liberty(open(args.cell_liberty).read())
    flop_clock = stdcell_energy(cell_library, "sg13g2_sdfrbpq_1", "Q", "CLK", args.cell_liberty)
    flop_pin = clock_pin_energy(cell_library, "sg13g2_sdfrbpq_1", args.cell_liberty)
    gate = stdcell_energy(cell_library, "sg13g2_xor2_1", "X", "A", args.cell_liberty)
    net_load = 0.0234
    net_energy = 0.5 * net_load * args.supply ** 2
    flops = sum(count for _, count, _ in CONTROLLER)
    gates = sum(count for _, _, count in CONTROLLER)
    controller = {}
    for label, activity in (("low", 0.1), ("high", 0.5)):
        per_cycle = flops * (flop_pin + activity * (flop_clock + net_energy)) + gates * activity * (gate + net_energy)
        controller[label] = per_cycle * 1e-12 / (args.period * 1e-9)

    lines = [
        f"memory test power estimate, typical corner ({args.supply:.2f} V): from the Liberty tables, not simulated",
        f"SRAM Liberty: {args.liberty}",
        f"cell Liberty: {args.cell_liberty}",
        f"test: March C- on the solid and the checkerboard background, {args.srams} SRAMs at once, "
        f"{cycles} operations ({counts['read']} reads, {counts['write']} writes) at {args.period} ns, "
        f"{test_time * 1e6:.2f} us",
        "",
        "SRAM, one access (A_CLK internal energy)",
        f"  read  (A_MEN & !A_WEN & A_REN)  {read:8.3f} pJ",
        f"  write (A_MEN & A_WEN & !A_REN)  {write:8.3f} pJ",
        "",
        "one SRAM over the test                    energy nJ   power mW",
        f"  accesses                              {access_energy * 1e9:10.3f} {access_energy / test_time * 1e3:10.3f}",
    ]
    for name in pins:
        rises, falls = pin_toggles[name]
        lines.append(f"  {name:14s} {rises:6d} rises {falls:6d} falls {pin_energy[name] * 1e9:8.4f} "
                     f"{pin_energy[name] / test_time * 1e3:10.4f}")
    lines += [
        f"  leakage                               {leakage * test_time * 1e9:10.4f} {leakage * 1e3:10.4f}",
        f"  one SRAM                              {sram_energy * 1e9:10.3f} {sram_power * 1e3:10.3f}",
        "",
        f"SRAMs, {args.srams} at once: {args.srams * sram_power * 1e3:.2f} mW, "
        f"{args.srams * sram_power / args.supply * 1e3:.2f} mA",
        f"left out: A_DOUT wires and the capture registers' inputs ({dout_toggles} bit changes an SRAM; "
        f"at most {args.srams * dout_bound / test_time * 1e3:.2f} mW for four at the Liberty's "
        f"max_capacitance of {max_load} pF)",
        "",
        f"controller estimate: {flops} flip-flops and {gates} logic cells from the change plan, "
        f"clocked every cycle, with 0.1 to 0.5 changes a node a cycle",
        f"  flip-flop clock pin {flop_pin * 1e3:.1f} fJ a cycle, Q change {flop_clock * 1e3:.1f} fJ, "
        f"XOR change {gate * 1e3:.1f} fJ, net at {net_load} pF {net_energy * 1e3:.1f} fJ",
        f"  controller: {controller['low'] * 1e3:.2f} to {controller['high'] * 1e3:.2f} mW, "
        f"{controller['low'] / args.supply * 1e3:.2f} to {controller['high'] / args.supply * 1e3:.2f} mA",
        "",
    ]
    added_low = args.srams * sram_power + controller["low"]
    added_high = args.srams * sram_power + controller["high"]
    lines.append(f"memory test, SRAMs and controller: {added_low * 1e3:.1f} to {added_high * 1e3:.1f} mW, "
                 f"{added_low / args.supply * 1e3:.1f} to {added_high / args.supply * 1e3:.1f} mA")
    if args.workload:
        figures = json.load(open(args.workload))["figures"]
        workload = figures["power_mw"] * 1e-3
        lines.append(f"workload (sign-off's power check, {args.workload}): {workload * 1e3:.2f} mW, "
                     f"{workload / args.supply * 1e3:.2f} mA")
        lines.append(f"memory test with the rest of the macro drawing the workload's figure, as the channels run on: "
                     f"{(workload + added_low) * 1e3:.1f} to {(workload + added_high) * 1e3:.1f} mW, "
                     f"{(workload + added_low) / args.supply * 1e3:.1f} to "
                     f"{(workload + added_high) / args.supply * 1e3:.1f} mA")
    if args.shift:
        try:
            shift = open(args.shift).read()
        except OSError:
            shift = ""
        match = re.search(r"^total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)", shift, re.M)
        if match:
            lines.append(f"scan shift ({args.shift}): {match.group(1)} mW, {match.group(2)} mA")
        else:
            lines.append(f"scan shift: no total in {args.shift}; make power-shift first")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"pass memory test estimate written to {args.out}")


SCALAR_PORTS = ("A_CLK", "A_MEN", "A_WEN", "A_REN")
TOGGLED_PORTS = {"A_MEN": "A_MEN", "A_WEN": "A_WEN", "A_REN": "A_REN", "A_ADDR": "A_ADDR[7:0]",
                 "A_DIN": "A_DIN[63:0]", "A_BM": "A_BM[63:0]"}


def accesses(args):
    """SRAM power from an activity file: each rising A_CLK priced by the enables'
    state before it, each input change by its pin's entry while A_MEN is high."""
    cell, lib_attributes, clock = sram_view(args.liberty, args.cell, args.supply)
    pin_energy = {name: pin_energies(cell, pin, args.liberty) for name, pin in TOGGLED_PORTS.items()
                  if name not in ("A_MEN",)}
    for node in find(cell, "pin", "A_MEN"):
        for power in find(node, "internal_power"):
            pin_energy["A_MEN"] = (scalar(power, "rise_power"), scalar(power, "fall_power"))
    leakage_unit = {"1nW": 1e-9, "1pW": 1e-12, "1uW": 1e-6}[lib_attributes.get("leakage_power_unit", "1nW")]
    leakage = float(cell[2].get("cell_leakage_power", "0")) * leakage_unit

    opener = gzip.open if args.vcd.endswith(".gz") else open
    scope = []
    ports = {}
    unit = None
    with opener(args.vcd, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[4] in SCALAR_PORTS + tuple(TOGGLED_PORTS):
                ports.setdefault("/".join(scope), {})[words[4]] = words[3]
            elif words[0] == "$timescale":
                match = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", line.strip())
                if not match:
                    fail(f"{args.vcd}: no timescale on one line")
                unit = int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[match.group(2)]
            elif words[0] == "$enddefinitions":
                break
        # The kit's model holds a core with the same ports inside each SRAM
        srams = {name: pins for name, pins in ports.items() if set(SCALAR_PORTS) <= set(pins)}
        srams = {name: pins for name, pins in srams.items()
                 if not any(name.startswith(outer + "/") for outer in srams)}
        if len(srams) != args.srams:
            fail(f"{args.vcd}: {len(srams)} SRAM scopes with {', '.join(SCALAR_PORTS)}, {args.srams} expected")
        watched = {identifier for pins in srams.values() for identifier in pins.values()}
        values = {}
        states = {name: {} for name in srams}
        energy = {name: 0.0 for name in srams}
        changed = {}
        start = end = None

        def settle():
            for name, pins in srams.items():
                clock_id = pins["A_CLK"]
                if values.get(clock_id) == "0" and changed.get(clock_id) == "1":
                    state = "&".join(("" if values.get(pins[pin]) == "1" else "!") + pin for pin in SCALAR_PORTS[1:])
                    if state not in clock:
                        fail(f"{args.liberty}: no A_CLK entry for the state {state} seen in {name}")
                    states[name][state] = states[name].get(state, 0) + 1
                    energy[name] += clock[state] * 1e-12
                for port in TOGGLED_PORTS:
                    identifier = pins.get(port)
                    if identifier not in changed or identifier not in values:
                        continue
                    before, after = values[identifier].lstrip("bB"), changed[identifier].lstrip("bB")
                    width = max(len(before), len(after))
                    before, after = before.rjust(width, before[0]), after.rjust(width, after[0])
                    rises = sum(1 for old, new in zip(before, after) if old == "0" and new == "1")
                    falls = sum(1 for old, new in zip(before, after) if old == "1" and new == "0")
                    rise, fall = pin_energy[port]
                    energy[name] += (rises * rise + falls * fall) * 1e-12
            values.update(changed)
            changed.clear()

        for line in handle:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                time = int(line[1:])
                if start is not None:
                    settle()
                start = time if start is None else start
                end = time
                continue
            if line[0] in "bB":
                value, identifier = line.split()
            elif line[0] in "rR":
                continue
            else:
                value, identifier = line[0], line[1:]
            if identifier in watched:
                if start == end:
                    values[identifier] = value
                else:
                    changed[identifier] = value
        settle()
    if unit is None:
        fail(f"{args.vcd}: no timescale")
    if start is None or end == start:
        fail(f"{args.vcd}: no time passes")
    span = (end - start) * unit
    lines = [f"SRAMs from their own pins in the activity file over {span * 1e9:.1f} ns "
             "(each clock edge priced by the enables' state before it):"]
    total = 0.0
    for name in sorted(srams):
        counted = states[name]
        reads = counted.get("A_MEN&!A_WEN&A_REN", 0)
        writes = counted.get("A_MEN&A_WEN&!A_REN", 0)
        edges = sum(counted.values())
        power = energy[name] / span + leakage
        total += power
        lines.append(f"  {name}: {edges} clock edges, {reads} reads, {writes} writes, {edges - reads - writes} "
                     f"other; {power * 1e3:.3f} mW")
    lines.append(f"SRAMs by their accesses: {total * 1e3:.3f} mW, {total / args.supply * 1e3:.3f} mA")
    if args.report:
        text = open(args.report).read()
        sram = re.search(r"^SRAMs\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        whole = re.search(r"^total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not sram or not whole:
            fail(f"{args.report}: no SRAM or total line")
        timer_sram, timer_total = float(sram.group(1)) * 1e-3, float(whole.group(1)) * 1e-3
        corrected = timer_total - timer_sram + total
        lines.append(f"the timer's SRAM figure {timer_sram * 1e3:.3f} mW weights the clock pin's states by the "
                     "enables' duty over the window as if they were independent")
        lines.append(f"total with the SRAMs by their accesses: {corrected * 1e3:.3f} mW, "
                     f"{corrected / args.supply * 1e3:.3f} mA")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    estimate = commands.add_parser("march", help="March C- on every SRAM at once, from the Liberty")
    estimate.add_argument("--liberty", required=True, help="the SRAM's typical Liberty")
    estimate.add_argument("--cell-liberty", required=True, help="the standard cells' typical Liberty")
    estimate.add_argument("--cell", required=True)
    estimate.add_argument("--period", type=float, required=True, help="clk period, ns")
    estimate.add_argument("--srams", type=int, required=True)
    estimate.add_argument("--supply", type=float, required=True)
    estimate.add_argument("--workload", help="sign-off's report.json of the top")
    estimate.add_argument("--shift", help="the shift power report")
    estimate.add_argument("--out", required=True)
    count = commands.add_parser("accesses", help="SRAM accesses in an activity file, priced from the Liberty")
    count.add_argument("--vcd", required=True)
    count.add_argument("--liberty", required=True)
    count.add_argument("--cell", required=True)
    count.add_argument("--srams", type=int, required=True)
    count.add_argument("--supply", type=float, required=True)
    count.add_argument("--report", help="the timer's power report, whose SRAM figure these replace")
    args = parser.parse_args()
    {"march": march, "accesses": accesses}[args.command](args)


if __name__ == "__main__":
    main()
