#!/usr/bin/env python3
"""Layers below Metal1 of two GDS files, compared by flattened XOR."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Metal stack: what a metal-only change may alter, from Metal1 to the
# passivation and pads, with the kit's marker that keeps metal fill away
EXCLUDED = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
    "MIM", "Vmim", "Passiv", "dfpad", "NoMetFiller",
}

# Kit layers that must be named, so that a layer map read wrongly fails
REQUIRED = ("Activ", "GatPoly", "Cont", "NWell", "pSD", "Metal1")

TILE = 100.0
MARKERS_SHOWN = 3


class CheckError(Exception):
    pass


def kit_layers(path):
    """Layer number to base name, from the kit's layer properties. The
    kit's stream map names the routing layers alone, so it cannot classify
    the layers below Metal1."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {path} cannot be read: {error}")
    names = {}
    for properties in tree.getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        base = name.split(".")[0]
        number = int(match.group(1))
        if names.setdefault(number, base) != base:
            raise CheckError(f"layer map {path}: layer {number} is both {names[number]} and {base}")
    missing = [name for name in REQUIRED if name not in names.values()]
    if missing:
        raise CheckError(f"layer map {path} names no {', '.join(missing)}")
    return names


def read_gds(path):
    import klayout.db as db

    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, {', '.join(cell.name for cell in tops[:5])}")
    return layout, tops[0]


def texts_of(layout, top, index, scale):
    """Flattened texts of a layer as a multiset of string and place."""
    import klayout.db as db

    found = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        place = text.trans.disp
        found[(text.string, round(place.x * scale), round(place.y * scale))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS whose base layers stand")
    parser.add_argument("design", help="GDS to compare with it")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    import klayout.db as db

    started = time.time()
    names = kit_layers(args.layer_map)
    reference, reference_top = read_gds(args.reference)
    design, design_top = read_gds(args.design)
    dbu = min(reference.dbu, design.dbu)
    print(f"base_layers: layer names from {args.layer_map}")
    for label, path, layout, top in (("reference", args.reference, reference, reference_top),
                                     ("design", args.design, design, design_top)):
        print(f"base_layers: {label} {path}, top cell {top.name}, dbu {layout.dbu:g} um")

    # Layers present in either file, split by the metal stack
    present = {}
    for layout in (reference, design):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present[(info.layer, info.datatype)] = names.get(info.layer)
    compared = sorted(key for key, name in present.items() if name not in EXCLUDED)
    excluded = sorted(key for key, name in present.items() if name in EXCLUDED)

    # Flattened XOR of every compared layer, in tiles on a few threads
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.threads = args.threads
    results = {}
    indexes = {}
    for number, (layer, datatype) in enumerate(compared):
        sides = []
        for side, (layout, top) in enumerate(((reference, reference_top), (design, design_top))):
            index = layout.layer(layer, datatype)
            sides.append(index)
            processor.input(f"side{side}_{number}", layout, top.cell_index(), index)
        results[(layer, datatype)] = db.Region()
        processor.output(f"xor_{number}", results[(layer, datatype)])
        processor.queue(f"_output(xor_{number}, side0_{number} ^ side1_{number})")
        indexes[(layer, datatype)] = sides
    if compared:
        processor.execute("base layer XOR")

    # Shape counts, and texts by string and place, which the XOR leaves out
    rows = []
    failures = []
    shapes = [0, 0]
    for key in compared:
        tally = []
        text_sets = []
        for side, (layout, top) in enumerate(((reference, reference_top), (design, design_top))):
            index = indexes[key][side]
            polygons = db.Region(top.begin_shapes_rec(index)).count()
            texts = texts_of(layout, top, index, layout.dbu / dbu)
            text_sets.append(texts)
            tally.append(polygons + sum(texts.values()))
            shapes[side] += tally[-1]
        differing_texts = sum(((text_sets[0] - text_sets[1]) + (text_sets[1] - text_sets[0])).values())
        xor = results[key]
        name = names.get(key[0]) or "(not in the kit's map)"
        rows.append((name, key, tally[0], tally[1], xor.count(), differing_texts))
        if not xor.is_empty() or differing_texts:
            area = xor.area() * dbu * dbu
            where = "; ".join(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
                              f"{box.top * dbu:.3f})" for box in [polygon.bbox() for polygon in
                                                                  list(xor.merged().each())[:MARKERS_SHOWN]])
            failures.append(f"{name} {key[0]}/{key[1]}: {xor.count()} XOR polygons, {area:.3f} um2, "
                            f"{differing_texts} texts differ" + (f", at {where}" if where else ""))

    print(f"{'layer':24s} {'gds':>7s} {'reference':>10s} {'design':>10s} {'xor':>6s} {'texts':>6s}")
    for name, (layer, datatype), first, second, xor, texts in rows:
        print(f"{name:24s} {f'{layer}/{datatype}':>7s} {first:10d} {second:10d} {xor:6d} {texts:6d}")
    unused = sorted({name for number, name in names.items() if name not in EXCLUDED}
                    - {name for name, *_ in rows})
    print(f"base_layers: {len(unused)} further kit layers below Metal1 hold no shape in either file: "
          f"{' '.join(unused)}")
    print("base_layers: excluded as the metal stack, Metal1 and above, which a metal-only change may alter: "
          + " ".join(f"{present[key]} {key[0]}/{key[1]}" for key in excluded))
    print(f"base_layers: {time.time() - started:.1f} s on {args.threads} threads")

    if shapes[0] == 0 and shapes[1] == 0:
        raise CheckError("no layer below Metal1 holds a shape in either file, so nothing was compared")
    for failure in failures:
        print(f"FAIL base layers: {failure}")
    if failures:
        print(f"FAIL base layers: {len(failures)} of {len(rows)} layers below Metal1 differ between "
              f"{args.reference} and {args.design}")
        return 1
    print(f"PASS base layers: {len(rows)} layers below Metal1 equal, {shapes[0]} shapes in {args.reference}, "
          f"{shapes[1]} in {args.design}, XOR empty")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL base layers: {error}")
        sys.exit(1)
