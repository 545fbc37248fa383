#!/usr/bin/env python3
"""Write the strict antenna check's test layouts (flow/antenna.mk, test-check-antenna).

Each is one transistor gate of 0.13 x 1.0 um in the kit's layer numbers (Activ 1/0, GatPoly 5/0, Cont 6/0,
Metal1 8/0), whose poly is joined through a contact to a Metal1 wire of 0.2 um width:
  antenna_long.gds   a 200 um wire and no diffusion on the net: ratio about 307, must fail
  antenna_diode.gds  the same wire joined on Metal1 to a diffusion: must pass with nothing reported
  antenna_near.gds   a 137 um wire: ratio about 210, over 200 and within 220, must stand
The cell is named antenna_case in each.
"""
import os
import sys

import klayout.db as db


def write(path, wire_end, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, *microns):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(*[int(round(v * 1000)) for v in microns]))

    box(1, 0, 0, 2.0, 1.0)            # Activ
    box(5, 0.9, -0.5, 1.03, 1.5)      # GatPoly across it
    box(5, 0.7, 1.5, 1.23, 2.03)      # poly landing
    box(6, 0.85, 1.65, 1.01, 1.81)    # contact on the landing
    box(8, 0.75, 1.55, 1.15, 1.95)    # Metal1 over the contact
    box(8, 0.75, 1.55, wire_end, 1.75)
    if diode:
        box(1, 10.0, 3.0, 11.0, 4.0)  # a diffusion, joined by Metal1
        box(6, 10.42, 3.42, 10.58, 3.58)
        box(8, 10.3, 1.55, 10.7, 3.7)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "antenna_long.gds"), 200.0, False)
    write(os.path.join(out, "antenna_diode.gds"), 200.0, True)
    write(os.path.join(out, "antenna_near.gds"), 137.0, False)


if __name__ == "__main__":
    main()
