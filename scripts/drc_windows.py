#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs, and how many distinct ones they cover"""

import pathlib
import statistics
import sys

import klayout.db as db

# Windows lie about 10 um apart, so centres within 3 um are one window
TOLERANCE_UM = 3.0


def windows(folder):
    """The centre of each window of a run's drc folder, in um: the median
    centre of its small shapes. A window's GDS is flat and keeps whole every
    shape that it touches, so its outline is not the window's."""
    found = []
    for path in sorted(pathlib.Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"drc_windows: {path} has {len(tops)} top cells")
        xs = []
        ys = []
        for index in layout.layer_indexes():
            for shape in tops[0].shapes(index).each():
                box = shape.dbbox()
                if box.width() < 5.0 and box.height() < 5.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            raise SystemExit(f"drc_windows: no shape in {path}")
        found.append((statistics.median(xs), statistics.median(ys)))
    if not found:
        raise SystemExit(f"drc_windows: no window GDS in {folder}")
    return found


def same(first, second):
    return abs(first[0] - second[0]) < TOLERANCE_UM and abs(first[1] - second[1]) < TOLERANCE_UM


if len(sys.argv) < 2:
    raise SystemExit("usage: drc_windows.py DRC_FOLDER...")
union = []
for folder in sys.argv[1:]:
    drawn = windows(folder)
    new = [centre for centre in drawn if not any(same(centre, other) for other in union)]
    union += new
    print(f"drc_windows: {folder}: {len(drawn)} windows, {len(new)} not drawn before")
print(f"drc_windows: {len(union)} distinct windows in all")
