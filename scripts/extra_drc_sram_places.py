#!/usr/bin/env python3
# ==============================================================================
# extra_drc_sram_places.py    Block's SRAM markers against the SRAM alone
# ==============================================================================
"""Compares the places of one rule's markers inside each instance of a kit
SRAM in the block with the places that the same rule marks on that SRAM
alone (``make extra-drc-sram``). The block's results must give the markers
in its top cell, as the kit's runner writes them for the tables; the deck of
extra rules, run in tiles, gives the same frame in its own ``markers.rpt``.
Each place is taken in the macro's own
frame, from the centre of the marker's box, to 1 nm. A block marker counts
in the instance whose outline holds it.

Prints one line for each instance: its orientation and origin, its marker
count, and whether its places equal those of each alone run. Exit status: 0
when every instance has exactly the places of every alone run, 1 when one
differs, 2 when a file is missing or does not parse. Run with $PYTHON_EXE.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

NUMBER = re.compile(r"(-?[0-9]+(?:\.[0-9]*)?),(-?[0-9]+(?:\.[0-9]*)?)")


def fail(message):
    print(f"extra_drc_sram_places: {message}", file=sys.stderr)
    sys.exit(2)


def markers(path, rule):
    """[(cell, centre)] of the rule's markers in a results database"""
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"{path} does not parse: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    found = []
    for item in items.findall("item"):
        if (item.findtext("category") or "").strip("'") != rule:
            continue
        points = [(float(x), float(y)) for value in item.findall("values/value")
                  for x, y in NUMBER.findall(value.text or "")]
        if not points:
            fail(f"{path}: a marker of {rule} without a place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        found.append((item.findtext("cell"), kdb.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)))
    return found


def instances(gds, top, macro):
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} does not read: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    return [(instance.dcplx_trans, instance.dbbox()) for instance in cell.each_inst()
            if instance.cell.name == macro]


def rounded(point):
    return (round(point.x, 3), round(point.y, 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rule")
    parser.add_argument("macro")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block-top", default="monoceros_rast")
    parser.add_argument("--block-results", required=True)
    parser.add_argument("--alone", nargs=2, action="append", required=True,
                        metavar=("GDS", "RESULTS"), help="an alone run's GDS and results database")
    args = parser.parse_args()

    placed = instances(args.block_gds, args.block_top, args.macro)
    if not placed:
        fail(f"{args.block_gds} places no {args.macro}")
    block = {trans.to_s(): set() for trans, _ in placed}
    for cell, point in markers(args.block_results, args.rule):
        if cell != args.block_top:
            fail(f"{args.block_results}: a marker of {args.rule} in cell {cell}, not in the top")
        for trans, box in placed:
            if box.contains(point):
                block[trans.to_s()].add(rounded(trans.inverted() * point))

    status = 0
    for gds, results in args.alone:
        alone = instances(gds, "sram_alone", args.macro)
        if len(alone) != 1:
            fail(f"{gds} places {len(alone)} of {args.macro}, one expected")
        trans = alone[0][0]
        places = set()
        for cell, point in markers(results, args.rule):
            local = point if cell == args.macro else trans.inverted() * point
            places.add(rounded(local))
        print(f"{args.rule} alone, {gds}: {len(places)} places")
        for name, found in sorted(block.items()):
            if found == places:
                verdict = "the same places"
            else:
                verdict = (f"differ, {len(found - places)} only in the block, "
                           f"{len(places - found)} only alone")
                status = 1
            print(f"    block instance {name:32s} {len(found):6d} markers, {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
