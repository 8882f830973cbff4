#!/usr/bin/env python3
# ==============================================================================
# extra_drc_tiles.py    The kit's deck of extra DRC rules on the GDS, in tiles
# ==============================================================================
"""Runs the kit's deck of extra DRC rules (``sg13g2_maximal.drc``) on a GDS
cut into overlapping tiles, one KLayout process a tile, and counts the
markers by rule.

On the whole die the deck runs on one core: its latch-up rules grow each
contact inside active in 0.21 um steps to 6 um and each N-well tie inside
the N-well in 0.1 um steps to 20 um, and each step is a sizing and a boolean
over some 3.5 million polygons, about two minutes. This script cuts the top
cell into COLS x ROWS tiles, each grown by a halo on every side, with the
hierarchy kept (an instance across the cut becomes a clipped copy of its
cell), and runs the deck as installed on each tile with the switches that
the kit's ``run_drc.py`` gives it when it runs the deck (density off).

The deck reports a marker in the cell where it finds it; the results
database gives each cell's placements in its parents, through which every
marker is placed on the die once for each placement. A placed marker counts
in the tile whose own rectangle, without the halo, holds the centre of its
bounding box, so that each place of the die is judged by the tile in which
it lies at least the halo from the cut, and the same rule at the same place
counts once. The halo (60 um by default) exceeds the deck's longest reach
on layers that the block draws (20 um of tie growth and the 50 um rules of
LBE, which it does not draw). Markers of the halo are dropped; they include
the cut's own artefacts.

A marker that the deck finds inside a kit cell's layout (``--kit-cell``,
the kit's SRAM layouts), in that cell or a cell that only kit cells place
(read from the GDS), is listed with that kit cell as open. A marker in a
cell that both a kit cell and the block place is the kit's where it lies
inside the outline of an instance of a kit cell that holds it. Any other
marker is the block's own, and one of those that lies inside a kit cell's
outline is listed as drawn over it. The report names the cell in which the
deck found each marker.

``--verbose`` runs a copy of the deck with KLayout's verbose logging
switched on, written into the output folder; the checks are the kit's.

Exit status: 0 when every marker lies in a kit cell, 1 when a marker is the
block's own, and 2 when the run cannot be judged: a tile whose run fails or
times out, a results database that is missing or does not parse, a marker
outside the tile's top cell or without a place. Needs KLayout's Python
module (run with $PYTHON_EXE) and the ``klayout`` command.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

POINT = re.compile(r"(-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?)\s*,\s*(-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?)")

# The switches run_drc.py passes to the deck in a run with --no_density
SWITCHES = {
    "run_mode": "deep", "precheck_drc": "false", "disable_extra_rules": "false",
    "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
    "density_sanity": "false", "density": "false", "no_forbidden": "false",
    "no_pin": "false", "no_recommended": "false",
}


ORIENTATION = re.compile(r"^[rm](0|45|90|135|180|225|270|315)$")
KIT_NAMES = set()
KIT_TREE = {}        # cell name: kit cells that hold it
BLOCK_PLACED = set()  # cells that the top places other than through a kit cell


def fail(message):
    print(f"extra_drc_tiles: {message}", file=sys.stderr)
    sys.exit(2)


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    drc = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    deck = drc / "rule_decks/sg13g2_maximal.drc"
    default_json = drc / "rule_decks/sg13g2_tech_default.json"
    tech_json = Path(root) / "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
    for path in (deck, default_json):
        if not path.is_file():
            fail(f"{path} does not exist")
    # run_drc.py takes the kit's technology file first, its default second
    rules = tech_json if tech_json.is_file() else default_json
    return deck, default_json, rules


def cut_tiles(gds, top, cols, rows, halo, kit_cells, out, write=True):
    """Writes one GDS a tile (unless not write); returns the tiles and the kit outlines"""
    try:
        import klayout.db as kdb
    except ImportError:
        fail("needs KLayout's Python module (run with $PYTHON_EXE)")
    if not gds.is_file():
        fail(f"{gds} does not exist")
    layout = kdb.Layout()
    layout.read(str(gds))
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{gds} has no cell {top}")
    die = top_cell.dbbox()
    outlines = []
    for instance in top_cell.each_inst():
        if instance.cell.name in kit_cells:
            box = instance.dbbox()
            outlines.append((instance.cell.name, box.left, box.bottom, box.right, box.top,
                             instance.dcplx_trans))
    # Which kit cells hold each cell, and which cells the block places itself
    for name in kit_cells:
        kit = layout.cell(name)
        if kit is None:
            continue
        for index in [kit.cell_index()] + list(kit.called_cells()):
            KIT_TREE.setdefault(layout.cell(index).name, set()).add(name)
    pending = [top_cell.cell_index()]
    while pending:
        cell = layout.cell(pending.pop())
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if child.name not in kit_cells and child.name not in BLOCK_PLACED:
                BLOCK_PLACED.add(child.name)
                pending.append(index)
    tiles = []
    width = die.width() / cols
    height = die.height() / rows
    for row in range(rows):
        for col in range(cols):
            core = (die.left + col * width, die.bottom + row * height,
                    die.left + (col + 1) * width, die.bottom + (row + 1) * height)
            name = f"tile_{row}_{col}"
            path = out / f"{name}.gds"
            if write:
                cut = kdb.DBox(*core).enlarged(halo, halo) & die
                index = layout.clip(top_cell.cell_index(), cut)
                cell = layout.cell(index)
                cell.name = name
                options = kdb.SaveLayoutOptions()
                options.format = "GDS2"
                options.select_cell(index)
                layout.write(str(path), options)
            tiles.append({"name": name, "gds": path, "core": core,
                          "last_col": col == cols - 1, "last_row": row == rows - 1})
    return tiles, outlines


def run_tile(tile, deck, default_json, rules, out, timeout, flat=False):
    """Runs the deck on one tile; returns (name, status, seconds, message)"""
    name = tile["name"]
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    switches = dict(SWITCHES, threads="1", drc_json_default=default_json, drc_json=rules,
                    run_mode="flat" if flat else "deep",
                    input=tile["gds"], topcell=name, report=report, log=log,
                    tables="sg13g2_maximal")
    command = ["klayout", "-b", "-r", str(deck)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    started = time.time()
    with open(out / f"{name}.out", "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            return name, "timeout", time.time() - started, f"no end within {timeout} s"
    seconds = time.time() - started
    if result.returncode != 0:
        return name, "failed", seconds, f"klayout ended with status {result.returncode}"
    if not report.is_file():
        return name, "failed", seconds, f"no results database {report.name}"
    return name, "ended", seconds, ""


def base_name(key):
    """A cell's layout name without the database's variant or the clip's suffix"""
    return key.split(":")[0].split("$")[0]


