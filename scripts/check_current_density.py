#!/usr/bin/env python3
# =============================================================================
# check_current_density.py    Supply grid current density against the LEF
# =============================================================================

import argparse
import bisect
import collections
import csv
import math
import os
import shutil
import subprocess
import sys
import tempfile

# The sign-off analysis runs at peak power, and the specification holds
# current density at 1.25 times that power to 70% of the technology limit.
FACTOR = 1.25
MARGIN = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
INDEX_STEP_UM = 5.0
OPENROAD_TIMEOUT = 1800


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology limits
# -----------------------------------------------------------------------------

class Limit:
    def __init__(self, values, keys=()):
        self.values = values
        self.keys = list(keys)

    # Between two widths (or cut areas) of a table the smaller entry is used,
    # which never exceeds an interpolated value.
    def value(self, size):
        if not self.keys:
            return self.values[0]
        if size < self.keys[0]:
            return self.values[0]
        for index in range(len(self.keys) - 1):
            if size == self.keys[index]:
                return self.values[index]
            if self.keys[index] < size < self.keys[index + 1]:
                return min(self.values[index], self.values[index + 1])
        return self.values[-1]


def numbers(tokens, path, layer):
    try:
        return [float(token) for token in tokens]
    except ValueError:
        raise CheckError(f"{path}: layer {layer}: unreadable current density {' '.join(tokens)}")


# Routing-layer limits are in mA per um of width, and cut-layer limits are
# read as mA per cut. The LEF convention for cuts is mA per square um, but
# that would rate a Via1 cut at 14 uA, which cannot be the kit's intent.
def read_tech_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} does not exist")

    # A layer block opens with a LAYER line that has no semicolon. The LAYER
    # statements inside a VIA end with one.
    blocks = []
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if layer is None:
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                    body = []
            elif words[:2] == ["END", layer]:
                blocks.append((layer, " ".join(body)))
                layer = None
            else:
                body.extend(words)

    kinds = {}
    limits = {}
    for layer, body in blocks:
        pending = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["TYPE"] and len(words) == 2:
                kinds[layer] = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and len(words) >= 3:
                if words[2] in ("WIDTH", "CUTAREA"):
                    pending = numbers(words[3:], path, layer)
                else:
                    limits[layer] = Limit(numbers(words[2:3], path, layer))
            elif words[:1] == ["TABLEENTRIES"] and pending is not None:
                values = numbers(words[1:], path, layer)
                if len(values) != len(pending):
                    raise CheckError(f"{path}: layer {layer}: table has {len(pending)} keys "
                                     f"and {len(values)} entries")
                limits[layer] = Limit(values, pending)
                pending = None
        if layer not in kinds:
            raise CheckError(f"{path}: layer {layer} has no TYPE")

    stack = [layer for layer, kind in kinds.items() if kind in ("ROUTING", "CUT")]
    cut_between = {}
    for index in range(1, len(stack) - 1):
        below, cut, above = stack[index - 1:index + 2]
        if kinds[cut] == "CUT" and kinds[below] == kinds[above] == "ROUTING":
            cut_between[(below, above)] = cut
            cut_between[(above, below)] = cut
    return kinds, limits, cut_between


# -----------------------------------------------------------------------------
# Grid shapes from the database
# -----------------------------------------------------------------------------

# Supply wires, via cuts and the metal around them, macro supply pins, and
# the supply pins of standard cells, each on its layer in database units.
DUMP_TCL = r"""
if {[string match *.def $::env(GRID_DATABASE)]} {
    foreach lef $::env(GRID_LEFS) {
        read_lef $lef
    }
    read_def $::env(GRID_DATABASE)
} else {
    read_db $::env(GRID_DATABASE)
}
set block [ord::get_db_block]
set out [open $::env(GRID_DUMP) w]
puts $out "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
puts $out "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"

foreach name $::env(GRID_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $out "missing $name"
        continue
    }

    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                set kind [expr {[$layer getType] eq "CUT" ? "cut" : "wire"}]
                puts $out "$kind $name [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]"
            }
        }
    }

    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "pin"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getType] ne "ROUTING"} continue
            puts $out "$kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
}
puts $out end
close $out
"""


