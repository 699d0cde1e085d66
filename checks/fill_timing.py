#!/usr/bin/env python3
"""Timing effect of a level's metal fill."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

FILL_DATATYPE = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
ORIENTS = {(0, False): "R0", (90, False): "R90", (180, False): "R180", (270, False): "R270",
           (0, True): "MX", (90, True): "MXR90", (180, True): "MY", (270, True): "MYR90"}
SETUP_BAR = 0.030
AGREEMENT = 0.010
WORST_LISTED = 10


class CheckError(Exception):
    pass


def fail(text):
    print(f"FAIL {text}")
    return 1


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def inner_box(trapezoid):
    import klayout.db as db

    points = list(trapezoid.each_point())
    bottom = min(point.y for point in points)
    top = max(point.y for point in points)
    low = [point.x for point in points if point.y == bottom]
    high = [point.x for point in points if point.y == top]
    left = max(min(low), min(high))
    right = min(max(low), max(high))
    if left >= right or bottom >= top:
        return None
    return db.Box(left, bottom, right, top)


def fill_boxes(region, dbu, tally):
    import klayout.db as db

    boxes = []
    for polygon in region.each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if part.is_box():
                boxes.append(part.bbox())
                continue

            # A slanted edge cannot be a special wire, so the part shrinks
            # to the rectangle inside it, and a pointed one with none is
            # left out
            inner = inner_box(part)
            if inner is None:
                tally["dropped"] += 1
                tally["dropped_area"] += part.area() * dbu * dbu
                continue
            boxes.append(inner)
            tally["slanted"] += 1
    return boxes


def shapes(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    failures = 0
    tally = {"slanted": 0, "dropped": 0, "dropped_area": 0.0}

    # Tile placements; the top's database holds each tile as an abstract, so
    # only the tiles' fill comes in, moved to top coordinates
    placements = {name: [] for name in args.tile}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in placements:
            continue
        if instance.is_complex():
            raise CheckError(f"tile {name} is placed with a magnification or an odd angle")
        for trans in instance.cell_inst.each_trans():
            placements[name].append(trans)
    for name, found in placements.items():
        if not found:
            raise CheckError(f"no instance of {name} in the top cell of {args.gds}")

    with open(args.out, "w") as out:
        out.write(f"# gds {args.gds} {digest(args.gds)}\n")
        for name, found in placements.items():
            for trans in found:
                orient = ORIENTS[(trans.angle * 90, trans.is_mirror())]
                out.write(f"# tile {name} {orient} {trans.disp.x * dbu:.4f} {trans.disp.y * dbu:.4f}\n")

        for layer_name in args.layers:
            number = LAYERS[layer_name]
            index = layout.find_layer(number, FILL_DATATYPE)
            own = db.Region()
            tiles = db.Region()
            written = {}
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                for name in placements:
                    iterator.unselect_cells(name)
                own = db.Region(iterator)
                boxes = fill_boxes(own, dbu, tally)
                for box in boxes:
                    out.write(f"{layer_name} {box.left * dbu:.4f} {box.bottom * dbu:.4f} "
                              f"{box.right * dbu:.4f} {box.top * dbu:.4f} own\n")
                written["own"] = (len(boxes), own.area(), sum(box.area() for box in boxes))

                for name, found in placements.items():
                    cell_fill = db.Region(layout.cell(layout.cell_by_name(name)).begin_shapes_rec(index))
                    boxes = fill_boxes(cell_fill, dbu, tally)
                    for trans in found:
                        for box in boxes:
                            moved = box.transformed(trans)
                            tiles.insert(moved)
                            out.write(f"{layer_name} {moved.left * dbu:.4f} {moved.bottom * dbu:.4f} "
                                      f"{moved.right * dbu:.4f} {moved.top * dbu:.4f} {name}\n")
                    written[name] = (len(boxes) * len(found), cell_fill.area() * len(found),
                                     sum(box.area() for box in boxes) * len(found))
            if own.is_empty() and tiles.is_empty():
                failures += fail(f"no fill on {layer_name} ({number}/{FILL_DATATYPE}) in {args.gds}")
                continue
            for owner, (count, drawn_area, kept_area) in written.items():
                out.write(f"# count {layer_name} {owner} {count} {drawn_area * dbu * dbu:.3f} "
                          f"{kept_area * dbu * dbu:.3f}\n")

            # Fill must not touch drawn metal, or the extraction would merge
            # it into a signal or supply net, nor lie twice in one place
            drawn_index = layout.find_layer(number, 0)
            if drawn_index is not None:
                drawn = db.Region(top.begin_shapes_rec(drawn_index))
                for owner, fill in (("own", own), ("tiles'", tiles)):
                    overlaps = fill.interacting(drawn)
                    if not overlaps.is_empty():
                        failures += fail(f"{overlaps.count()} {owner} fill shapes on {layer_name} touch drawn metal")
            if not (own & tiles).is_empty():
                failures += fail(f"the top's fill on {layer_name} overlaps the tiles' fill")

        out.write(f"# slanted {tally['slanted']} dropped {tally['dropped']} {tally['dropped_area']:.3f}\n")
        out.write("# end\n")
    print(f"fill shapes of {args.gds}: {tally['slanted']} parts with slanted edges cut to the rectangle "
          f"inside, {tally['dropped']} left out")
    return 1 if failures else 0


# Sign-off's extraction settings, read from the script of its run
def script_value(text, name, path):
    found = re.findall(rf"^set ::so::{name} (.+)$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} settings of ::so::{name}, one expected")
    return found[0].strip()


def signoff_settings(run):
    folder = os.path.join(run, "parasitics")
    scripts = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as handle:
                text = handle.read()
            if "extract_parasitics" in text:
                scripts.append((os.path.join(folder, name), text))
    if len(scripts) != 1:
        raise CheckError(f"{folder}: {len(scripts)} extraction scripts, one expected")
    path, text = scripts[0]

    rules = script_value(text, "rules", path)
    if not re.fullmatch(r'"[^"$\[\]]+"', rules):
        raise CheckError(f"{path}: rules file {rules} is not a plain path")
    rules = rules.strip('"')
    cuts = script_value(text, "cuts", path)
    listed = re.fullmatch(r"\[list((?: \"[^\"]+\")*)\]", cuts)
    if not listed:
        raise CheckError(f"{path}: cut resistances {cuts} are not a plain list")
    words = re.findall(r'"([^"]+)"', listed.group(1))
    if not words or len(words) % 2:
        raise CheckError(f"{path}: no layer and resistance pairs in {cuts}")
    resistances = []
    for layer, ohms in zip(words[::2], words[1::2]):
        try:
            resistances.append((layer, float(ohms)))
        except ValueError:
            raise CheckError(f"{path}: resistance {ohms} of {layer} is not a number")

    # The commands this check repeats, and no other extraction setting
    commands = {
        "resistances": r"^dict for \{layer ohms\} \$::so::cuts \{ \[\[ord::get_db_tech\] findLayer \$layer\] "
                       r"setResistance \$ohms \}$",
        "corner": r"^define_process_corner -ext_model_index (\d+) (\S+)$",
        "extraction": r"^extract_parasitics -ext_model_file \$::so::rules$",
    }
    found = {}
    for key, pattern in commands.items():
        matches = re.findall(pattern, text, re.M)
        if len(matches) != 1:
            raise CheckError(f"{path}: the {key} command is not as this check repeats it")
        found[key] = matches[0]
    extraction_lines = [line for line in text.splitlines()
                        if re.match(r"\s*(extract_parasitics|define_process_corner|adjust_rc|set_layer_rc|"
                                    r"define_rcx_corners|set_wire_rc)\b", line)]
    if len(extraction_lines) != 2:
        raise CheckError(f"{path}: extraction commands beyond the two this check repeats: {extraction_lines}")
    model_index = found["corner"][0]
    return {"script": path, "rules": rules, "cuts": resistances, "model_index": model_index}


def spef_units(path):
    units = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or number > 200:
                break
            words = line.split()
            if words and words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                if len(words) != 3:
                    raise CheckError(f"{path}: unparsed unit line: {line.strip()}")
                units[words[0]] = (float(words[1]), words[2].upper())
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in units:
            raise CheckError(f"{path}: no {key}")
    return units


def to_picofarads(value, unit):
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    if unit not in scale:
        raise CheckError(f"capacitance unit {unit} unknown")
    return value * scale[unit]


def input_hashes(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    if "inputs" not in report or "figures" not in report:
        raise CheckError(f"{run}/report.json: no inputs or figures")
    return report


def signoff(args):
    if not os.path.isfile(os.path.join(args.run, "report.json")):
        raise CheckError(f"no sign-off run in {args.run}")
    settings = signoff_settings(args.run)
    report = input_hashes(args.run)
    lines = [f"run {args.run}"]

    # Sign-off must have read the very files these sessions read
    inputs = report["inputs"]
    for path in args.read:
        if not os.path.isfile(path):
            raise CheckError(f"no {path}")
        ours = digest(path)
        named = [name for name, value in inputs.items() if value == ours]
        if not named:
            raise CheckError(f"sign-off's run {args.run} did not read {path} as it stands "
                             f"(SHA-256 {ours}); run sign-off again or pick its run")
        lines.append(f"read {path} {ours} {named[0]}")

    if not os.path.isfile(settings["rules"]):
        raise CheckError(f"sign-off's rules file {settings['rules']} does not exist")
    lines.append(f"script {settings['script']}")
    lines.append(f"rules {settings['rules']} {digest(settings['rules'])}")
    lines.append(f"model_index {settings['model_index']}")
    for layer, ohms in settings["cuts"]:
        lines.append(f"cut {layer} {ohms}")

    # Capacitance scale of each corner, from the units of sign-off's SPEF
    for pair in args.corner:
        role, _, corner = pair.partition("=")
        path = os.path.join(args.run, "parasitics", corner + ".spef")
        units = spef_units(path)
        value, unit = units["*C_UNIT"]
        lines.append(f"corner {role} {corner} {to_picofarads(value, unit):.6g} {units['*R_UNIT'][0]:.6g} "
                     f"{units['*R_UNIT'][1]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\nend\n")
    print(f"sign-off settings from {settings['script']}: rules {settings['rules']}, "
          + ", ".join(f"{layer} {ohms:g}" for layer, ohms in settings["cuts"]) + " ohm")
    return 0


def read_settings(path):
    settings = {"read": [], "cuts": [], "corners": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "end":
                ended = True
            elif key in ("run", "script", "model_index") and len(words) == 2:
                settings[key] = words[1]
            elif key == "rules" and len(words) == 3:
                settings["rules"] = (words[1], words[2])
            elif key == "read" and len(words) == 4:
                settings["read"].append(words[1:])
            elif key == "cut" and len(words) == 3:
                settings["cuts"].append((words[1], float(words[2])))
            elif key == "corner" and len(words) == 6:
                settings["corners"][words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: cut short")
    return settings


def scale(args):
    settings = read_settings(args.settings)
    if args.role not in settings["corners"]:
        raise CheckError(f"{args.settings}: no {args.role} corner")
    corner, picofarads, ohms, ohm_unit = settings["corners"][args.role]
    units = spef_units(args.spef)
    value, unit = units["*C_UNIT"]
    ours = to_picofarads(value, unit)
    if (units["*R_UNIT"][0], units["*R_UNIT"][1]) != (ohms, ohm_unit):
        raise CheckError(f"{args.spef}: resistance unit {units['*R_UNIT']}, sign-off's {corner} has {ohms} {ohm_unit}")
    factor = picofarads / ours
    replaced = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {picofarads:.6g} PF\n"
                replaced += 1
            out.write(line)
            if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
                break
        for block in iter(lambda: source.read(1 << 20), ""):
            out.write(block)
    if replaced != 1:
        raise CheckError(f"{args.spef}: {replaced} capacitance units")
    print(f"{args.out}: capacitance scaled {factor:.4g} for {corner}")
    return 0


def spef_caps(path):
    nets = {}
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name, caps, in_caps = line.split()[1], {}, False
            elif name is None:
                continue
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
                if line.startswith("*END"):
                    nets[name] = caps
                    name = None
            elif in_caps:
                words = line.split()
                key = tuple(words[1:-1])
                caps[key] = caps.get(key, 0.0) + float(words[-1])
    return nets


# Every capacitance moved by the factor times the fill's change to it, for
# a bad input of a fill that weighs more than it does
def extrapolate(args):
    base = spef_caps(args.base)
    done = set()
    with open(args.fill) as source, open(args.out, "w") as out:
        net = []
        for line in source:
            if not net and not line.startswith("*D_NET"):
                out.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue
            name = net[0].split()[1]
            if name not in base:
                raise CheckError(f"{args.fill}: net {name} is not in {args.base}")
            filled = {}
            ends = [index for index, text in enumerate(net) if text.startswith("*")]
            start = net.index("*CAP\n") if "*CAP\n" in net else None
            if start is None:
                raise CheckError(f"{args.fill}: net {name} has no capacitance section")
            stop = min(index for index in ends if index > start)
            for text in net[start + 1:stop]:
                words = text.split()
                key = tuple(words[1:-1])
                filled[key] = filled.get(key, 0.0) + float(words[-1])
            caps = {}
            for key in list(filled) + [key for key in base[name] if key not in filled]:
                value = args.factor * filled.get(key, 0.0) - (args.factor - 1) * base[name].get(key, 0.0)
                caps[key] = max(value, 0.0)
            out.write(f"*D_NET {name} {sum(caps.values()):.6g}\n")
            out.writelines(net[1:start + 1])
            for number, (key, value) in enumerate(caps.items(), 1):
                out.write(f"{number} {' '.join(key)} {value:.6g}\n")
            out.writelines(net[stop:])
            done.add(name)
            net = []
    if done != set(base):
        raise CheckError(f"{args.fill} and {args.base} hold different nets")
    print(f"{args.out}: the fill's capacitance taken {args.factor:g} times over {len(done)} nets")
    return 0


def spef_difference(ours, theirs):
    with open(ours) as mine, open(theirs) as other:
        for number, (line, reference) in enumerate(zip(mine, other), 1):
            if line != reference and not (line.startswith("*DATE") and reference.startswith("*DATE")):
                return number
        if mine.readline() or other.readline():
            return number + 1
    return None


def spef_capacitance(path):
    picofarads = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                picofarads = to_picofarads(float(value), unit.upper())
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if picofarads is None or not nets:
        raise CheckError(f"{path}: no capacitance unit or no nets")
    return total * picofarads, nets


# Session and sign-off files
def read_extraction(path):
    session = {"tiles": [], "cuts": []}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "end":
                ended = True
            elif key == "extraction" and len(words) == 3:
                session["level"], session["fill"] = words[1], words[2]
            elif key == "cut" and len(words) == 3:
                session["cuts"].append((words[1], float(words[2])))
            elif key == "tile" and len(words) == 6:
                session["tiles"].append(words[1:])
            elif key in ("shapes", "nets") and len(words) == 2:
                session[key] = int(words[1])
            elif key == "spef" and len(words) == 2:
                session["spef"] = words[1]
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: cut short")
    for key in ("level", "shapes", "nets", "spef"):
        if key not in session:
            raise CheckError(f"{path}: no {key}")
    return session


def read_session(path):
    session = {"endpoints": {}}
    listed = 0
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if ended:
                raise CheckError(f"{path}: a line after the end: {line.strip()}")
            if key == "end":
                ended = True
            elif key == "session" and len(words) == 5:
                session["level"], session["mode"], session["corner"], session["side"] = words[1:]
            elif key == "parasitics" and len(words) == 2:
                session["spef"] = words[1]
            elif key == "endpoint" and len(words) == 3:
                name, slack = words[1], float(words[2])
                listed += 1
                if not math.isfinite(slack):
                    raise CheckError(f"{path}: slack {words[2]} of {name}")
                if name in session["endpoints"]:
                    session["endpoints"][name] = min(slack, session["endpoints"][name])
                else:
                    session["endpoints"][name] = slack
            elif key == "worst" and len(words) == 2:
                session["worst"] = float(words[1])
            elif key in ("paths", "unannotated") and len(words) == 2:
                session[key] = int(words[1])
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: cut short")
    for key in ("level", "spef", "worst", "paths", "unannotated"):
        if key not in session:
            raise CheckError(f"{path}: no {key}")
    if not session["endpoints"]:
        raise CheckError(f"{path}: no endpoints")
    if listed != session["paths"]:
        raise CheckError(f"{path}: {listed} endpoint lines for {session['paths']} paths")
    if abs(session["worst"] - min(session["endpoints"].values())) > 2e-6:
        raise CheckError(f"{path}: worst slack {session['worst']} is not the least endpoint slack")
    return session


def read_signoff_slacks(path, side):
    slacks = {}
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise CheckError(f"{path}:{number}: {len(fields)} fields in a slack line, 7 expected")
                if fields[1] != side:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack {fields[4]} is not a number")
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                worst = float(fields[2])
    if not slacks or worst is None:
        raise CheckError(f"{path}: no {side} slacks or no worst {side} slack")
    if abs(worst - min(slacks.values())) > 2e-6:
        raise CheckError(f"{path}: worst {side} slack {worst} is not the least endpoint slack")
    return slacks


def shape_summary(path):
    summary = {"tiles": [], "counts": {}, "lines": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                raise CheckError(f"{path}: empty line")
            if words[0] != "#":
                if len(words) != 6:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                key = (words[0], words[5])
                summary["lines"][key] = summary["lines"].get(key, 0) + 1
                continue
            key = words[1]
            if key == "end":
                ended = True
            elif key == "gds" and len(words) == 4:
                summary["gds"], summary["sha"] = words[2], words[3]
            elif key == "tile" and len(words) == 6:
                summary["tiles"].append(words[2:])
            elif key == "count" and len(words) == 7:
                summary["counts"][(words[2], words[3])] = (int(words[4]), float(words[5]), float(words[6]))
            elif key == "slanted" and len(words) == 6:
                summary["slanted"], summary["dropped"], summary["dropped_area"] = \
                    int(words[2]), int(words[4]), float(words[5])
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not ended or "gds" not in summary or "slanted" not in summary:
        raise CheckError(f"{path}: cut short")
    for key, (count, _, _) in summary["counts"].items():
        if summary["lines"].get(key, 0) != count:
            raise CheckError(f"{path}: {summary['lines'].get(key, 0)} shapes of {key[0]} {key[1]}, {count} counted")
    return summary


def worst_table(rows, header):
    lines = [header]
    for row in rows:
        lines.append("    " + " ".join(f"{value:+9.4f}" if isinstance(value, float) else value for value in row))
    return lines


def report(args):
    lines = [f"fill timing {args.config}: design {args.level}, layout {args.layout}, sign-off run {args.run}"]
    failures = []

    def judge(ok, text):
        lines.append(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    # Inputs
    settings = read_settings(args.settings)
    layout_def = os.path.join(args.layout, "final.def")
    layout_gds = os.path.join(args.layout, "final.gds")
    read = {path: (sha, named) for path, sha, named in settings["read"]}
    for path in (layout_def, layout_gds):
        if path not in read:
            raise CheckError(f"{args.settings}: {path} was not compared with sign-off's inputs")
    lines.append(f"layout {layout_def} SHA-256 {read[layout_def][0]}")
    lines.append(f"GDS {layout_gds} SHA-256 {read[layout_gds][0]}")
    judge(True, f"sign-off's run read the same {len(read)} files as these sessions "
                f"({', '.join(sorted(read))})")
    lines.append(f"extraction as sign-off's {settings['script']}: rules {settings['rules'][0]} "
                 f"(SHA-256 {settings['rules'][1][:16]}), process corner model {settings['model_index']}, "
                 "via resistances " + ", ".join(f"{layer} {ohms:g}" for layer, ohms in settings["cuts"]) + " ohm")
    lines.append("capacitance scale by corner, from the units of sign-off's SPEF: "
                 + ", ".join(f"{role} {corner} {picofarads:g}" for role, (corner, picofarads, _, _)
                             in settings["corners"].items()) + "; resistance unscaled")

    # Fill
    summary = shape_summary(args.shapes)
    if summary["sha"] != read[layout_gds][0]:
        raise CheckError(f"{args.shapes} was written from a GDS of SHA-256 {summary['sha']}")
    owners = sorted({owner for _, owner in summary["counts"]}, key=lambda owner: owner != "own")
    layers = [name for name in LAYERS if any((name, owner) in summary["counts"] for owner in owners)]
    total = sum(count for count, _, _ in summary["counts"].values())
    for owner in owners:
        counts = [(name, summary["counts"][(name, owner)]) for name in layers if (name, owner) in summary["counts"]]
        label = "the top's own" if owner == "own" and args.tiles else "own" if owner == "own" \
            else f"the {len([tile for tile in summary['tiles'] if tile[0] == owner])} {owner} tiles'"
        lines.append(f"fill shapes, {label}: " + ", ".join(f"{name} {count}" for name, (count, _, _) in counts)
                     + f"; {sum(count for _, (count, _, _) in counts)} in all, "
                     + f"{sum(kept for _, (_, _, kept) in counts):.0f} of "
                     + f"{sum(drawn for _, (_, drawn, _) in counts):.0f} um2 as wires")
    for name in args.tiles:
        placed = [tile for tile in summary["tiles"] if tile[0] == name]
        if not placed or not any(owner == name for _, owner in summary["counts"]):
            judge(False, f"no fill of the {name} tiles taken in")
    if summary["slanted"] or summary["dropped"]:
        lines.append(f"  {summary['slanted']} parts with slanted edges were cut to the rectangle inside them, and "
                     f"{summary['dropped']} without one ({summary['dropped_area']:.3f} um2) left out")
    lines.append("fill taken as grounded: each shape is a special wire of a ground net of its own, which bounds "
                 "floating fill's capacitance from above")
    left_out = ["Activ fill", "the coupling between signals through floating fill"]
    if args.tiles:
        left_out += ["the tiles' and SRAMs' drawn metal under the top's wires (abstracts in the top's database)",
                     "the fill inside the tiles on their own arcs (the top times them by the tiles' Liberty, "
                     "made without fill; their own configuration measures it)"]
    lines.append("not counted: " + "; ".join(left_out))

    extractions = {}
    for state, path in (("base", args.extraction_base), ("fill", args.extraction_fill)):
        session = read_extraction(path)
        if session["level"] != args.level or session["fill"] != state:
            raise CheckError(f"{path}: extraction of {session['level']} {session['fill']}, "
                             f"{args.level} {state} expected")
        if sorted(session["cuts"]) != sorted(settings["cuts"]):
            judge(False, f"{state} extraction set via resistances {session['cuts']}, sign-off {settings['cuts']}")
        extractions[state] = session
    judge(extractions["base"]["shapes"] == 0 and extractions["fill"]["shapes"] == total,
          f"fill shapes added: {extractions['fill']['shapes']} of the {total} read, none in the unfilled extraction")
    if args.tiles:
        expected = sorted(summary["tiles"])
        placed = sorted(extractions["fill"]["tiles"])
        named = sorted(placed, key=lambda tile: tile[4])
        judge([tile[:4] for tile in placed] == expected,
              f"tile placements of the GDS found in the database: {len(placed)} of {len(expected)} ("
              + "; ".join(f"{tile[4]} {tile[1]} at {tile[2]} {tile[3]}" for tile in named) + ")")
    judge(extractions["fill"]["nets"] == extractions["base"]["nets"] + 1,
          f"extracted nets: {extractions['base']['nets']} without fill, {extractions['fill']['nets']} with "
          f"(the fill's own net)")
    base_cap, base_nets = spef_capacitance(args.spef_base)
    fill_cap, fill_nets = spef_capacitance(args.spef_fill)
    judge(fill_cap > base_cap and fill_nets == base_nets,
          f"wire capacitance at nominal scale, {base_nets} nets: {base_cap:.2f} pF without fill, "
          f"{fill_cap:.2f} pF with ({100 * (fill_cap / base_cap - 1):+.2f}%)")
    report_figures = input_hashes(args.run)["figures"]
    slow_corner, slow_scale = settings["corners"]["slow"][0], settings["corners"]["slow"][1]
    signoff_cap = report_figures.get(f"wire_capacitance_{slow_corner}_pf")
    if signoff_cap is not None:
        lines.append(f"  at the {slow_corner} scale {base_cap * slow_scale:.2f} pF without fill, "
                     f"sign-off's figure {signoff_cap:.2f} pF")
    for entry in args.compare_spef:
        role, _, path = entry.partition("=")
        corner = settings["corners"][role][0]
        theirs = os.path.join(args.run, "parasitics", corner + ".spef")
        line = spef_difference(path, theirs)
        lines.append(f"  unfilled parasitics at {corner}: " + ("the same as sign-off's but for the date" if line is None
                     else f"differ from sign-off's {theirs} from line {line} on"))
    lines.append("")

    # Sessions and their agreement with sign-off
    sessions = {}
    for entry in args.session:
        mode, role, side, state, path = entry.split(":", 4)
        session = read_session(path)
        corner = settings["corners"][role][0]
        if (session["level"], session["mode"], session["corner"], session["side"]) != (args.level, mode, corner, side):
            raise CheckError(f"{path}: session of {session['level']} {session['mode']} {session['corner']} "
                             f"{session['side']}, {args.level} {mode} {corner} {side} expected")
        if os.path.basename(session["spef"]) != f"{role}.{state}.spef":
            raise CheckError(f"{path}: parasitics {session['spef']}, {role}.{state}.spef expected")
        sessions[(mode, role, side, state)] = session
    keys = [("func", "slow", "max")] + [(mode, "fast", "min") for mode in args.hold_modes]
    for key in keys:
        for state in ("base", "fill"):
            if key + (state,) not in sessions:
                raise CheckError(f"no {state} session of {' '.join(key)}")

    lines.append("endpoint slacks: one path to each endpoint from find_timing_paths -endpoint_path_count 1 "
                 "-unique_paths_to_endpoint, -group_path_count above the number of pins and ports")
    results = {}
    for mode, role, side in keys:
        corner = settings["corners"][role][0]
        base = sessions[(mode, role, side, "base")]
        filled = sessions[(mode, role, side, "fill")]
        check = "setup" if side == "max" else "hold"
        figure_name = f"{check}_slack_{mode}_{corner}_ns"
        if figure_name not in report_figures:
            raise CheckError(f"{args.run}/report.json: no {figure_name}")
        theirs = float(report_figures[figure_name])
        signoff_slacks = read_signoff_slacks(os.path.join(args.run, "timing", mode, corner, "sta.tsv"), side)
        difference = base["worst"] - theirs
        judge(abs(difference) <= AGREEMENT,
              f"{check}, {mode} mode, {corner}: unfilled worst slack {base['worst']:+.4f} ns, sign-off's "
              f"{theirs:+.4f} ns, {1000 * difference:+.1f} ps apart (limit {1000 * AGREEMENT:.0f} ps)")

        names = set(signoff_slacks) | set(base["endpoints"]) | set(filled["endpoints"])
        missing = []
        for label, listed in (("sign-off's", signoff_slacks), ("the unfilled", base["endpoints"]),
                              ("the filled", filled["endpoints"])):
            absent = sorted(names - set(listed))
            if absent:
                missing.append(f"{len(absent)} missing from {label} session ({', '.join(absent[:3])}"
                               + (", ..." if len(absent) > 3 else "") + ")")
        judge(not missing, f"{check}, {mode} mode, {corner}: endpoints timed: sign-off {len(signoff_slacks)}, "
                           f"unfilled {len(base['endpoints'])}, filled {len(filled['endpoints'])}"
                           + ("; " + "; ".join(missing) if missing else ""))
        judge(filled["unannotated"] == base["unannotated"],
              f"{check}, {mode} mode, {corner}: drivers without parasitics: {base['unannotated']} unfilled, "
              f"{filled['unannotated']} filled")
        common = sorted(set(signoff_slacks) & set(base["endpoints"]) & set(filled["endpoints"]))
        if not common:
            raise CheckError(f"{check} {mode} {corner}: no endpoint in all three sessions")
        apart = max(common, key=lambda name: abs(base["endpoints"][name] - signoff_slacks[name]))
        lines.append(f"  per endpoint, the unfilled slack lies at most "
                     f"{1000 * abs(base['endpoints'][apart] - signoff_slacks[apart]):.1f} ps from sign-off's ({apart})")
        results[(mode, role, side)] = (corner, base, filled, signoff_slacks, common)
    lines.append("")

    # Setup at the slow corner, every endpoint
    corner, base, filled, signoff_slacks, common = results[("func", "slow", "max")]
    rows = []
    for name in common:
        delay = base["endpoints"][name] - filled["endpoints"][name]
        rows.append((signoff_slacks[name] - delay, name, signoff_slacks[name], base["endpoints"][name],
                     filled["endpoints"][name], delay))
    rows.sort()
    worst = rows[0]
    largest = max(rows, key=lambda row: row[5])
    least = min(rows, key=lambda row: row[5])
    below = [row for row in rows if row[0] < SETUP_BAR]
    moved = [row for row in rows if abs(row[5]) > 1e-4]
    judge(bool(moved), f"the fill moves the setup slack of {len(moved)} of {len(rows)} endpoints by more than 0.1 ps")
    lines.append(f"setup, func mode, {corner}, {len(rows)} endpoints; figure = sign-off's slack less the fill's "
                 f"delay (unfilled less filled slack)")
    lines.append(f"  largest fill delay {1000 * largest[5]:+.1f} ps at {largest[1]}; least {1000 * least[5]:+.1f} ps "
                 f"at {least[1]}")
    lines += worst_table([(figure, signoff_slack, ours, fill_slack, delay, name) for figure, name, signoff_slack,
                          ours, fill_slack, delay in rows[:WORST_LISTED]],
                         f"  worst {min(WORST_LISTED, len(rows))} figures:\n"
                         f"    {'figure':>9} {'sign-off':>9} {'unfilled':>9} {'filled':>9} {'delay':>9} endpoint")
    judge(not below, f"setup figure with fill {worst[0]:+.4f} ns at {worst[1]}, bar {SETUP_BAR:+.3f} ns on every "
                     f"endpoint; {len(below)} endpoints below it")
    lines.append("")

    # Hold at the fast corner, every mode
    for mode in args.hold_modes:
        corner, base, filled, signoff_slacks, common = results[(mode, "fast", "min")]
        rows = sorted((filled["endpoints"][name], name, signoff_slacks[name], base["endpoints"][name])
                      for name in common)
        changes = [filled["endpoints"][name] - base["endpoints"][name] for name in common]
        lines.append(f"hold, {mode} mode, {corner}, {len(rows)} endpoints, fill's change "
                     f"{1000 * min(changes):+.1f} to {1000 * max(changes):+.1f} ps")
        lines += worst_table([(fill_slack, signoff_slack, ours, fill_slack - ours, name)
                              for fill_slack, name, signoff_slack, ours in rows[:WORST_LISTED]],
                             f"  worst {min(WORST_LISTED, len(rows))} with fill:\n"
                             f"    {'filled':>9} {'sign-off':>9} {'unfilled':>9} {'change':>9} endpoint")
        judge(base["worst"] >= 0 and filled["worst"] >= 0,
              f"hold, {mode} mode, {corner}: worst slack {base['worst']:+.4f} ns without fill, "
              f"{filled['worst']:+.4f} ns with, limit 0")
        lines.append("")

    if failures:
        lines.append(f"FAIL fill timing {args.config}: {len(failures)} failures; setup figure {worst[0]:+.4f} ns")
    else:
        lines.append(f"pass fill timing {args.config}: setup figure {worst[0]:+.4f} ns")
    return lines, failures


def explain(error):
    if isinstance(error, OSError) and error.filename:
        return f"{error.filename}: {error.strerror}"
    if isinstance(error, KeyError):
        return f"no {error} where it was looked for"
    return str(error)


def write_report(args):
    try:
        lines, failures = report(args)
    except (OSError, ValueError, KeyError, CheckError) as error:
        lines, failures = [f"fill timing {args.config}", f"FAIL {explain(error)}",
                           f"FAIL fill timing {args.config}: the report could not be made"], [explain(error)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("shapes")
    dump.add_argument("--gds", required=True)
    dump.add_argument("--layers", nargs="+", required=True, choices=LAYERS)
    dump.add_argument("--tile", action="append", default=[])
    dump.add_argument("--out", required=True)
    settings = commands.add_parser("signoff")
    settings.add_argument("--run", required=True)
    settings.add_argument("--read", nargs="+", required=True)
    settings.add_argument("--corner", action="append", required=True)
    settings.add_argument("--out", required=True)
    scaled = commands.add_parser("scale")
    scaled.add_argument("--settings", required=True)
    scaled.add_argument("--role", required=True)
    scaled.add_argument("--spef", required=True)
    scaled.add_argument("--out", required=True)
    heavier = commands.add_parser("extrapolate")
    heavier.add_argument("--base", required=True)
    heavier.add_argument("--fill", required=True)
    heavier.add_argument("--factor", type=float, required=True)
    heavier.add_argument("--out", required=True)
    write = commands.add_parser("report")
    write.add_argument("--config", required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--layout", required=True)
    write.add_argument("--run", required=True)
    write.add_argument("--tiles", nargs="*", default=[])
    write.add_argument("--settings", required=True)
    write.add_argument("--shapes", required=True)
    write.add_argument("--extraction-base", required=True)
    write.add_argument("--extraction-fill", required=True)
    write.add_argument("--spef-base", required=True)
    write.add_argument("--spef-fill", required=True)
    write.add_argument("--session", action="append", required=True)
    write.add_argument("--compare-spef", action="append", default=[])
    write.add_argument("--hold-modes", nargs="+", required=True)
    write.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "report":
        return write_report(args)
    try:
        return {"shapes": shapes, "signoff": signoff, "scale": scale, "extrapolate": extrapolate}[args.command](args)
    except (OSError, ValueError, KeyError, CheckError) as error:
        return fail(explain(error))


if __name__ == "__main__":
    sys.exit(main())
