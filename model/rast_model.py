#!/usr/bin/env python3
# =============================================================================
# rast_model.py    Reference model of the coverage rasterizer
# =============================================================================

import argparse
import math
import random
import sys
from collections import namedtuple
from fractions import Fraction

LANES = 4
PASSES = 4
BAND_ROWS = PASSES * LANES
BAND_SUBROWS = 16 * BAND_ROWS
ROW_CELLS = 512
EDGE_CAPACITY = 512
S_LIMIT = 1 << 28
T_CAP = 16 << 16

RATE_PIXELS = 834
RATE_WINDOW = 1000
BAND_CYCLE_LIMIT = BAND_ROWS * ROW_CELLS * RATE_WINDOW // RATE_PIXELS

NONZERO = 0
EVEN_ODD = 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


# -----------------------------------------------------------------------------
# Edge record fields
# -----------------------------------------------------------------------------

def pack_edge(x0, y0, x1, y1):
    return ((x0 & 0xFFFF)
            | (y0 & 0xFFFF) << 16
            | (x1 & 0xFFFF) << 32
            | (y1 & 0xFFFF) << 48)


def unpack_edge(data):
    return (signed16(data),
            signed16(data >> 16),
            signed16(data >> 32),
            signed16(data >> 48))


def header_top(data):
    return signed16(data >> 16) >> 4


# -----------------------------------------------------------------------------
# Edge set-up
# -----------------------------------------------------------------------------

class Edge:
    __slots__ = ("direction", "yt", "yb", "slope", "step", "xt")

    def __init__(self, direction, yt, yb, slope, step, xt):
        self.direction = direction
        self.yt = yt
        self.yb = yb
        self.slope = slope
        self.step = step
        self.xt = xt


def is_kept(x0, y0, x1, y1, band_top_subrow):
    if y0 == y1:
        return False
    ya, yb = (y0, y1) if y0 < y1 else (y1, y0)
    return max(ya, band_top_subrow) < min(yb, band_top_subrow + BAND_SUBROWS)