def cell_placements(root, database, tile_gds, top):
    """{cell key: [DCplxTrans into the top]} for each cell of the database

    The database names one example placement of each cell; the placements
    are read from the tile's GDS instead, every one of them. A cell variant
    of the database that names an orientation (such as m90) keeps the
    placements of that orientation; one of another kind (a number) keeps
    them all, which can place a marker where there is none but never
    misses one.
    """
    import klayout.db as kdb
    cells = root.find("cells")
    if cells is None:
        fail(f"{database} has no cells section")
    keys = {}
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = (cell.findtext("variant") or "").strip()
        if not name:
            fail(f"{database}: a cell without a name")
        keys[f"{name}:{variant}" if variant else name] = (name, variant)
    layout = kdb.Layout()
    layout.read(str(tile_gds))
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{tile_gds} has no cell {top}")
    wanted = {}
    for name, _ in keys.values():
        if name == top:
            continue
        cell = layout.cell(name)
        if cell is None:
            fail(f"{database}: cell {name} is not in {tile_gds.name}")
        wanted[cell.cell_index()] = name
    found = collections.defaultdict(list)
    if wanted:
        walk = kdb.RecursiveInstanceIterator(layout, top_cell)
        walk.targets = list(wanted)
        while not walk.at_end():
            index = walk.inst_cell().cell_index()
            if index in wanted:
                found[wanted[index]].append(walk.dtrans() * walk.inst_dtrans())
            walk.next()
    placements = {}
    for key, (name, variant) in keys.items():
        if name == top:
            placements[key] = [kdb.DCplxTrans()]
            continue
        every = found[name]
        if ORIENTATION.match(variant):
            every = [trans for trans in every if trans.to_s().split()[0] == variant]
        if not every:
            fail(f"{database}: no placement of cell {key} in {tile_gds.name}")
        placements[key] = every
    return placements


