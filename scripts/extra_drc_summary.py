#!/usr/bin/env python3
# ==============================================================================
# extra_drc_summary.py    Markers of the kit's DRC deck with its extra rules
# ==============================================================================
"""Counts the markers of one run of the kit's DRC deck by rule and by cell.

The kit's ``run_drc.py`` writes one results database per table and, when the
run ends, merges them into ``<layout>_<top>_full.lyrdb`` and logs its run
time. This script reads the merged database of RUN_DIR and prints each rule
with markers, the cells they lie in and their count.

Exit status: 0 when every marker lies in one of the cells given by
``--kit-cell`` (the kit's own macro layouts, which the block cannot change;
they are listed as open), 1 when a marker lies in any other cell, and 2 when
the run cannot be read: no log with the run time, no merged database, a
database that does not parse, or a marker whose place does not parse.

The deck reports a marker in the top cell when it depends on where an
instance sits, such as a kit cell's pin off the drawing grid. With
``--gds``, a marker of the top cell that lies inside the outline of a kit
cell's instance is listed with that kit cell, marked as found in the top
cell, and the rule's name says whether it could be the block's own drawing
over the macro. Reading the GDS needs KLayout's Python module.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def fail(message):
    print(f"extra_drc_summary: {message}", file=sys.stderr)
    sys.exit(2)


def run_ended(run_dir):
    """The kit's driver logs its total run time as its last step."""
    logs = [log for log in run_dir.glob("*.log") if not log.name.startswith("final_")]
    for log in logs:
        if "Total DRC Run time" in log.read_text(errors="replace"):
            return True
    return False


PLACE = re.compile(r"\(\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)")


def kit_outlines(gds, kit_cells):
    """[(cell, x1, y1, x2, y2)] in um: each instance of a kit cell in the top"""
    try:
        import klayout.db as kdb
    except ImportError:
        fail("--gds needs KLayout's Python module (run with $PYTHON_EXE)")
    if not gds.is_file():
        fail(f"{gds} does not exist")
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    outlines = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in kit_cells:
            box = instance.bbox().to_dtype(layout.dbu)
            outlines.append((name, box.left, box.bottom, box.right, box.top))
    if not outlines:
        fail(f"{gds}: no instance of a kit cell in the top cell")
    return outlines


def markers(database, top, outlines):
    """(rule, cell) -> count, from one results database"""
    try:
        root = ET.parse(database).getroot()
    except ET.ParseError as error:
        fail(f"{database} does not parse: {error}")
    if root.tag != "report-database":
        fail(f"{database} is no results database (root {root.tag})")
    items = root.find("items")
    if items is None:
        fail(f"{database} has no items section")
    counts = collections.Counter()
    for item in items.findall("item"):
        rule = item.findtext("category")
        cell = item.findtext("cell")
        if not rule or not cell:
            fail(f"{database}: a marker without rule or cell")
        multiplicity = item.findtext("multiplicity") or "1"
        if cell == top and outlines:
            place = PLACE.search(item.findtext("values/value") or "")
            if not place:
                fail(f"{database}: a marker of {rule} without a place")
            x, y = float(place.group(1)), float(place.group(2))
            for name, x1, y1, x2, y2 in outlines:
                if x1 <= x <= x2 and y1 <= y <= y2:
                    cell = f"{name} (found in {top})"
                    break
        counts[(rule.strip("'"), cell)] += int(multiplicity)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--kit-cell", action="append", default=[],
                        help="a kit macro cell whose markers are listed as open")
    parser.add_argument("--report", type=Path, help="also write the summary here")
    parser.add_argument("--gds", type=Path, help="the GDS checked, for the kit cells' outlines")
    parser.add_argument("--top", default="monoceros_rast")
    args = parser.parse_args()

    if not args.run_dir.is_dir():
        fail(f"{args.run_dir} is no folder")
    if not run_ended(args.run_dir):
        fail(f"no log in {args.run_dir} shows the run's end")
    merged = sorted(args.run_dir.glob("*_full.lyrdb"))
    if len(merged) != 1:
        fail(f"{len(merged)} merged results databases in {args.run_dir}, one expected")

    outlines = kit_outlines(args.gds, set(args.kit_cell)) if args.gds else []
    counts = markers(merged[0], args.top, outlines)
    lines = [f"database: {merged[0].name}",
             f"{'rule':40s} {'cell':60s} {'markers':>8s}  kind"]
    own = 0
    kit = 0
    for (rule, cell), count in sorted(counts.items()):
        in_kit = cell.split(" ")[0] in args.kit_cell
        kind = "kit cell, open" if in_kit else "block"
        if in_kit:
            kit += count
        else:
            own += count
        lines.append(f"{rule:40s} {cell:60s} {count:8d}  {kind}")
    lines.append(f"markers: {own} in the block's own cells, {kit} in the kit's cells")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    sys.exit(1 if own else 0)


if __name__ == "__main__":
    main()
