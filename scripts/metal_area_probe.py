"""Areas of the merged shapes of one layer around given points of a GDS.

Usage: $PYTHON_EXE scripts/metal_area_probe.py GDS LAYER/DATATYPE MIN_AREA HALF_X HALF_Y X,Y [X,Y ...]

For each point, the shapes of the layer within 3 um of the window of
2 HALF_X by 2 HALF_Y um around it, from every level of the hierarchy, are
merged, and each merged polygon that touches the window is printed with its
bounding box and its area in um2. A polygon that reaches beyond the 3 um is
counted only so far, which can make it look smaller but never larger, so a
pass stands. Exit 1, with a line starting METAL AREA FAIL, when a polygon's area
is under MIN_AREA um2, when a point has no shape or when the layer is not in
the GDS; otherwise the last line starts METAL AREA PASS.
"""
import sys

import klayout.db as db

# Shapes are gathered this far around the window, in um, before merging.
SEARCH = 3.0


def open_layer(path, layer_text):
    """The layout, its top cell and the layer's index, or None for the index."""
    layout = db.Layout()
    layout.read(path)
    layer_number, datatype = (int(part) for part in layer_text.split("/"))
    return layout, layout.top_cell(), layout.find_layer(layer_number, datatype)


def merged_near(layout, top, index, x, y, half_x, half_y):
    """The window round x, y and the layer's merged shapes near it."""
    unit = layout.dbu
    window = db.DBox(x - half_x, y - half_y, x + half_x, y + half_y).to_itype(unit)
    search = window.enlarged(int(SEARCH / unit), int(SEARCH / unit))
    return window, db.Region(top.begin_shapes_rec_touching(index, search)).merged()


def main(argv):
    if len(argv) < 7:
        print(__doc__)
        return 1
    path, layer_text = argv[1], argv[2]
    minimum, half_x, half_y = float(argv[3]), float(argv[4]), float(argv[5])
    layout, top, index = open_layer(path, layer_text)
    if index is None:
        print(f"METAL AREA FAIL: no layer {layer_text} in {path}")
        return 1
    unit = layout.dbu
    print(f"# {path}, top cell {top.name}, layer {layer_text}")
    failures = []
    for point in argv[6:]:
        x, y = (float(part) for part in point.split(","))
        window, touching = merged_near(layout, top, index, x, y, half_x, half_y)
        polygons = [polygon for polygon in touching.each() if polygon.bbox().touches(window)]
        if not polygons:
            print(f"{x:.3f},{y:.3f}: no shape")
            failures.append(f"{x:.3f},{y:.3f} has no shape")
        for polygon in polygons:
            box = polygon.bbox().to_dtype(unit)
            area = polygon.area() * unit * unit
            print(f"{x:.3f},{y:.3f}: {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f}"
                  f" area {area:.4f}")
            if area < minimum:
                failures.append(f"{area:.4f} um2 at {box.left:.3f},{box.bottom:.3f} is under {minimum}")
    for failure in failures:
        print(f"METAL AREA FAIL: {failure}")
    if failures:
        return 1
    print(f"METAL AREA PASS: {len(argv) - 6} points, every polygon at least {minimum} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