def tile_markers(tile, out, outlines):
    """{(rule, where, found in, x, y)} of the markers in the tile's own rectangle"""
    import klayout.db as kdb
    database = out / f"{tile['name']}.lyrdb"
    try:
        root = ET.parse(database).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"{database} does not parse: {error}")
    if root.tag != "report-database":
        fail(f"{database} is no results database (root {root.tag})")
    items = root.find("items")
    if items is None:
        fail(f"{database} has no items section")
    placements = cell_placements(root, database, out / f"{tile['name']}.gds", tile["name"])
    x1, y1, x2, y2 = tile["core"]
    found = set()
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if not rule or not cell:
            fail(f"{database}: a marker without rule or cell")
        if cell not in placements:
            fail(f"{database}: a marker of {rule} in cell {cell}, which the database does not place")
        points = [(float(x), float(y)) for value in item.findall("values/value")
                  for x, y in POINT.findall(value.text or "")]
        if not points:
            fail(f"{database}: a marker of {rule} without a place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centre = kdb.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        name = base_name(cell) if cell != tile["name"] else None
        holders = KIT_TREE.get(name, set())
        for trans in placements[cell]:
            point = trans * centre
            x, y = round(point.x, 3), round(point.y, 3)
            inside_x = x1 <= x < x2 or (tile["last_col"] and x == x2)
            inside_y = y1 <= y < y2 or (tile["last_row"] and y == y2)
            if not (inside_x and inside_y):
                continue
            holding = [(kit_name, trans) for kit_name, kx1, ky1, kx2, ky2, trans in outlines
                       if kx1 <= x <= kx2 and ky1 <= y <= ky2]
            over = [kit_name for kit_name, _ in holding]
            if holders and name not in BLOCK_PLACED:
                where = sorted(holders)[0] if len(holders) == 1 else (
                    over[0] if over and over[0] in holders else " or ".join(sorted(holders)))
            elif holders and over and over[0] in holders:
                where = over[0]
            elif over:
                where = f"block, over {over[0]}"
            else:
                where = "block"
            found_in = "top" if cell == tile["name"] else base_name(cell)
            # Place inside the kit instance, in the macro's own frame
            local = ""
            if holding:
                inside = holding[0][1].inverted() * kdb.DPoint(x, y)
                local = (f"{holding[0][1].to_s().split()[0]} {holding[0][1].disp.x:.3f},"
                         f"{holding[0][1].disp.y:.3f} {inside.x:.3f},{inside.y:.3f}")
            found.add((rule, where, found_in, x, y, local))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", default="monoceros_rast")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cols", type=int, default=4)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--halo", type=float, default=60.0, help="um on every side")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=6 * 3600, help="seconds a tile")
    parser.add_argument("--kit-cell", action="append", default=[])
    parser.add_argument("--flat", action="store_true",
                        help="run the deck in its flat mode instead of its deep (hierarchical) mode")
    parser.add_argument("--verbose", action="store_true",
                        help="run a copy of the deck with KLayout's verbose logging")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the tiles of an earlier run in --out again, without running")
    args = parser.parse_args()

    deck, default_json, rules = kit_paths()
    # The deck takes relative paths from the input's folder
    args.out = args.out.resolve()
    args.gds = args.gds.resolve()
    if args.judge_only:
        judge_only(args)
    args.out.mkdir(parents=True, exist_ok=True)
    for old in list(args.out.glob("tile_*")) + list(args.out.glob("summary.rpt")):
        old.unlink()
    if args.verbose:
        text = deck.read_text()
        anchor = "threads($threads.to_i)\n"
        if anchor not in text:
            fail(f"{deck}: no line {anchor.strip()} to add verbose logging after")
        copy = args.out / "sg13g2_maximal_verbose.drc"
        copy.write_text(text.replace(anchor, anchor + "verbose(true)\n", 1))
        deck = copy

    started = time.time()
    tiles, outlines = cut_tiles(args.gds, args.top, args.cols, args.rows, args.halo,
                                set(args.kit_cell), args.out)
    print(f"extra_drc_tiles: {len(tiles)} tiles cut in {time.time() - started:.0f} s, "
          f"{len(outlines)} kit cell instances", flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_tile, tile, deck, default_json, rules, args.out, args.timeout,
                               args.flat)
                   for tile in tiles]
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds, message = future.result()
            results[name] = (status, seconds, message)
            print(f"extra_drc_tiles: {name} {status} in {seconds:.0f} s {message}", flush=True)

    judge(args, deck.name, tiles, outlines, results)


