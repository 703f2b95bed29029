import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF_FILE"]
png = os.environ["PNG_FILE"]
width = int(os.environ.get("PNG_WIDTH", "1600"))
x1, y1, x2, y2 = [float(value) for value in os.environ["PNG_AREA"].split()]
trunk_pattern = re.compile(os.environ.get("TRUNK_NETS", r"clk_trunk_\S+"))
band_low, band_high = [float(value) for value in os.environ["TRUNK_BAND"].split()]
wire_width = {"TopMetal1": 1.64, "TopMetal2": 2.0}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
kinds = {}
for index, (name, colour) in enumerate([("supply", 0xb0b0b0), ("signal", 0x6fa8dc), ("trunk", 0xd9230f)]):
    kinds[name] = (layout.layer(index + 1, 0), colour)

outside = []

def add_segment(kind, points, half):
    (xa, ya), (xb, yb) = points
    box = db.DBox(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
    top.shapes(kinds[kind][0]).insert(box)
    if kind == "trunk" and (box.bottom < band_low or box.top > band_high):
        outside.append(box)

# DEF WIRING
# Units are read from the DEF; '*' repeats the last coordinate.
units = 1000.0
section = ""
net = ""
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
            section = ""
            continue
        if not section:
            continue
        if words[0] == "-":
            net = words[1]
        match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(TopMetal[12])\s+(\d+\s+)?(?:\+\s+SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", line)
        if not match:
            continue
        layer = match.group(1)
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3)):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
        if len(points) < 2:
            continue
        if section == "SPECIALNETS":
            kind = "supply"
            half = float(match.group(2)) / units / 2
        else:
            kind = "trunk" if trunk_pattern.fullmatch(net) else "signal"
            half = wire_width[layer] / 2
        for first, second in zip(points, points[1:]):
            add_segment(kind, (first, second), half)

for name, (layer, colour) in kinds.items():
    print(f"{name}: {top.shapes(layer).size()} shapes")

# TRUNK IN THE BAND
# Every TopMetal1 and TopMetal2 shape of a trunk net must lie in the north
# band, clear of the partitions below it.
for box in outside[:10]:
    print(f"trunk shape outside the band: {box}")
print(f"trunk shapes outside {band_low} to {band_high} um: {len(outside)}")

# PICTURE
# The view reads the shapes back from a scratch GDS beside the picture.
scratch = os.path.splitext(png)[0] + ".gds"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
colours = {f"{list(kinds).index(name) + 1}/0": colour for name, (layer, colour) in kinds.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    colour = colours.get(f"{props.source_layer}/{props.source_datatype}")
    if colour is not None:
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.set_layer_properties(node, props)
    node.next()
box = db.DBox(x1, y1, x2, y2)
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
os.remove(scratch)
if outside:
    raise SystemExit("TRUNK CHECK FAIL")
print("TRUNK CHECK PASS")
