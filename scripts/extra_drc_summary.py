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
the run cannot be read: no log with the run time, no merged database, or a
database that does not parse.
"""

import argparse
import collections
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


def markers(database):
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
        counts[(rule.strip("'"), cell)] += int(multiplicity)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--kit-cell", action="append", default=[],
                        help="a kit macro cell whose markers are listed as open")
    parser.add_argument("--report", type=Path, help="also write the summary here")
    args = parser.parse_args()

    if not args.run_dir.is_dir():
        fail(f"{args.run_dir} is no folder")
    if not run_ended(args.run_dir):
        fail(f"no log in {args.run_dir} shows the run's end")
    merged = sorted(args.run_dir.glob("*_full.lyrdb"))
    if len(merged) != 1:
        fail(f"{len(merged)} merged results databases in {args.run_dir}, one expected")

    counts = markers(merged[0])
    lines = [f"database: {merged[0].name}",
             f"{'rule':40s} {'cell':40s} {'markers':>8s}  kind"]
    own = 0
    kit = 0
    for (rule, cell), count in sorted(counts.items()):
        kind = "kit cell, open" if cell in args.kit_cell else "block"
        if cell in args.kit_cell:
            kit += count
        else:
            own += count
        lines.append(f"{rule:40s} {cell:40s} {count:8d}  {kind}")
    lines.append(f"markers: {own} in the block's own cells, {kit} in the kit's cells")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    sys.exit(1 if own else 0)


if __name__ == "__main__":
    main()
