#!/usr/bin/env python3
# ==============================================================================
# extra_drc_sram_alone.py    One kit SRAM alone in an empty top cell
# ==============================================================================
"""Writes a GDS whose top cell ``sram_alone`` places the kit's layout of one
SRAM macro once, at the origin, in the orientation that the block gives it
(R0, or MX as DEF's FS). Nothing else is drawn, so that the kit's DRC deck
judges the macro's own layout with no context from the block. Run with
$PYTHON_EXE.
"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

ORIENTATIONS = {"R0": kdb.Trans.R0, "MX": kdb.Trans.M0}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("macro")
    parser.add_argument("orientation", choices=sorted(ORIENTATIONS))
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        print("extra_drc_sram_alone: PDK_ROOT is not set", file=sys.stderr)
        return 2
    source = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds" / f"{args.macro}.gds"
    if not source.is_file():
        print(f"extra_drc_sram_alone: {source} does not exist", file=sys.stderr)
        return 2

    layout = kdb.Layout()
    layout.read(str(source))
    macro = layout.cell(args.macro)
    if macro is None:
        print(f"extra_drc_sram_alone: {source} has no cell {args.macro}", file=sys.stderr)
        return 2
    top = layout.create_cell("sram_alone")
    top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(ORIENTATIONS[args.orientation], 0, 0)))

    args.gds.parent.mkdir(parents=True, exist_ok=True)
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(str(args.gds), options)
    print(f"extra_drc_sram_alone: {args.gds} places {args.macro} {args.orientation} "
          f"at the origin, box {top.dbbox()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
