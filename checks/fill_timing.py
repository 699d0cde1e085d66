#!/usr/bin/env python3
"""Metal fill's effect on timing: the fill shapes of a level's GDS, and the report of the timer sessions."""

import argparse
import hashlib
import sys

FILL_DATATYPE = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fail(text):
    print(f"FAIL {text}")
    return 1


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


def shapes(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    failures = 0
    slanted = dropped = 0
    dropped_area = 0.0
    counts = {}
    with open(args.out, "w") as out:
        out.write(f"# fill of {args.gds}, SHA-256 {digest(args.gds)}, layer and box in um\n")
        for name in args.layers:
            number = LAYERS[name]
            fill = db.Region()
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                # The tiles bring their own fill, which the top's database cannot hold
                for cell in args.skip_cell:
                    iterator.unselect_cells(cell)
                fill = db.Region(iterator)
            if fill.is_empty():
                failures += fail(f"no fill on {name} ({number}/{FILL_DATATYPE}) in {args.gds}")
                continue

            # Fill must not touch drawn metal, or the extraction would merge it
            # into a signal or supply net
            drawn_index = layout.find_layer(number, 0)
            if drawn_index is not None:
                drawn = db.Region(top.begin_shapes_rec(drawn_index))
                overlaps = fill.interacting(drawn)
                if not overlaps.is_empty():
                    failures += fail(f"{overlaps.count()} fill shapes on {name} touch drawn metal")

            boxes = []
            for polygon in fill.each():
                if polygon.is_box():
                    boxes.append(polygon.bbox())
                    continue
                for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    if part.is_box():
                        boxes.append(part.bbox())
                        continue

                    # A slanted edge cannot be a special wire, so the part
                    # shrinks to the rectangle inside it, and a pointed one
                    # with none is left out
                    inner = inner_box(part)
                    if inner is None:
                        dropped += 1
                        dropped_area += part.area() * dbu * dbu
                        continue
                    boxes.append(inner)
                    slanted += 1
            for box in boxes:
                out.write(f"{name} {box.left * dbu:.4f} {box.bottom * dbu:.4f} "
                          f"{box.right * dbu:.4f} {box.top * dbu:.4f}\n")
            counts[name] = len(boxes)
            kept = sum(box.area() for box in boxes) * dbu * dbu
            out.write(f"# area {name} {fill.area() * dbu * dbu:.3f} {kept:.3f}\n")
        out.write(f"# slanted {slanted} dropped {dropped} {dropped_area:.3f}\n")
    print("fill shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f"; {slanted} parts with slanted edges cut to the rectangle inside, {dropped} left out")
    return 1 if failures else 0


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def spef_capacitance(path):
    scale = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if scale is None or not nets:
        raise ValueError(f"{path}: no capacitance unit or no nets")
    return total * scale, nets


def read_session(path):
    session = {"endpoints": [], "filled": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "session":
                session["level"], session["corner"], session["check"] = words[1:4]
            elif words[0] in ("base", "fill") and words[1] == "worst":
                session[words[0]] = float(words[2])
            elif words[0] == "fill" and words[1] == "shapes":
                session["shapes"] = int(words[2])
            elif words[0] == "endpoint":
                session["endpoints"].append((words[1], float(words[2]), float(words[3])))
            elif words[0] == "filled":
                session["filled"].append((words[1], float(words[2])))
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    for key in ("level", "base", "fill", "shapes"):
        if key not in session:
            raise ValueError(f"{path}: no {key}")
    if not session["endpoints"]:
        raise ValueError(f"{path}: no endpoints")
    return session


def report(args):
    lines = [f"fill timing {args.level}"]
    failures = []
    counts = {}
    areas = {}
    slanted = None
    with open(args.shapes) as handle:
        for line in handle:
            if line.startswith("# fill of "):
                source = line[len("# fill of "):].split(", layer")[0]
                lines.append(f"layout {args.layout} (SHA-256 {digest(args.layout)}), fill of {source}")
            elif line.startswith("# area "):
                name, drawn, kept = line.split()[2:5]
                areas[name] = (float(drawn), float(kept))
            elif line.startswith("# slanted "):
                slanted, dropped, dropped_area = line.split()[2], line.split()[4], line.split()[5]
            elif not line.startswith("#"):
                counts[line.split()[0]] = counts.get(line.split()[0], 0) + 1
    if slanted is None or len(lines) < 2:
        raise ValueError(f"{args.shapes}: incomplete")
    total_shapes = sum(counts.values())
    lines.append("fill shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items())
                 + f", {total_shapes} in all, grounded (an upper bound for floating fill)")
    lines.append("fill area, um2: " + ", ".join(f"{name} {kept:.0f}" for name, (drawn, kept) in areas.items())
                 + f"; {sum(kept for drawn, kept in areas.values()):.0f} of the GDS's "
                 + f"{sum(drawn for drawn, kept in areas.values()):.0f} as wires")
    if slanted != "0" or dropped != "0":
        lines.append(f"  {slanted} parts with slanted edges were cut to the rectangle inside them, and {dropped} "
                     f"without one ({dropped_area} um2) left out")

    sessions = []
    for prefix in args.session:
        session = read_session(prefix + ".txt")
        base_cap, base_nets = spef_capacitance(prefix + ".base.spef")
        fill_cap, fill_nets = spef_capacitance(prefix + ".fill.spef")
        session["capacitance"] = (base_cap, fill_cap, base_nets, fill_nets)
        if session["shapes"] != total_shapes:
            failures.append(f"{session['corner']}: {session['shapes']} fill shapes added, {total_shapes} read")
        if fill_cap <= base_cap:
            failures.append(f"{session['corner']}: the fill added no wire capacitance "
                            f"({base_cap:.1f} fF without, {fill_cap:.1f} fF with)")
        sessions.append(session)

    base_cap, fill_cap, base_nets, fill_nets = sessions[0]["capacitance"]
    lines += [f"parasitics: the flow's extraction rules at nominal RC; wire capacitance of {base_nets} nets "
              f"{base_cap / 1000:.2f} pF without fill, {fill_cap / 1000:.2f} pF with "
              f"({100 * (fill_cap / base_cap - 1):+.2f}%)", ""]

    summary = []
    for session in sessions:
        change = 1000 * (session["fill"] - session["base"])
        lines += [f"{session['check']}, {session['corner']} corner, func mode",
                  f"  worst slack {session['base']:+.4f} ns without fill, {session['fill']:+.4f} ns with, "
                  f"change {change:+.1f} ps",
                  f"  worst {len(session['endpoints'])} endpoints without fill:",
                  f"    {'without':>9} {'with':>9} {'change':>9}  endpoint"]
        for name, base, fill in session["endpoints"]:
            lines.append(f"    {base:+9.4f} {fill:+9.4f} {1000 * (fill - base):+7.1f}ps  {name}")
        known = {name for name, _, _ in session["endpoints"]}
        new = [(name, slack) for name, slack in session["filled"] if name not in known]
        if new:
            lines.append("  among the worst with fill, not before:")
            for name, slack in new:
                lines.append(f"    {'':>9} {slack:+9.4f} {'':>9}  {name}")
        changes = [1000 * (fill - base) for _, base, fill in session["endpoints"]]
        lines += [f"  change over these endpoints {min(changes):+.1f} to {max(changes):+.1f} ps", ""]
        summary.append(f"{session['check']} {change:+.1f} ps")
        if session["fill"] < 0:
            failures.append(f"{session['check']} slack {session['fill']:+.4f} ns with fill, below 0 ns")

    for text in failures:
        lines.append(f"FAIL {text}")
    if failures:
        lines.append(f"fill timing {args.level}: {len(failures)} failures")
    else:
        lines.append(f"pass fill timing {args.level}: worst slack change " + ", ".join(summary))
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
    dump.add_argument("--skip-cell", action="append", default=[])
    dump.add_argument("--out", required=True)
    write = commands.add_parser("report")
    write.add_argument("--level", required=True)
    write.add_argument("--layout", required=True)
    write.add_argument("--shapes", required=True)
    write.add_argument("--session", action="append", required=True)
    write.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return shapes(args) if args.command == "shapes" else report(args)
    except (OSError, ValueError, KeyError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