def set_up_edge(x0, y0, x1, y1, band_top_subrow):
    if y0 < y1:
        xa, ya, xb, yb, direction = x0, y0, x1, y1, 1
    else:
        xa, ya, xb, yb, direction = x1, y1, x0, y0, -1

    dx = xb - xa
    dy = yb - ya
    magnitude = abs(dx) * 4096 // dy
    slope = magnitude if dx >= 0 else -magnitude
    step = T_CAP if dx == 0 else min(dy * 65536 // abs(dx), T_CAP)

    y_top = max(ya, band_top_subrow)
    yt = y_top - band_top_subrow
    yb_clip = min(yb, band_top_subrow + BAND_SUBROWS) - band_top_subrow
    xt = 4096 * xa + (y_top - ya) * slope

    assert -S_LIMIT <= slope < S_LIMIT
    assert -S_LIMIT <= xt < S_LIMIT
    assert 0 <= yt < yb_clip <= BAND_SUBROWS
    return Edge(direction, yt, yb_clip, slope, step, xt)


# -----------------------------------------------------------------------------
# Row clip and cell walk
# -----------------------------------------------------------------------------

def row_part(edge, row):
    row_top = 16 * row
    if not (edge.yt < row_top + 16 and edge.yb > row_top):
        return None
    ys = max(edge.yt, row_top)
    ye = min(edge.yb, row_top + 16)
    x_start = edge.xt + (ys - edge.yt) * edge.slope
    x_end = edge.xt + (ye - edge.yt) * edge.slope
    xs = (x_start + 2048) >> 12
    xe = (x_end + 2048) >> 12
    return xs, xe, ys - row_top, ye - row_top


def walk_part(xs, xe, us, ue, step):
    """Pieces (cell, du, xp + xq) in walk order, cell unclipped."""
    low, high = min(xs, xe), max(xs, xe)
    first = max(0, low // 16 + 1)
    last = min(ROW_CELLS, -(-high // 16) - 1)
    boundaries = range(first, last + 1)
    if xe < xs:
        boundaries = reversed(boundaries)

    points = [(xs, us)]
    for boundary in boundaries:
        x = 16 * boundary
        u = min(us + ((abs(x - xs) * step + 32768) >> 16), ue)
        points.append((x, u))
    points.append((xe, ue))

    pieces = []
    for (xp, up), (xq, uq) in zip(points, points[1:]):
        pieces.append((min(xp, xq) >> 4, uq - up, xp + xq))
    return pieces


def cell_records(edge, row):
    """Nonzero cell records (cell, cover, area) and the piece count."""
    part = row_part(edge, row)
    if part is None:
        return [], 0
    xs, xe, us, ue = part
    records = []
    pieces = 0
    for cell, du, x_sum in walk_part(xs, xe, us, ue, edge.step):
        assert du >= 0
        if cell >= ROW_CELLS:
            continue
        pieces += 1
        if du == 0:
            continue
        if cell < 0:
            records.append((0, edge.direction * du, 0))
        else:
            area = edge.direction * du * (x_sum - 32 * cell)
            records.append((cell, edge.direction * du, area))
    return records, pieces


# -----------------------------------------------------------------------------
# Sweep and spans
# -----------------------------------------------------------------------------

def coverage_of(acc, fill_rule):
    magnitude = abs(acc)
    if fill_rule == NONZERO:
        alpha = min(magnitude, 512)
    else:
        folded = magnitude % 1024
        alpha = folded if folded <= 512 else 1024 - folded
    return min(alpha // 2, 255)


def sweep_row(area, cover, fill_rule):
    """Spans (x, length, coverage) and the final running cover."""
    spans = []
    running = 0
    run_start = 0
    run_value = 0
    for x in range(ROW_CELLS):
        running += signed16(cover[x])
        acc = 32 * running - signed16(area[x])
        value = coverage_of(acc, fill_rule)
        if value != run_value:
            if run_value:
                spans.append((run_start, x - run_start, run_value))
            run_start = x
            run_value = value
    if run_value:
        spans.append((run_start, ROW_CELLS - run_start, run_value))
    return spans, running


def pack_span(row_field, x, length, value):
    return (value
            | length << 8
            | x << 18
            | (row_field & 0xFFF) << 27
            | 1 << 63)


def unpack_span(word):
    return {
        "coverage": word & 0xFF,
        "length": (word >> 8) & 0x3FF,
        "x": (word >> 18) & 0x1FF,
        "row": (word >> 27) & 0xFFF,
        "valid": word >> 63,
    }


# -----------------------------------------------------------------------------
# Band rasterization
# -----------------------------------------------------------------------------

class BandResult:
    def __init__(self, top, fill_rule):
        self.top = top
        self.fill_rule = fill_rule
        self.edges_stored = 0
        self.edges_dropped = 0
        self.records_skipped = 0
        self.spans = []
        self.row_spans = [0] * BAND_ROWS
        self.row_records = [0] * BAND_ROWS
        self.row_pieces = [0] * BAND_ROWS
        self.row_final_cover = [0] * BAND_ROWS
        self.edges = []
        self.beats = []


def rasterize_band(band, raw_edges):
    band_top_subrow = 16 * band.top
    edges = [set_up_edge(*raw, band_top_subrow) for raw in raw_edges]
    band.edges = list(raw_edges)

    for row in range(BAND_ROWS):
        area = [0] * ROW_CELLS
        cover = [0] * ROW_CELLS
        count = 0
        pieces = 0
        for edge in edges:
            records, piece_count = cell_records(edge, row)
            pieces += piece_count
            for cell, cover_add, area_add in records:
                cover[cell] = wrap16(cover[cell] + cover_add)
                area[cell] = wrap16(area[cell] + area_add)
                count += 1
        spans, running = sweep_row(area, cover, band.fill_rule)
        row_field = (band.top + row) & 0xFFF
        band.spans.extend(pack_span(row_field, *span) for span in spans)
        band.row_spans[row] = len(spans)
        band.row_records[row] = count
        band.row_pieces[row] = pieces
        band.row_final_cover[row] = running

    words = band.spans
    if not words:
        band.beats.append((1, 0))
    for index in range(0, len(words), 2):
        low = words[index]
        high = words[index + 1] if index + 1 < len(words) else 0
        closing = 1 if index + 2 >= len(words) else 0
        band.beats.append((closing, high << 64 | low))


# -----------------------------------------------------------------------------
# Band timing
# -----------------------------------------------------------------------------

def pass_rows(pass_index):
    return range(LANES * pass_index, LANES * (pass_index + 1))


def lane_pieces(band, lane):
    return sum(band.row_pieces[lane::LANES])


def estimated_cycles(band):
    """Cycles of a band between two span_last beats, span_ready held high."""
    total = 0
    drain = ROW_CELLS
    for pass_index in range(PASSES):
        rows = pass_rows(pass_index)
        walk = max(band.row_pieces[row] for row in rows)
        total += max(band.edges_stored + 2, walk, drain)

        # Lanes sweep in parallel, but the merger drains their rows one by one
        merge = sum(band.row_spans[row] + 1 for row in rows)
        drain = max(ROW_CELLS, merge)
    return total + drain


# -----------------------------------------------------------------------------
# Edge stream
# -----------------------------------------------------------------------------

class StreamResult:
    def __init__(self):
        self.bands = []
        self.beats = []
        self.bands_in = 0
        self.edges_stored = 0
        self.edges_dropped = 0
        self.records_skipped = 0
        self.bands_out = 0
        self.spans_out = 0

    def counters(self):
        return [self.bands_in, self.edges_stored, self.edges_dropped,
                self.records_skipped, self.bands_out, self.spans_out]


def run_stream(records):
    """Records are (edge_first, edge_last, edge_data, fill_rule) tuples."""
    result = StreamResult()
    band = None
    raw_edges = []
    skipped = 0

    for first, last, data, fill_rule in records:
        if band is None:
            if not first:
                skipped += 1
                result.records_skipped += 1
                continue
            band = BandResult(header_top(data), fill_rule)
            band.records_skipped = skipped
            skipped = 0
            raw_edges = []
            result.bands_in += 1
        else:
            x0, y0, x1, y1 = unpack_edge(data)
            if is_kept(x0, y0, x1, y1, 16 * band.top):
                if len(raw_edges) < EDGE_CAPACITY:
                    raw_edges.append((x0, y0, x1, y1))
                    band.edges_stored += 1
                else:
                    band.edges_dropped += 1

        if last:
            rasterize_band(band, raw_edges)
            result.bands.append(band)
            result.beats.extend(band.beats)
            result.edges_stored += band.edges_stored
            result.edges_dropped += band.edges_dropped
            result.bands_out += 1
            result.spans_out += len(band.spans)
            band = None

    if band is not None:
        result.edges_stored += band.edges_stored
        result.edges_dropped += band.edges_dropped
    return result


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

ID_VALUE  = 0x4D52_0102
METAL_REV = 0x00
SRAMS     = 10

APB  = "APB"
CORE = "core"

Register = namedtuple("Register", "offset name access domain")

REGISTERS = (
    (Register(0x000, "ID",              "RO", APB),
     Register(0x004, "STATUS",          "RO", APB),
     Register(0x008, "CONFIG",          "RW", CORE),
     Register(0x00C, "COUNTER_CLEAR",   "WO", CORE),
     Register(0x010, "BANDS_IN",        "RO", CORE),
     Register(0x014, "EDGES_STORED",    "RO", CORE),
     Register(0x018, "EDGES_DROPPED",   "RO", CORE),
     Register(0x01C, "RECORDS_SKIPPED", "RO", CORE),
     Register(0x020, "BANDS_OUT",       "RO", CORE),
     Register(0x024, "SPANS_OUT",       "RO", CORE),
     Register(0x028, "MBIST_CONTROL",   "WO", CORE),
     Register(0x02C, "MBIST_STATUS",    "RO", CORE))
    + tuple(Register(0x030 + 4 * n, f"MBIST_FAIL{n}", "RO", CORE) for n in range(SRAMS))
    + (Register(0x058, "METAL_REV",     "RO", APB),)
)


def register_at(address):
    """Register at a 12-bit byte address, or None. Bits 1:0 are ignored."""
    if not 0 <= address <= 0xFFF:
        raise ValueError(f"address 0x{address:x} is wider than apb_paddr")
    for register in REGISTERS:
        if register.offset == address & 0xFFC:
            return register
    return None


def register(name):
    for entry in REGISTERS:
        if entry.name == name:
            return entry
    raise KeyError(name)


def access_fails(address, write, core_in_reset):
    """Whether an access completes with apb_pslverr, by address and core state.

    A refused memory test start fails as well. That depends on the traffic
    in the core and is judged by the testbench.
    """
    entry = register_at(address)
    if entry is None:
        return True
    if write and entry.access == "RO":
        return True
    if not write and entry.access == "WO":
        return True
    return entry.domain == CORE and core_in_reset


def local_read(address, core_in_reset, metal_rev=METAL_REV):
    """Read data of a register that the APB block answers, in either core state."""
    if not 0 <= metal_rev <= 0xFF:
        raise ValueError(f"metal revision 0x{metal_rev:x} is wider than 8 bits")
    entry = register_at(address)
    if entry is None or entry.domain != APB:
        raise ValueError(f"address 0x{address:03x} is not answered by the APB block")
    if entry.name == "ID":
        return ID_VALUE
    if entry.name == "STATUS":
        return int(bool(core_in_reset))
    return metal_rev


def print_registers(metal_rev):
    print(f"{'offset':8}{'name':18}{'access':8}{'domain':8}value")
    for entry in REGISTERS:
        value = ""
        if entry.domain == APB and entry.name != "STATUS":
            value = f"0x{local_read(entry.offset, False, metal_rev):08X}"
        print(f"0x{entry.offset:03X}   {entry.name:18}{entry.access:8}{entry.domain:8}{value}".rstrip())


# -----------------------------------------------------------------------------
# Brute-force cross-check
# -----------------------------------------------------------------------------

def clip_polygon(points, inside, intersect):
    output = []
    for index, current in enumerate(points):
        previous = points[index - 1]
        if inside(current):
            if not inside(previous):
                output.append(intersect(previous, current))
            output.append(current)
        elif inside(previous):
            output.append(intersect(previous, current))
    return output


def exact_pixel_area(polygon, px, py):
    """Area of a convex polygon inside one pixel, exact, in pixels."""
    points = [(Fraction(x, 16), Fraction(y, 16)) for x, y in polygon]

    def cut_x(limit, keep_above):
        def inside(point):
            return point[0] >= limit if keep_above else point[0] <= limit

        def intersect(p, q):
            t = (limit - p[0]) / (q[0] - p[0])
            return (limit, p[1] + t * (q[1] - p[1]))
        return inside, intersect

    def cut_y(limit, keep_above):
        def inside(point):
            return point[1] >= limit if keep_above else point[1] <= limit

        def intersect(p, q):
            t = (limit - p[1]) / (q[1] - p[1])
            return (p[0] + t * (q[0] - p[0]), limit)
        return inside, intersect

    for inside, intersect in (cut_x(px, True), cut_x(px + 1, False),
                              cut_y(py, True), cut_y(py + 1, False)):
        points = clip_polygon(points, inside, intersect)
        if not points:
            return Fraction(0)
    total = Fraction(0)
    for index, (x, y) in enumerate(points):
        xn, yn = points[(index + 1) % len(points)]
        total += x * yn - xn * y
    return abs(total) / 2


def convex_polygon(rng, top):
    centre_x = rng.randint(-40 * 16, 540 * 16)
    centre_y = 16 * top + rng.randint(-40, BAND_SUBROWS + 40)
    radius = rng.randint(16, 60 * 16)
    count = rng.randint(3, 9)
    angles = sorted(rng.random() for _ in range(count))
    polygon = []
    for angle in angles:
        x = centre_x + round(radius * math.cos(2 * math.pi * angle))
        y = centre_y + round(radius * math.sin(2 * math.pi * angle))
        polygon.append((max(-32768, min(32767, x)),
                        max(-32768, min(32767, y))))
    unique = []
    for point in polygon:
        if not unique or unique[-1] != point:
            unique.append(point)
    return unique


def check_parts(rng, count):
    """Cover of every part against ue - us, for random edges."""
    parts = 0
    failures = 0
    for _ in range(count):
        top = rng.randint(-2048, 2047)
        band_top_subrow = 16 * top
        x0, x1 = (rng.randint(-32768, 32767) for _ in range(2))
        if rng.random() < 0.5:
            x0 = rng.randint(-64, 8300)
            x1 = x0 + rng.randint(-400, 400)
        y0 = band_top_subrow + rng.randint(-40, BAND_SUBROWS + 40)
        y1 = band_top_subrow + rng.randint(-40, BAND_SUBROWS + 40)
        x0, x1, y0, y1 = (max(-32768, min(32767, v)) for v in (x0, x1, y0, y1))
        if not is_kept(x0, y0, x1, y1, band_top_subrow):
            continue
        edge = set_up_edge(x0, y0, x1, y1, band_top_subrow)
        for row in range(BAND_ROWS):
            part = row_part(edge, row)
            if part is None:
                continue
            xs, xe, us, ue = part
            parts += 1
            pieces = walk_part(xs, xe, us, ue, edge.step)
            if sum(du for _, du, _ in pieces) != ue - us:
                failures += 1
            if max(xs, xe) < 16 * ROW_CELLS:
                records, _ = cell_records(edge, row)
                if sum(cover for _, cover, _ in records) != edge.direction * (ue - us):
                    failures += 1
    return parts, failures


def pixel_tolerance(polygon, px, py):
    # Rounding moves each edge through a pixel by up to half a sub-pixel at
    # its row ends and half a sub-row at a crossing, about 8 coverage units
    # each, and the output rounds once more.
    touching = 0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (min(x0, x1) < 16 * px + 16 and max(x0, x1) >= 16 * px
                and min(y0, y1) < 16 * py + 16 and max(y0, y1) >= 16 * py):
            touching += 1
    return 16 * touching + 1


def check_polygons(rng, count):
    """Coverage of convex polygons against exact pixel areas."""
    failures = 0
    errors = []
    for _ in range(count):
        top = rng.randint(-100, 100)
        polygon = convex_polygon(rng, top)
        if len(polygon) < 3:
            continue
        raw = []
        for index, (x0, y0) in enumerate(polygon):
            x1, y1 = polygon[(index + 1) % len(polygon)]
            if is_kept(x0, y0, x1, y1, 16 * top):
                raw.append((x0, y0, x1, y1))
        band = BandResult(top, NONZERO)
        rasterize_band(band, raw)

        # Final running cover of a closed outline
        if max(x for x, _ in polygon) < 16 * ROW_CELLS and any(band.row_final_cover):
            failures += 1

        produced = {}
        for word in band.spans:
            span = unpack_span(word)
            row = (span["row"] - top) & 0xFFF
            for x in range(span["x"], span["x"] + span["length"]):
                produced[(row, x)] = span["coverage"]
        left = max(0, min(x for x, _ in polygon) // 16)
        right = min(ROW_CELLS, max(x for x, _ in polygon) // 16 + 1)
        for row in range(BAND_ROWS):
            for x in range(left, right):
                exact = exact_pixel_area(polygon, x, top + row) * 255
                value = produced.pop((row, x), 0)
                if exact == 0 and value == 0:
                    continue
                errors.append(value - exact)
                if abs(value - exact) > pixel_tolerance(polygon, x, top + row):
                    failures += 1
        failures += len(produced)
    return errors, failures


def cross_check(seed, polygons):
    rng = random.Random(seed)
    parts, part_failures = check_parts(rng, 2000)
    errors, polygon_failures = check_polygons(rng, polygons)
    bias = sum(errors) / len(errors)
    if abs(bias) > Fraction(1, 2):
        polygon_failures += 1
    print(f"parts checked           {parts}")
    print(f"part failures           {part_failures}")
    print(f"pixels compared         {len(errors)}")
    print(f"worst coverage error    {float(max(abs(e) for e in errors)):.2f} of 255")
    print(f"mean coverage error     {float(bias):+.3f}")
    print(f"polygon failures        {polygon_failures}")
    return part_failures + polygon_failures == 0


def main():
    parser = argparse.ArgumentParser(description="Rasterizer reference model")
    parser.add_argument("--cross-check", action="store_true",
                        help="compare the model against brute-force sums")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--polygons", type=int, default=40)
    parser.add_argument("--registers", action="store_true",
                        help="print the register map with its fixed values")
    parser.add_argument("--metal-rev", type=lambda text: int(text, 16), default=METAL_REV,
                        help="metal revision in hex for --registers, default %(default)02X")
    arguments = parser.parse_args()
    if not (arguments.cross_check or arguments.registers):
        parser.error("nothing to do, use --cross-check or --registers")
    if not 0 <= arguments.metal_rev <= 0xFF:
        parser.error("--metal-rev takes two hex digits")
    if arguments.registers:
        print_registers(arguments.metal_rev)
    if arguments.cross_check:
        sys.exit(0 if cross_check(arguments.seed, arguments.polygons) else 1)


if __name__ == "__main__":
    main()