def judge_only(args):
    """Judges the tiles of an earlier run: each must have logged the deck's end"""
    if not args.out.is_dir():
        fail(f"{args.out} is no folder")
    tiles, outlines = cut_tiles(args.gds, args.top, args.cols, args.rows, args.halo,
                                set(args.kit_cell), args.out, write=False)
    results = {}
    for tile in tiles:
        log = args.out / f"{tile['name']}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        ended = re.search(r"DRC run for maximum ruleSet completed in ([0-9.]+) seconds", text)
        results[tile["name"]] = (("ended", float(ended.group(1)), "") if ended
                                 else ("failed", 0.0, f"{log.name} shows no end of the deck"))
    deck = next(args.out.glob("sg13g2_maximal*.drc"), None)
    judge(args, deck.name if deck else "sg13g2_maximal.drc", tiles, outlines, results)


def judge(args, deck_name, tiles, outlines, results):
    lines = [f"gds: {args.gds}", f"deck: {deck_name} (the kit's"
             + (", with verbose logging)" if args.verbose else ")"),
             f"tiles: {args.cols} x {args.rows}, halo {args.halo} um, one core each, "
             f"{'flat' if getattr(args, 'flat', False) else 'deep'} mode"]
    broken = [name for name, (status, _, _) in results.items() if status != "ended"]
    for tile in tiles:
        status, seconds, message = results[tile["name"]]
        x1, y1, x2, y2 = tile["core"]
        lines.append(f"{tile['name']:10s} ({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f}): "
                     f"{status} in {seconds:.0f} s {message}".rstrip())
    if broken:
        text = "\n".join(lines) + f"\nnot judged: {len(broken)} tiles did not end\n"
        print(text, end="")
        (args.out / "summary.rpt").write_text(text)
        sys.exit(2)

    KIT_NAMES.update(args.kit_cell)
    counts = collections.Counter()
    places = []
    for tile in tiles:
        for rule, where, found_in, x, y, local in tile_markers(tile, args.out, outlines):
            counts[(rule, where, found_in)] += 1
            places.append(f"{rule:16s} {x:10.3f} {y:10.3f} {found_in:32s} {local}".rstrip())
    # One line a marker: die place, cell, and the kit instance with the place in it
    (args.out / "markers.rpt").write_text(
        f"{'rule':16s} {'x':>10s} {'y':>10s} {'found in cell':32s} instance, place inside\n"
        + "".join(line + "\n" for line in sorted(places)))
    lines.append(f"{'rule':16s} {'where':48s} {'found in cell':32s} {'markers':>8s}")
    own = kit = 0
    for (rule, where, found_in), count in sorted(counts.items()):
        lines.append(f"{rule:16s} {where:48s} {found_in:32s} {count:8d}")
        if where.startswith("block"):
            own += count
        else:
            kit += count
    lines.append(f"markers: {own} in the block's own drawing, {kit} inside kit cells")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (args.out / "summary.rpt").write_text(text)
    sys.exit(1 if own else 0)


if __name__ == "__main__":
    main()
