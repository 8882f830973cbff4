#!/usr/bin/env python3
# ==============================================================================
# extra_drc_tiles_case.py    Small layouts for the fail tests of extra_drc_tiles.py
# ==============================================================================
"""Writes a small GDS of 200 x 100 um whose only rule break is one Metal1
square of 0.2 x 0.2 um, under the deck's least Metal1 area (M1.d, 0.09 um2).

``block``: the square lies in the top cell, 10 um left of the cut between
two tiles of a 2 x 1 run, so that it falls in the halo of the right-hand
tile too and must count once. ``kit``: the square lies inside an instance of
a cell named as a kit SRAM. ``over``: the square lies in the top cell,
inside the outline of that instance, as the block's own drawing over the
kit cell. ``many``: the square lies in a cell of the block that the top
places three times, twice in the left-hand tile and once in the right-hand
one, and must count three times. Every other shape is a legal Metal1 square of
1 um, which gives the layout its extent. Run with $PYTHON_EXE.
"""

import argparse
import sys

import klayout.db as kdb

METAL1 = (8, 0)
KIT_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=["block", "kit", "over", "many"])
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(*METAL1)
    top = layout.create_cell("case_top")
    for x, y in [(0, 0), (199, 0), (0, 99), (199, 99)]:
        top.shapes(metal1).insert(kdb.DBox(x, y, x + 1, y + 1))
    small = kdb.DBox(0, 0, 0.2, 0.2)
    if args.case == "block":
        top.shapes(metal1).insert(small.moved(90, 50))
    elif args.case == "many":
        cell = layout.create_cell("case_cell")
        cell.shapes(metal1).insert(kdb.DBox(0, 0, 1, 1))
        cell.shapes(metal1).insert(small.moved(2, 2))
        for x in (20, 60, 150):
            top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, 50))))
    else:
        kit = layout.create_cell(KIT_CELL)
        kit.shapes(metal1).insert(kdb.DBox(0, 0, 1, 1))
        kit.shapes(metal1).insert(kdb.DBox(4, 4, 5, 5))
        if args.case == "kit":
            kit.shapes(metal1).insert(small.moved(2, 2))
        else:
            top.shapes(metal1).insert(small.moved(42, 42))
        top.insert(kdb.DCellInstArray(kit.cell_index(), kdb.DTrans(kdb.DVector(40, 40))))
    layout.write(args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