def dump_grid(database, lef_files, rails, folder):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} does not exist")
    if database.endswith(".def") and not lef_files:
        raise CheckError("a DEF needs --lef with the technology LEF first")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad is not on the path")

    script = os.path.join(folder, "grid_dump.tcl")
    dump = os.path.join(folder, "grid.dump")
    with open(script, "w") as out:
        out.write(DUMP_TCL)
    environment = dict(os.environ, GRID_DATABASE=database, GRID_DUMP=dump,
                       GRID_NETS=" ".join(rails), GRID_LEFS=" ".join(lef_files))
    try:
        run = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                             env=environment, capture_output=True, text=True,
                             timeout=OPENROAD_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not finish the grid dump in {OPENROAD_TIMEOUT} s")
    if run.returncode != 0:
        raise CheckError(f"openroad exited with {run.returncode} on the grid dump:\n"
                         + (run.stdout + run.stderr)[-2000:])
    return parse_dump(dump)


def parse_dump(path):
    if not os.path.isfile(path):
        raise CheckError("openroad wrote no grid dump")
    grid = {"dbu": None, "die": None, "wires": collections.defaultdict(list),
            "pins": collections.defaultdict(list), "cuts": collections.defaultdict(list),
            "missing": []}
    complete = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "dbu":
                grid["dbu"] = int(words[1])
            elif words[0] == "die" and len(words) == 3:
                grid["die"] = (int(words[1]), int(words[2]))
            elif words[0] == "missing":
                grid["missing"].append(words[1])
            elif words[0] in ("wire", "pin", "cut") and len(words) == 7:
                key = (words[1], words[2])
                grid[words[0] + "s"][key].append(tuple(int(value) for value in words[3:7]))
            elif words[0] == "end":
                complete = True
            else:
                raise CheckError(f"grid dump line {number} unreadable: {line.strip()}")
    if not complete or grid["dbu"] is None or grid["die"] is None:
        raise CheckError("grid dump is incomplete")
    return grid


# -----------------------------------------------------------------------------
# Spatial index
# -----------------------------------------------------------------------------

