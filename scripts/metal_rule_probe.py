"""Width and spacing of the merged shapes of one layer around given points of a GDS.

Usage: $PYTHON_EXE scripts/metal_rule_probe.py GDS LAYER/DATATYPE MIN_WIDTH MIN_SPACE HALF X,Y [X,Y ...]

For each point, the shapes of the layer within 3 um of the square of side
2 HALF um around it, from every level of the hierarchy, are merged as the
kit's deck merges them, and the width and spacing checks of the kit's rule
values (in um) are run on the result. Every marker that touches the square
is printed. Exit 1, with a line starting METAL RULE FAIL, on a marker, on a
point without a shape or on a missing layer; otherwise the last line starts
METAL RULE PASS.
"""
import sys

from metal_area_probe import merged_near, open_layer


def main(argv):
    if len(argv) < 7:
        print(__doc__)
        return 1
    path, layer_text = argv[1], argv[2]
    width, space, half = float(argv[3]), float(argv[4]), float(argv[5])
    layout, top, index = open_layer(path, layer_text)
    if index is None:
        print(f"METAL RULE FAIL: no layer {layer_text} in {path}")
        return 1
    unit = layout.dbu
    print(f"# {path}, top cell {top.name}, layer {layer_text}, width {width}, space {space}")
    failures = []
    for point in argv[6:]:
        x, y = (float(part) for part in point.split(","))
        square, region = merged_near(layout, top, index, x, y, half, half)
        if region.is_empty():
            failures.append(f"{x:.3f},{y:.3f} has no shape")
            continue
        markers = []
        for name, pairs in (("width", region.width_check(int(round(width / unit)))),
                            ("space", region.space_check(int(round(space / unit))))):
            markers += [(name, pair.to_dtype(unit)) for pair in pairs.each() if pair.bbox().touches(square)]
        print(f"{x:.3f},{y:.3f}: {region.count()} merged polygons, {len(markers)} markers")
        for name, pair in markers:
            print(f"  {name} {pair}")
            failures.append(f"{name} at {x:.3f},{y:.3f}")
    for failure in failures:
        print(f"METAL RULE FAIL: {failure}")
    if failures:
        return 1
    print(f"METAL RULE PASS: {len(argv) - 6} points, no width or space marker")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
