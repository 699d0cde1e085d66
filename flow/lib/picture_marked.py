# Layout picture with some nets drawn over it in a marking colour, such as
# the nets that a metal-only change routed again:
#   klayout -zz -r flow/lib/picture_marked.py -rd gds=TOP.gds -rd def=TOP.def
#       -rd nets=NAMES.txt -rd out=IMAGE.png [-rd width=1600] [-rd hide="TopMetal2 ..."]

import re
import pya

LAYER_PROPERTIES = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
MARK_WIDTH = 8.0

names = {name.replace("\\", "") for name in open(nets).read().split()}
if not names:
    raise RuntimeError("picture: no nets to mark")

# Wire segments and vias of the named nets, from the DEF's NETS section
segments = []
found = set()
units = 1000.0
in_nets = False
current = None
with open(getattr(pya, "def_path", None) or globals()["def"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            current = name if name in names else None
            if current:
                found.add(current)
            continue
        if current is None:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
            px = points[-1][0] if x == "*" else float(x) / units
            py = points[-1][1] if y == "*" else float(y) / units
            points.append((px, py))
        for first, second in zip(points, points[1:]):
            segments.append((first, second))
missing = names - found
if missing:
    raise RuntimeError(f"picture: nets not in the DEF: {', '.join(sorted(missing))}")

view = pya.LayoutView()
view.load_layout(gds, 0)
import os
view.load_layer_props(os.path.expandvars(LAYER_PROPERTIES))
layout = view.cellview(0).layout()
top = layout.top_cell()
hidden = (hide.split() if "hide" in globals() and hide else [])
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if any(properties.name.startswith(layer) for layer in hidden):
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()

mark = layout.layer(1000, 0)
half = MARK_WIDTH / 2
for (x1, y1), (x2, y2) in segments:
    box = pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    top.shapes(mark).insert(box)
marked = pya.LayerPropertiesNode()
marked.source = "1000/0@1"
marked.name = "changed nets"
marked.fill_color = 0xFFFFFF
marked.frame_color = 0xFFFFFF
marked.dither_pattern = 0
view.insert_layer(view.end_layers(), marked)

view.max_hier()
view.zoom_fit()
size = int(width) if "width" in globals() and width else 1600
view.save_image(out, size, int(size * top.dbbox().height() / top.dbbox().width()))
print(f"picture: {len(found)} nets, {len(segments)} segments marked, wrote {out}")
