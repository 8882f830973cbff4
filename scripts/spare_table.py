#!/usr/bin/env python3
# =============================================================================
# spare_table.py    Spare group table for the integration datasheet
# =============================================================================

import argparse
import collections
import os
import re
import sys

COLUMNS = ["group", "region", "x_um", "y_um", "cells", "missing", "other_master", "in_use"]
REGIONS = ["gen_lane[0]", "gen_lane[1]", "gen_lane[2]", "gen_lane[3]", "u_slope_divider", "u_slope",
           "u_setup", "u_merge", "u_apb", "u_regs", "u_mbist", "corridor"]


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Group table of the spare report
# -----------------------------------------------------------------------------

def read_groups(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} does not exist")
    header = {}
    rows = []
    columns = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                if len(fields) != 2:
                    raise TableError(f"{path}:{number}: unparsed line {line.strip()!r}")
                header[fields[0][2:]] = fields[1]
            elif columns is None:
                if fields != COLUMNS:
                    raise TableError(f"{path}:{number}: columns {fields}, not {COLUMNS}")
                columns = fields
            else:
                if len(fields) != len(COLUMNS):
                    raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
                rows.append((number, dict(zip(COLUMNS, fields))))

    for key in ("database", "contents", "roles", "verdict"):
        if key not in header:
            raise TableError(f"{path}: no '# {key}' line, so the report did not finish")
    if header["verdict"] != "PASS":
        raise TableError(f"{path}: the spare report ended in {header['verdict']}")
    roles = header["roles"].split()
    masters = header["contents"].split()
    if not roles or len(roles) != len(masters):
        raise TableError(f"{path}: {len(roles)} roles for {len(masters)} masters")
    if not rows:
        raise TableError(f"{path}: no group")

    groups = []
    seen = set()
    for number, row in rows:
        where = f"{path}:{number}"
        if not re.fullmatch(r"spare_\d{3}", row["group"]) or row["group"] in seen:
            raise TableError(f"{where}: group {row['group']!r} is malformed or repeated")
        seen.add(row["group"])
        if row["region"] not in REGIONS:
            raise TableError(f"{where}: region {row['region']!r} is no spare region")
        try:
            x, y, cells = float(row["x_um"]), float(row["y_um"]), int(row["cells"])
        except ValueError:
            raise TableError(f"{where}: place or cell count unreadable")
        missing = [role for role in row["missing"].split(",") if role]
        other = [item.split("=") for item in row["other_master"].split(",") if item]
        used = [role for role in row["in_use"].split(",") if role]
        for role in missing + [item[0] for item in other] + used:
            if role not in roles:
                raise TableError(f"{where}: unknown role {role!r}")
        if any(len(item) != 2 for item in other):
            raise TableError(f"{where}: unparsed master change {row['other_master']!r}")
        if cells + len(missing) != len(roles):
            raise TableError(f"{where}: {cells} cells and {len(missing)} missing, not {len(roles)} roles")
        groups.append({"group": row["group"], "region": row["region"], "x": x, "y": y,
                       "missing": missing, "other": other, "used": used})
    missing_regions = [region for region in REGIONS if region not in {group["region"] for group in groups}]
    if missing_regions:
        raise TableError(f"{path}: no group in {', '.join(missing_regions)}")
    return header, roles, masters, groups


# -----------------------------------------------------------------------------
# reStructuredText
# -----------------------------------------------------------------------------

def contents_text(group):
    parts = []
    if group["missing"]:
        parts.append("Missing " + ", ".join(group["missing"]) + ".")
    for role, master in group["other"]:
        parts.append(f"{role} is ``{master}``.")
    if group["used"]:
        parts.append("In use " + ", ".join(group["used"]) + ".")
    return " ".join(parts) if parts else "full set"


def simple_table(headings, rows):
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_fragment(header, roles, masters, groups, run):
    counts = collections.Counter(masters)
    listed = [f"{count} ``{master}``" for master, count in counts.items()]
    mix = ", ".join(listed[:-1]) + f" and {listed[-1]}"
    database = header["database"]
    kind = "final database" if os.path.basename(database) == "final.odb" else "database"
    lines = [
        f".. Generated by scripts/spare_table.py from the {kind} {database} of {run}. Do not edit.",
        "",
        f"The layout holds {len(groups)} spare groups. Each group is made of {len(roles)} cells: "
        f"{mix}.",
        "A group's place is the lower left corner of the box around its cells. The last column "
        "gives what differs from the full set, by the role in the cell name "
        "``spare_<GGG>_<role>``.",
        "",
        "The groups are listed below by number.",
        "",
    ]
    rows = [[group["group"], f"``{group['region']}``", f"{group['x']:.2f}", f"{group['y']:.2f}",
             contents_text(group)] for group in groups]
    lines += simple_table(["Group", "Region", "x (um)", "y (um)", "Contents"], rows)
    return "\n".join(lines) + "\n"


def check_parses(text):
    try:
        from docutils.core import publish_doctree
    except ImportError:
        raise TableError("docutils is not installed, so the fragment cannot be checked")
    from docutils.utils import SystemMessage
    try:
        publish_doctree(text, settings_overrides={"halt_level": 2, "report_level": 5})
    except SystemMessage as message:
        raise TableError(f"the fragment does not parse: {message}")


def main():
    parser = argparse.ArgumentParser(description="Spare group table from the spare report's group table")
    parser.add_argument("table", help="group table written by scripts/report_spares.tcl (.tsv)")
    parser.add_argument("--run", required=True, help="the run that built the database, as in 'run 058'")
    parser.add_argument("--out", default="doc/integration_spares.rst")
    arguments = parser.parse_args()
    try:
        if not arguments.run.strip():
            raise TableError("--run is empty")
        header, roles, masters, groups = read_groups(arguments.table)
        text = write_fragment(header, roles, masters, groups, arguments.run.strip())
        check_parses(text)
    except TableError as error:
        print(f"spare_table: FAIL ({error})")
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"spare_table: {len(groups)} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
