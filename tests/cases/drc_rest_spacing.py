"""Copy of a final GDS with two M2 bars 5 nm apart in one window of the DRC grid."""

import sys

import klayout.db as db

COLUMNS = 22
ROWS = 31
M2 = (20, 0)
M2_PIN = (20, 251)


def main(source, target, column, row):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    die = top.bbox()
    pitch_x = die.width() // COLUMNS
    pitch_y = die.height() // ROWS
    window = db.Box(die.left + column * pitch_x, die.bottom + row * pitch_y,
                    die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)

    # Free place for the bars
    # Keep 0.5 um from every M2 shape, so the only M2 marker there is the planted one.
    clearance = int(0.5 / layout.dbu)
    metal = db.Region()
    for layer in (M2, M2_PIN):
        index = layout.find_layer(*layer)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec_touching(index, window))
    free = db.Region(window.enlarged(-clearance, -clearance)) - metal.sized(clearance)
    spots = [polygon.bbox() for polygon in free.each_merged()
             if polygon.bbox().width() > 2 * clearance and polygon.bbox().height() > 2 * clearance]
    if not spots:
        raise SystemExit(f"no free M2 in window ({column},{row})")
    centre = max(spots, key=lambda box: box.area()).center()

    # Two bars 1 um by 36 nm, 5 nm apart
    length = int(1.0 / layout.dbu)
    width = int(0.036 / layout.dbu)
    gap = int(0.005 / layout.dbu)
    drawing = layout.layer(*M2)
    lower = db.Box(centre.x - length // 2, centre.y - gap // 2 - width, centre.x + length // 2, centre.y - gap // 2)
    upper = db.Box(lower.left, lower.top + gap, lower.right, lower.top + gap + width)
    top.shapes(drawing).insert(lower)
    top.shapes(drawing).insert(upper)
    print(f"bars at {lower.to_dtype(layout.dbu)} and {upper.to_dtype(layout.dbu)}")
    layout.write(target)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: drc_rest_spacing.py IN.gds OUT.gds COLUMN ROW")
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
