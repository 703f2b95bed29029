"""Writes the two window copies that the DRC windows must fail on.

Usage: $PYTHON_EXE tests/cases/drc_windows/spoil.py WINDOW.gds X0,Y0,X1,Y1 OUT_DIR

WINDOW.gds is one window of the merged top GDS as the windows script writes
it, and X0,Y0,X1,Y1 its core in um, which must lie among top-level cells.
In no_tie.gds the NWell tie along one VDD rail (N+ Activ in NWell and its
Cont) is removed over 60 um whose middle 20 um holds P+ Activ in the same
NWell. That Activ is then more than 20 um from any tie, and LU.a must mark.
In sliver.gds a Metal2 shape 0.05 um wide and 2 um long is drawn in the core,
1 um clear of other Metal2, and M2.a must mark.
"""
import os
import sys

import klayout.db as db

STRETCH = 60.0
MIDDLE = 20.0


def region(layout, top, layer, box):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


def replace(layout, top, layer, shapes):
    own = top.shapes(layout.layer(layer, 0))
    own.clear()
    own.insert(shapes)


def remove_tie(layout, top, core):
    """Cuts the tie of one VDD rail and returns the cut box, or None."""
    unit = layout.dbu
    search = core.enlarged(int(STRETCH / unit), int(STRETCH / unit))
    nwell = region(layout, top, 31, search).merged()
    psd = region(layout, top, 14, search)
    activ = region(layout, top, 1, search)
    ties = (activ & nwell) - psd
    pmos = activ & psd & nwell
    half = int(STRETCH / 2 / unit)
    middle = int(MIDDLE / 2 / unit)
    margin = int(3 / unit)
    x = core.center().x

    # Rails nearest the middle of the core first
    rails = [tie.bbox() for tie in ties.merged().each()
             if tie.bbox().left <= x - half and tie.bbox().right >= x + half]
    for rail in sorted(rails, key=lambda box: abs(box.center().y - core.center().y)):
        if not core.contains(db.Point(x, rail.center().y)):
            continue
        well = nwell.interacting(db.Region(rail))
        middle_box = db.Box(x - middle, rail.bottom - margin, x + middle, rail.top + margin)
        if (pmos & well & db.Region(middle_box)).is_empty():
            continue
        cut = db.Box(x - half, rail.bottom - margin, x + half, rail.top + margin)

        # Top-level cells along the cut are flattened, so that only this stretch changes
        while True:
            cells = [instance for instance in top.each_overlapping_inst(cut)
                     if instance.cell.name.startswith("sg13g2_")]
            if not cells:
                break
            cells[0].flatten()
        removed = ties & well & db.Region(cut)
        own_activ = db.Region(top.shapes(layout.layer(1, 0)))
        own_cont = db.Region(top.shapes(layout.layer(6, 0)))
        replace(layout, top, 1, own_activ - removed)
        replace(layout, top, 6, own_cont.not_interacting(removed))
        return cut
    return None


def add_sliver(layout, top, core):
    """Draws the sliver at the first clear place in the core and returns its box, or None."""
    unit = layout.dbu
    metal2 = region(layout, top, 10, core)
    step = int(1 / unit)
    for y in range(core.bottom + step, core.top - 3 * step, step):
        for x in range(core.left + step, core.right - step, step):
            sliver = db.Box(x, y, x + int(0.05 / unit), y + int(2 / unit))
            if (metal2 & db.Region(sliver.enlarged(step, step))).is_empty():
                top.shapes(layout.layer(10, 0)).insert(sliver)
                return sliver
    return None


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 1
    window_path, core_text, out_dir = argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    x0, y0, x1, y1 = (float(part) for part in core_text.split(","))

    for name, spoil in (("no_tie", remove_tie), ("sliver", add_sliver)):
        layout = db.Layout()
        layout.read(window_path)
        top = layout.top_cell()
        box = spoil(layout, top, db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        if box is None:
            print(f"SPOIL FAIL: no place for {name} in the core {core_text}")
            return 1
        path = os.path.join(out_dir, f"{name}.gds")
        layout.write(path)
        print(f"{path}: {name} at {box.to_dtype(layout.dbu)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
