#!/usr/bin/env python3
# Generates the TopMetal2 spacing cases into the folder given. The GDS files are build outputs and stay out of the
# repository.
import pathlib
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL1 = (126, 0)
WIDTH = 10.0                              # um
LENGTH = 200.0                            # um
CASES = {
    "tm2_close": (TOPMETAL2, 3.0),        # under the 5 um of TM2.bR, must fail
    "tm2_apart": (TOPMETAL2, 10.0),       # the top's strap spacing, must pass
    "tm2_empty": (TOPMETAL1, 10.0),       # no TopMetal2 at all, must not run
}

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

for name, (layer, spacing) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    index = layout.layer(*layer)

    # TWO PARALLEL LINES
    for bottom in (0.0, WIDTH + spacing):
        cell.shapes(index).insert(db.DBox(0.0, bottom, LENGTH, bottom + WIDTH))

    layout.write(str(folder / (name + ".gds")))
    print("%s.gds  two lines %.1f x %.1f um, %.1f um apart, layer %d/%d" % ((name, LENGTH, WIDTH, spacing) + layer))
