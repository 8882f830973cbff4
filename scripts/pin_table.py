#!/usr/bin/env python3
# =============================================================================
# pin_table.py    Pin and supply tap tables from the LEF abstract
# =============================================================================

import argparse
import csv
import os
import re
import sys

# Pins sit on the routing tracks, so a bus is one row while every bit lies
# within one track pitch of the straight line from its lowest to its highest
# bit. The pitch shown is the mean.
SPREAD_UM = 0.48
EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
TAP_LAYER = "TopMetal2"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# The specification holds the grid at 1.25 times the analysed peak power
POWER_FACTOR = 1.25


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

def read_lef(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} does not exist")
    with open(path) as lef:
        text = lef.read()

    macro = re.search(r"^MACRO[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S)
    if not macro:
        raise TableError(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise TableError(f"{path}: {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", body, re.M | re.S):
        pin, block, closing = match.groups()
        if closing != pin:
            raise TableError(f"{path}: PIN {pin} closed by END {closing}")
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", block)
        use = re.search(r"USE\s+(\S+)\s*;", block)
        if not direction:
            raise TableError(f"{path}: PIN {pin} has no DIRECTION")
        shapes = []
        for port in re.findall(r"^[ \t]*PORT[ \t]*$(.*?)^[ \t]*END[ \t]*$", block, re.M | re.S):
            layer = None
            for words in (statement.split() for statement in port.split(";")):
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["RECT"] and len(words) == 5 and layer:
                    try:
                        box = tuple(float(value) for value in words[1:])
                    except ValueError:
                        raise TableError(f"{path}: PIN {pin}: unreadable RECT {' '.join(words[1:])}")
                    shapes.append((layer, box))
                elif words:
                    raise TableError(f"{path}: PIN {pin}: unparsed statement {' '.join(words)}")
        if not shapes:
            raise TableError(f"{path}: PIN {pin} has no shape")
        pins.append({"name": pin, "direction": direction.group(1),
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if not pins:
        raise TableError(f"{path}: {name} has no pins")
    return name, width, height, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in (("north", y1 == height), ("east", x1 == width),
                                       ("south", y0 == 0), ("west", x0 == 0)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


# Position along the edge, from the die's southwest corner
def along(edge, box):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

def split_bus(bits):
    """Runs of consecutive bits that are evenly spread, each as one row."""
    runs = [[bits[0]]]
    for bit in bits[1:]:
        run = runs[-1]
        candidate = run + [bit]
        if bit[0] == run[-1][0] + 1 and evenly_spread(candidate):
            run.append(bit)
        else:
            runs.append([bit])
    return runs


def evenly_spread(bits):
    if len(bits) < 3:
        return True
    first, last = bits[0], bits[-1]
    pitch = (last[1] - first[1]) / (last[0] - first[0])
    return all(abs(first[1] + (index - first[0]) * pitch - position) <= SPREAD_UM
               for index, position in bits)


def signal_rows(pins, width, height):
    groups = {}
    sizes = set()
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        if edge is None:
            raise TableError(f"signal pin {pin['name']} is not on exactly one edge")
        sizes.add((round(box[2] - box[0], 3), round(box[3] - box[1], 3)) if edge in ("north", "south")
                  else (round(box[3] - box[1], 3), round(box[2] - box[0], 3)))
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        key = (edge, base, pin["direction"].lower(), layer)
        groups.setdefault(key, []).append((index, along(edge, box)))

    rows = {edge: [] for edge in EDGES}
    for (edge, base, direction, layer), bits in groups.items():
        if bits[0][0] is None:
            if len(bits) != 1:
                raise TableError(f"pin {base} appears {len(bits)} times")
            rows[edge].append((bits[0][1], base, direction, layer, f"{bits[0][1]:.2f}", ""))
            continue
        for run in split_bus(sorted(bits)):
            low, high = run[0], run[-1]
            if len(run) == 1:
                rows[edge].append((low[1], f"{base}[{low[0]}]", direction, layer, f"{low[1]:.2f}", ""))
                continue
            pitch = (high[1] - low[1]) / (high[0] - low[0])
            rows[edge].append((min(low[1], high[1]), f"{base}[{high[0]}:{low[0]}]", direction, layer,
                               f"{low[1]:.2f} to {high[1]:.2f}", f"{abs(pitch):.2f}"))
    for edge in EDGES:
        rows[edge].sort()
    return rows, sizes


def tap_rows(pins, width, height):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            if edge is None:
                raise TableError(f"supply pin {pin['name']} has a shape on no single edge")
            x0, y0, x1, y1 = box
            if edge in ("north", "south"):
                start, end, depth = x0, x1, y1 - y0
            else:
                start, end, depth = y0, y1, x1 - x0
            rows.append((pin["name"], EDGES.index(edge), start, edge, layer, end, depth, box))
    if not rows:
        raise TableError("the abstract has no supply pins")
    rows.sort()
    return [(name, edge, layer, *box, start, end, depth)
            for name, _, start, edge, layer, end, depth, box in rows]


# -----------------------------------------------------------------------------
# Tap currents
# -----------------------------------------------------------------------------

# The static analysis feeds each rail at its tap shapes. An element of the
# current file with one node on a tap's TopMetal2 shape and the other off it
# carries that tap's current. The magnitudes are added, because the signs in
# the file follow the order of the nodes.
def tap_currents(taps, folder):
    for name, edge, layer, *_ in taps:
        if layer != TAP_LAYER:
            raise TableError(f"a {name} tap on the {edge} edge is on {layer}, not {TAP_LAYER}")
    found = {}
    for rail in sorted({tap[0] for tap in taps}):
        path = os.path.join(folder, f"{rail}.current.csv")
        if not os.path.isfile(path):
            raise TableError(f"{path} does not exist")
        shapes = [(index, tap) for index, tap in enumerate(taps) if tap[0] == rail and tap[2] == TAP_LAYER]
        sums = {index: 0.0 for index, _ in shapes}

        def on_tap(layer, x, y):
            for index, (_, _, _, x0, y0, x1, y1, _, _, _) in shapes:
                if layer == TAP_LAYER and x0 <= x <= x1 and y0 <= y <= y1:
                    return index
            return None

        with open(path, newline="") as source:
            reader = csv.reader(source)
            header = next(reader, None)
            if header is None or [field.strip() for field in header] != CURRENT_HEADER:
                raise TableError(f"{path}: unexpected header")
            for number, row in enumerate(reader, 2):
                try:
                    first = on_tap(row[0].strip(), float(row[1]), float(row[2]))
                    second = on_tap(row[3].strip(), float(row[4]), float(row[5]))
                    current = abs(float(row[6]))
                except (ValueError, IndexError):
                    raise TableError(f"{path} line {number}: unparsed: {','.join(row)}")
                if (first is None) != (second is None):
                    sums[first if first is not None else second] += current
        for index, total in sums.items():
            if total <= 0:
                raise TableError(f"{path}: no current leaves the tap at {taps[index][7]:.2f} um")
        found.update(sums)
    return found


# -----------------------------------------------------------------------------
# reStructuredText
# -----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(lef_name, macro, width, height, pins, ir_folder, ir_name=None):
    rows, sizes = signal_rows(pins, width, height)
    taps = tap_rows(pins, width, height)
    currents = tap_currents(taps, ir_folder) if ir_folder else None
    count = sum(1 for pin in pins if pin["use"] not in SUPPLY_USES)
    order = {"north": "west to east", "south": "west to east",
             "east": "south to north", "west": "south to north"}

    lines = [f".. Generated by scripts/pin_table.py from {lef_name}. Do not edit.", ""]
    lines.append(f"These tables are generated by ``scripts/pin_table.py`` from the LEF abstract "
                 f"(``{lef_name}``, macro ``{macro}``, {width:,g} x {height:,g} um).")
    if len(sizes) == 1:
        across, inward = sizes.pop()
        shape = f" Every signal pin is {across:.2f} um wide and reaches {inward:.2f} um into the block."
    else:
        shape = ""
    lines.append(f"Positions are pin centres in um from the die's southwest corner, x on the north "
                 f"and south edges and y on the east and west edges. A bus whose bits are evenly "
                 f"spread is one row, from its lowest bit to its highest, with its mean pitch.{shape}")
    lines.append("")

    for edge in EDGES:
        if not rows[edge]:
            lines.append(f"The {edge} edge has no signal pins.")
            lines.append("")
            continue
        lines.append(f"The {edge} edge has {sum(bits(row[1]) for row in rows[edge])} of the "
                     f"{count} signal pins, listed from {order[edge]}.")
        lines.append("")
        lines += table(["Pin", "Direction", "Layer", "Position (um)", "Pitch (um)"],
                       [list(row[1:]) for row in rows[edge]])
        lines.append("")

    rails = sorted({tap[0] for tap in taps})
    lines.append(f"The supply taps are the {' and '.join(rails)} pins of the abstract, "
                 f"{len(taps)} shapes. Width is the extent along the edge, and depth the "
                 f"extent into the block.")
    if currents is not None:
        lines[-1] += (f" The currents are those leaving each tap's {TAP_LAYER} shape in the "
                      f"static analysis of {ir_name or '``' + ir_folder + '``'}, and the same "
                      f"times {POWER_FACTOR:g}.")
    lines.append("")
    header = ["Rail", "Edge", "Layer", "From (um)", "To (um)", "Width (um)", "Depth (um)"]
    if currents is not None:
        header += ["Current (mA)", f"At {POWER_FACTOR:g} x (mA)"]
    body = []
    for rail in rails:
        for index, (name, edge, layer, _, _, _, _, start, end, depth) in enumerate(taps):
            if name != rail:
                continue
            body.append([name, edge, layer, f"{start:.2f}", f"{end:.2f}", f"{end - start:.2f}",
                         f"{depth:.2f}"])
            if currents is not None:
                body[-1] += [f"{currents[index] * 1e3:.1f}", f"{currents[index] * POWER_FACTOR * 1e3:.1f}"]
        if currents is not None:
            total = sum(current for index, current in currents.items() if taps[index][0] == rail)
            body.append([rail, "all", "", "", "", "", "", f"{total * 1e3:.1f}",
                         f"{total * POWER_FACTOR * 1e3:.1f}"])
    lines += table(header, body)
    return "\n".join(lines) + "\n"


def bits(label):
    bus = re.fullmatch(r".+\[(\d+):(\d+)\]", label)
    return abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tap tables from a LEF abstract")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--ir", help="folder with NET.current.csv of a static IR analysis fed at the taps")
    parser.add_argument("--ir-name", help="how the text names that analysis (default: its folder)")
    arguments = parser.parse_args()
    try:
        macro, width, height, pins = read_lef(arguments.lef)
        text = render(os.path.basename(arguments.lef), macro, width, height, pins, arguments.ir,
                      arguments.ir_name)
    except TableError as error:
        print(f"pin_table: FAIL: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"pin_table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
