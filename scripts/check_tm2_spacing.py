#!/usr/bin/env python3
# =============================================================================
# check_tm2_spacing.py    TopMetal2 wide-line spacing on a layout
# =============================================================================

# Rule TM2.bR of the SG13G2 Layout Rules, section 5.25 (TopMetal2): TopMetal2
# lines keep 5.0 um apart where at least one of them is wider than 5.0 um and
# they run in parallel for more than 50.0 um. It is not checked inside IND.
# The kit's deck has it only among the recommended rules, and its form of the
# check reports nothing for two such lines 4 um apart.

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

RULE_SPACE_UM = 5.0
RULE_WIDTH_UM = 5.0
RULE_RUN_UM = 50.0

# Spacings up to this distance are measured, so that a passing layout still
# reports its closest pair of lines.
SEARCH_UM = 4 * RULE_SPACE_UM


def load(path, lef_files):
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        if not lef_files:
            raise ValueError("a DEF needs --lef with the technology LEF first")
        platform = os.environ.get("FLOW_HOME")
        if not platform:
            raise ValueError("FLOW_HOME is not set, so the kit's layer map is unknown")
        config = options.lefdef_config
        config.map_file = os.path.join(platform, "platforms/ihp-sg13g2/sg13g2.map")
        config.lef_files = lef_files
        config.read_lef_with_def = False
        config.produce_blockages = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def measure(path, top_name, lef_files):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    layout = load(path, lef_files)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        found = db.Region(top.begin_shapes_rec(index))
        found.merged_semantics = True
        return found.merged()

    metal = region(TOPMETAL2)
    if metal.is_empty():
        raise ValueError(f"{top_name} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    # Wide parts, as in the kit's deck: an opening by half the width keeps
    # only what is wider than the rule's width.
    half = round(RULE_WIDTH_UM / 2 / layout.dbu)
    wide = (metal - region(INDUCTOR)).sized(-half).sized(half)

    search = round(SEARCH_UM / layout.dbu)
    run = round(RULE_RUN_UM / layout.dbu) + 1
    # Shielding is turned off. Each wide edge lies on an edge of its own
    # line, which KLayout takes as a shield, and that hides every pair. An
    # unshielded pair can also span a third line, but it is never closer than
    # the gap to that line.
    pairs = metal.separation_check(wide, search, metrics=db.Metrics.Euclidian,
                                   min_projection=run, shielded=False)

    rule = round(RULE_SPACE_UM / layout.dbu)
    close = db.EdgePairs()
    smallest = None
    for pair in pairs.each():
        distance = pair.distance()
        if smallest is None or distance < smallest[0]:
            smallest = (distance, pair)
        if distance < rule:
            close.insert(pair)

    # A pair of wide lines is found once from each side, so violations are
    # counted as merged marker areas.
    violations = close.polygons(1).merged()
    return {
        "dbu": layout.dbu,
        "metal": metal.count(),
        "wide": wide.count(),
        "smallest": smallest,
        "violations": violations,
    }


def report(path, top_name, lef_files):
    try:
        result = measure(path, top_name, lef_files)
    except (ValueError, RuntimeError) as error:
        print(f"FAIL TM2.bR: {error}")
        return 1

    dbu = result["dbu"]
    print(f"{'TopMetal2 polygons':<28}{result['metal']}")
    print(f"{f'Wider than {RULE_WIDTH_UM:.1f} um':<28}{result['wide']}")
    smallest = result["smallest"]
    if smallest is None:
        print(f"Smallest spacing            none within {SEARCH_UM:.1f} um over a "
              f"{RULE_RUN_UM:.0f} um run")
    else:
        distance, pair = smallest
        box = pair.bbox()
        print(f"Smallest spacing            {distance * dbu:.3f} um, required "
              f"{RULE_SPACE_UM:.3f} um, at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    violations = result["violations"]
    print(f"Violations                  {violations.count()}")
    for index, marker in enumerate(violations.each()):
        if index == 20:
            print(f"  ... {violations.count() - 20} more")
            break
        box = marker.bbox()
        print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if not violations.is_empty():
        print(f"FAIL TM2.bR: {violations.count()} spacings below {RULE_SPACE_UM} um")
        return 1
    print("pass TM2.bR")
    return 0


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def write_bars(path, width_um, length_um, space_um, layer=TOPMETAL2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bars")
    shapes = top.shapes(layout.layer(*layer))
    width = round(width_um / layout.dbu)
    length = round(length_um / layout.dbu)
    space = round(space_um / layout.dbu)
    shapes.insert(db.Box(0, 0, length, width))
    shapes.insert(db.Box(0, width + space, length, 2 * width + space))
    layout.write(path)


def self_test(folder):
    os.makedirs(folder, exist_ok=True)
    cases = [
        ("tm2_wide_close.gds", 10.0, 100.0, 4.0, TOPMETAL2, 1),
        ("tm2_wide_at_rule.gds", 10.0, 100.0, 5.0, TOPMETAL2, 0),
        ("tm2_wide_short_run.gds", 10.0, 50.0, 4.0, TOPMETAL2, 0),
        ("tm2_narrow_close.gds", 5.0, 100.0, 2.0, TOPMETAL2, 0),
        ("tm2_none.gds", 10.0, 100.0, 4.0, (126, 0), 1),
    ]
    failures = 0
    for name, width, length, space, layer, expected in cases:
        path = os.path.join(folder, name)
        write_bars(path, width, length, space, layer)
        print(f"--- {path}: two {width:g} x {length:g} um bars {space:g} um apart "
              f"on {layer[0]}/{layer[1]}")
        status = report(path, "bars", [])
        if status != expected:
            print(f"self-test: {name} gave exit {status}, expected {expected}")
            failures += 1

    missing = os.path.join(folder, "tm2_missing.gds")
    print(f"--- {missing}")
    if report(missing, "bars", []) == 0:
        print("self-test: a missing layout passed")
        failures += 1

    print("self-test " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing rule TM2.bR")
    parser.add_argument("layout", nargs="?", help="GDS, OASIS or DEF")
    parser.add_argument("top", nargs="?", help="top cell name")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for a DEF, technology LEF first")
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="write test layouts into FOLDER and check them")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.self_test)
    if not arguments.layout or not arguments.top:
        parser.error("a layout and its top cell are needed")
    return report(arguments.layout, arguments.top, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