class BoxIndex:
    def __init__(self, boxes, step):
        self.boxes = boxes
        self.step = step
        self.cells = collections.defaultdict(list)
        for index, box in enumerate(boxes):
            for key in self.keys(box):
                self.cells[key].append(index)

    def keys(self, box):
        step = self.step
        for column in range(box[0] // step, box[2] // step + 1):
            for row in range(box[1] // step, box[3] // step + 1):
                yield column, row

    def near(self, box):
        found = set()
        for key in self.keys(box):
            found.update(self.cells.get(key, ()))
        return found


def clip(start, end, box):
    x0, y0 = start
    dx = end[0] - x0
    dy = end[1] - y0
    low, high = 0.0, 1.0
    for direction, room in ((-dx, x0 - box[0]), (dx, box[2] - x0),
                            (-dy, y0 - box[1]), (dy, box[3] - y0)):
        if direction == 0:
            if room < 0:
                return None
            continue
        ratio = room / direction
        if direction < 0:
            low = max(low, ratio)
        else:
            high = min(high, ratio)
    if low > high:
        return None
    return low, high


# Cuts that lie closer than twice their width form one array, so that a
# field of single-cut vias (as in the keep-out notch) counts as one array
# with its current shared over all of its cuts.
def via_arrays(cuts, step):
    parent = list(range(len(cuts)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    index = BoxIndex([], step)
    for number, cut in enumerate(cuts):
        reach = 2 * min(cut[2] - cut[0], cut[3] - cut[1])
        grown = (cut[0] - reach, cut[1] - reach, cut[2] + reach, cut[3] + reach)
        for other in index.near(grown):
            box = cuts[other]
            if grown[0] <= box[2] and box[0] <= grown[2] and grown[1] <= box[3] and box[1] <= grown[3]:
                parent[root(number)] = root(other)
        for key in index.keys(cut):
            index.cells[key].append(number)

    groups = collections.defaultdict(list)
    for number, cut in enumerate(cuts):
        groups[root(number)].append(cut)
    arrays = []
    for members in groups.values():
        box = (min(cut[0] for cut in members), min(cut[1] for cut in members),
               max(cut[2] for cut in members), max(cut[3] for cut in members))
        first = members[0]
        arrays.append((box, len(members), (first[2] - first[0]) * (first[3] - first[1])))
    return arrays


# -----------------------------------------------------------------------------
# Current file
# -----------------------------------------------------------------------------

def read_currents(path, dbu):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    elements = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: unexpected header {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number}: unparsed: {','.join(row)}")
            try:
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                current = float(row[6])
            except ValueError:
                raise CheckError(f"{path} line {number}: unparsed: {','.join(row)}")
            if not math.isfinite(current):
                raise CheckError(f"{path} line {number}: current is {row[6]}")
            elements.append((row[0].strip(), start, row[3].strip(), end, abs(current)))
    if not elements:
        raise CheckError(f"{path} holds no elements")
    return elements


# -----------------------------------------------------------------------------
# Wire and via loading
# -----------------------------------------------------------------------------

# The grid analysis splits a wide strap into several parallel elements and
# links nodes diagonally, so one element's current understates the current
# across the strap. Each element is therefore taken along its main axis, and
# the currents of all elements crossing a cut line are added within each
# stretch of merged metal on that line, which is the width that carries them.
# The sum of magnitudes bounds the net current through the cut.
def metal_groups(boxes, step):
    index = BoxIndex(boxes, step)
    parent = list(range(len(boxes)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for number, box in enumerate(boxes):
        for other in index.near(box):
            near = boxes[other]
            if box[0] <= near[2] and near[0] <= box[2] and box[1] <= near[3] and near[1] <= box[3]:
                parent[root(number)] = root(other)
    return index, [root(number) for number in range(len(boxes))]


def sweep(boxes, grid_boxes, members, axis):
    along = (0, 2) if axis == 0 else (1, 3)
    across = (1, 3) if axis == 0 else (0, 2)
    spans = []
    for start, end, current in members:
        low, high = sorted((start[axis], end[axis]))
        spans.append((low, high, start, end, current))

    positions = sorted({box[along[0]] for box in boxes} | {box[along[1]] for box in boxes}
                       | {span[0] for span in spans} | {span[1] for span in spans})
    boxes_by_start = sorted(range(len(boxes)), key=lambda number: boxes[number][along[0]])
    spans_by_start = sorted(range(len(spans)), key=lambda number: spans[number][0])
    active_boxes = set()
    active_spans = set()
    next_box = next_span = 0
    worst = {}

    for left, right in zip(positions, positions[1:]):
        while next_box < len(boxes_by_start) and boxes[boxes_by_start[next_box]][along[0]] <= left:
            active_boxes.add(boxes_by_start[next_box])
            next_box += 1
        while next_span < len(spans_by_start) and spans[spans_by_start[next_span]][0] <= left:
            active_spans.add(spans_by_start[next_span])
            next_span += 1
        active_boxes = {number for number in active_boxes if boxes[number][along[1]] >= right}
        active_spans = {number for number in active_spans if spans[number][1] >= right}
        if not active_spans or not active_boxes:
            continue

        stretches = []
        for number in sorted(active_boxes, key=lambda number: boxes[number][across[0]]):
            box = boxes[number]
            length = box[along[1]] - box[along[0]] if number in grid_boxes else -1
            if stretches and box[across[0]] <= stretches[-1][1]:
                stretch = stretches[-1]
                stretch[1] = max(stretch[1], box[across[1]])
                if length > stretch[3]:
                    stretch[2], stretch[3] = number, length
            else:
                stretches.append([box[across[0]], box[across[1]], number, length])

        middle = (left + right) / 2
        lows = [stretch[0] for stretch in stretches]
        totals = [0.0] * len(stretches)
        for number in active_spans:
            low, high, start, end, current = spans[number]
            fraction = (middle - start[axis]) / (end[axis] - start[axis])
            point = start[1 - axis] + fraction * (end[1 - axis] - start[1 - axis])
            slot = max(bisect.bisect_right(lows, point) - 1, 0)
            if point > stretches[slot][1] and slot + 1 < len(stretches) and \
                    stretches[slot + 1][0] - point < point - stretches[slot][1]:
                slot += 1
            totals[slot] += current

        for stretch, total in zip(stretches, totals):
            if total <= 0.0 or stretch[3] < 0:
                continue
            width = stretch[1] - stretch[0]
            key = stretch[2]
            if key not in worst or total / width > worst[key][0] / worst[key][1]:
                worst[key] = (total, width, middle, (stretch[0] + stretch[1]) / 2)
    return worst


def wire_loads(rail, elements, grid, factor):
    dbu = grid["dbu"]
    step = round(INDEX_STEP_UM * dbu)
    layers = {}
    members = collections.defaultdict(list)
    for layer, start, other, end, current in elements:
        if layer != other or start == end:
            continue
        if layer not in layers:
            boxes = grid["wires"].get((rail, layer), []) + grid["pins"].get((rail, layer), [])
            if not boxes:
                raise CheckError(f"{rail}: element on {layer} at {start[0] / dbu:.3f} "
                                 f"{start[1] / dbu:.3f}, but the rail has no {layer} shapes")
            layers[layer] = metal_groups(boxes, step)
        index, groups = layers[layer]
        reach = (min(start[0], end[0]), min(start[1], end[1]),
                 max(start[0], end[0]), max(start[1], end[1]))
        crossed = [number for number in index.near(reach) if clip(start, end, index.boxes[number])]
        if not crossed:
            raise CheckError(f"{rail}: element on {layer} from {start[0] / dbu:.3f} "
                             f"{start[1] / dbu:.3f} to {end[0] / dbu:.3f} {end[1] / dbu:.3f} "
                             f"lies on no {rail} shape")
        run_x = abs(end[0] - start[0])
        run_y = abs(end[1] - start[1])
        for axis in (0, 1):
            if (run_x, run_y)[axis] >= (run_x, run_y)[1 - axis]:
                members[(layer, groups[crossed[0]], axis)].append((start, end, current))

    shapes = {}
    for layer, (index, groups) in layers.items():
        wires = len(grid["wires"].get((rail, layer), []))
        for number, root in enumerate(groups):
            boxes, grid_boxes = shapes.setdefault((layer, root), ([], set()))
            if number < wires:
                grid_boxes.add(len(boxes))
            boxes.append(index.boxes[number])

    loads = []
    for (layer, group, axis), found in members.items():
        boxes, grid_boxes = shapes[(layer, group)]
        for number, (total, width, middle, centre) in sweep(boxes, grid_boxes, found, axis).items():
            point = (middle, centre) if axis == 0 else (centre, middle)
            loads.append({"layer": layer, "box": boxes[number], "point": point,
                          "current": total * factor, "size": width / dbu, "unit": "um"})
    return loads


def via_loads(rail, elements, grid, cut_between, factor):
    dbu = grid["dbu"]
    step = round(INDEX_STEP_UM * dbu)
    indexes = {}
    totals = collections.defaultdict(float)
    for layer, start, other, end, current in elements:
        if layer == other:
            continue
        cut = cut_between.get((layer, other))
        if cut is None:
            raise CheckError(f"{rail}: element from {layer} to {other} at "
                             f"{start[0] / dbu:.3f} {start[1] / dbu:.3f} joins no adjacent layers")
        if cut not in indexes:
            cuts = grid["cuts"].get((rail, cut))
            if not cuts:
                raise CheckError(f"{rail}: element through {cut}, but the rail has no {cut} cuts")
            arrays = via_arrays(cuts, step)
            indexes[cut] = (BoxIndex([array[0] for array in arrays], step), arrays)
        index, arrays = indexes[cut]
        reach = (min(start[0], end[0]), min(start[1], end[1]),
                 max(start[0], end[0]), max(start[1], end[1]))
        hits = [number for number in index.near(reach) if clip(start, end, arrays[number][0])]
        if not hits:
            raise CheckError(f"{rail}: {cut} element from {start[0] / dbu:.3f} {start[1] / dbu:.3f} "
                             f"to {end[0] / dbu:.3f} {end[1] / dbu:.3f} meets no via")
        for number in hits:
            totals[(cut, number)] += current

    loads = []
    for (cut, number), current in totals.items():
        box, count, area = indexes[cut][1][number]
        loads.append({"layer": cut, "box": box,
                      "point": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                      "current": current * factor / count, "size": area / dbu / dbu,
                      "unit": "cuts", "count": count})
    return loads


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def known_layers(elements, kinds, rail):
    for layer, start, other, end, current in elements:
        for name in (layer, other):
            if name not in kinds:
                raise CheckError(f"{rail}: layer {name} is not in the technology LEF")
            if kinds[name] != "ROUTING":
                raise CheckError(f"{rail}: element on {name}, which is not a routing layer")


def rate(loads, limits):
    for load in loads:
        layer = load["layer"]
        if layer not in limits:
            raise CheckError(f"layer {layer} has no DCCURRENTDENSITY AVERAGE")
        density = limits[layer].value(load["size"])
        if load["unit"] == "um":
            load["limit"] = density * load["size"] * 1e-3
        else:
            load["limit"] = density * 1e-3
        load["ratio"] = load["current"] / load["limit"]


def describe(load, dbu):
    box = load["box"]
    x, y = load["point"]
    if load["unit"] == "um":
        shape = f"{load['size']:.2f} um wide"
        current = f"{load['current'] * 1e3:9.4f} mA"
        limit = f"{load['limit'] * 1e3:9.4f} mA"
    else:
        shape = f"{load['count']} cuts"
        current = f"{load['current'] * 1e3:9.4f} mA/cut"
        limit = f"{load['limit'] * 1e3:9.4f} mA/cut"
    return (f"{load['layer']:<10} {shape:<16} at ({x / dbu:9.3f}, {y / dbu:9.3f})  "
            f"{current}  limit {limit}  {100 * load['ratio']:6.1f}%  "
            f"shape ({box[0] / dbu:.3f} {box[1] / dbu:.3f} {box[2] / dbu:.3f} {box[3] / dbu:.3f})")


# The ring's segments along the keep-out's north and east edges lie in the
# band of the core's notch, a fifth of the die's width by a quarter of its
# height plus the 60 um notch margin. The worst element of each layer there
# is reported by name.
NOTCH_MARGIN_UM = 60.0


def keepout_ring(loads, grid):
    dbu = grid["dbu"]
    width, height = grid["die"]
    keepout_x, keepout_y = width // 5, height // 4
    margin = round(NOTCH_MARGIN_UM * dbu)
    worst = {}
    for load in loads:
        box = load["box"]
        north = box[2] <= keepout_x + margin and keepout_y <= box[1] and box[3] <= keepout_y + margin
        east = keepout_x <= box[0] and box[2] <= keepout_x + margin and box[3] <= keepout_y + margin
        if not (north or east):
            continue
        best = worst.get(load["layer"])
        if best is None or load["ratio"] > best["ratio"]:
            worst[load["layer"]] = load
    return worst


def check_rail(rail, path, grid, limits, kinds, cut_between, factor):
    if rail in grid["missing"]:
        raise CheckError(f"the database has no net {rail}")
    dbu = grid["dbu"]
    elements = read_currents(path, dbu)
    known_layers(elements, kinds, rail)
    loads = wire_loads(rail, elements, grid, factor) + \
        via_loads(rail, elements, grid, cut_between, factor)
    if not loads:
        raise CheckError(f"{rail}: no grid element in {path} carries current")
    rate(loads, limits)

    worst_by_layer = {}
    for load in loads:
        best = worst_by_layer.get(load["layer"])
        if best is None or load["ratio"] > best["ratio"]:
            worst_by_layer[load["layer"]] = load
    over = sorted((load for load in loads if load["ratio"] > MARGIN),
                  key=lambda load: -load["ratio"])
    worst = max(loads, key=lambda load: load["ratio"])

    print(f"{rail}: {len(elements)} elements from {path}, currents times {factor:g}")
    print(f"{rail} worst  {describe(worst, dbu)}")
    order = list(kinds)
    for layer in sorted(worst_by_layer, key=order.index):
        print(f"{rail} layer  {describe(worst_by_layer[layer], dbu)}")
    ring = keepout_ring(loads, grid)
    if not ring:
        raise CheckError(f"{rail}: no grid element carries current along the keep-out")
    for layer in sorted(ring, key=order.index):
        print(f"{rail} keep-out ring  {describe(ring[layer], dbu)}")
    for load in over[:20]:
        print(f"{rail} over   {describe(load, dbu)}")
    if len(over) > 20:
        print(f"{rail} over   ... {len(over) - 20} more")
    return len(over), worst["ratio"]


def run_check(rails, database, lef_files, tech_lef, factor, folder, grid=None):
    failures = 0
    worst = {}
    try:
        kinds, limits, cut_between = read_tech_lef(tech_lef)
        if grid is None:
            grid = dump_grid(database, lef_files, [rail for rail, _ in rails], folder)
    except CheckError as error:
        print(f"FAIL current density: {error}")
        return 1, None, worst

    for rail, path in rails:
        try:
            over, worst[rail] = check_rail(rail, path, grid, limits, kinds, cut_between, factor)
        except CheckError as error:
            print(f"FAIL current density: {error}")
            failures += 1
            continue
        if over:
            print(f"FAIL current density: {rail} has {over} elements above "
                  f"{100 * MARGIN:.0f}% of the technology limit")
            failures += 1
        else:
            print(f"pass current density: {rail} within {100 * MARGIN:.0f}% of the technology limit")
    return (1 if failures else 0), grid, worst


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(rails, database, lef_files, tech_lef, factor, folder, scratch):
    os.makedirs(folder, exist_ok=True)
    rail, source = rails[0]
    with open(source, newline="") as original:
        rows = list(csv.reader(original))
    if len(rows) < 2:
        print(f"self-test: {source} has no elements")
        return 1

    print(f"--- {source} as given")
    _, grid, given = run_check([(rail, source)], database, lef_files, tech_lef, factor, scratch)
    if rail not in given:
        print("self-test FAIL: the file as given could not be checked")
        return 1

    largest = max(range(1, len(rows)), key=lambda index: abs(float(rows[index][6])))
    boosted = [list(row) for row in rows]
    boosted[largest][6] = f"{float(rows[largest][6]) * 1000:.4e}"
    garbled = [list(row) for row in rows]
    garbled[len(rows) // 2] = garbled[len(rows) // 2][:5]
    stranger = [list(row) for row in rows]
    stranger[1][0] = stranger[1][3] = "Metal9"

    cases = [("boosted", boosted, f"current of line {largest + 1} times 1000"),
             ("garbled", garbled, f"line {len(rows) // 2 + 1} cut short"),
             ("stranger", stranger, "line 2 on an unknown layer"),
             ("empty", rows[:1], "header only")]
    failures = 0
    for name, content, what in cases:
        path = os.path.join(folder, f"{rail}.{name}.current.csv")
        with open(path, "w", newline="") as out:
            csv.writer(out, lineterminator="\n").writerows(content)
        print(f"--- {path}: {what}")
        result, _, worst = run_check([(rail, path)], database, lef_files, tech_lef, factor,
                                     scratch, grid)
        if result == 0:
            print(f"self-test: {name} passed")
            failures += 1

        # The file as given may fail already, so the boosted element must also
        # raise the worst ratio.
        if name == "boosted" and worst.get(rail, 0.0) <= given[rail]:
            print("self-test: the boosted element did not raise the worst ratio")
            failures += 1

    missing = os.path.join(folder, f"{rail}.missing.current.csv")
    print(f"--- {missing}")
    result, _, _ = run_check([(rail, missing)], database, lef_files, tech_lef, factor, scratch, grid)
    if result == 0:
        print("self-test: a missing file passed")
        failures += 1

    print("self-test " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid")
    parser.add_argument("database", help="routed database (.odb) or DEF")
    parser.add_argument("--ir", help="folder with NET.current.csv for each rail")
    parser.add_argument("--rail", action="append", default=[], metavar="NET=FILE",
                        help="current file of one rail")
    parser.add_argument("--nets", default="VDD,VSS", help="rails read from --ir")
    parser.add_argument("--factor", type=float, default=FACTOR,
                        help="scale from the analysed power to the design power")
    parser.add_argument("--tech-lef", help="technology LEF with the current limits")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for a DEF, technology LEF first")
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="write damaged copies of the first rail's file into FOLDER "
                             "and check that each fails")
    arguments = parser.parse_args()

    rails = []
    if arguments.ir:
        rails += [(net, os.path.join(arguments.ir, f"{net}.current.csv"))
                  for net in arguments.nets.split(",")]
    for item in arguments.rail:
        net, _, path = item.partition("=")
        if not path:
            parser.error(f"--rail {item}: expected NET=FILE")
        rails.append((net, path))
    if not rails:
        parser.error("no current files: give --ir or --rail")
    if not arguments.factor > 0:
        parser.error("--factor must be positive")

    tech_lef = arguments.tech_lef
    if tech_lef is None:
        platform = os.environ.get("FLOW_HOME")
        if not platform:
            print("FAIL current density: FLOW_HOME is not set and no --tech-lef is given")
            return 1
        tech_lef = os.path.join(platform, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

    with tempfile.TemporaryDirectory() as scratch:
        if arguments.self_test:
            return self_test(rails, arguments.database, arguments.lef, tech_lef,
                             arguments.factor, arguments.self_test, scratch)
        status, _, _ = run_check(rails, arguments.database, arguments.lef, tech_lef,
                                 arguments.factor, scratch)
        return status


if __name__ == "__main__":
    sys.exit(main())
