#!/usr/bin/env python3
"""Failing setup endpoints by unit and by path class."""

import argparse
import re
import sys
from collections import defaultdict

SIDES = {"req_": "west ports", "tex_": "east ports", "l2_": "south ports", "s_axi_": "AXI4-Lite ports", "scan_": "scan ports"}

# Path classes, first match wins
CLASSES = [
    ("clk to axi_clk", lambda p: p["start_clock"] != p["end_clock"] and "none" not in (p["start_clock"], p["end_clock"])),
    ("port inputs", lambda p: p["start_unit"].endswith("ports")),
    ("port outputs", lambda p: p["end_unit"].endswith("ports")),
    ("SRAM address", lambda p: p["end_unit"] in ("data bank", "tag way")),
    ("SRAM read", lambda p: p["start_unit"] == "data bank"),
    ("tag compare", lambda p: p["start_unit"] == "tag way"),
    ("clock gate enables", lambda p: p["end_pin"] == "ENA"),
    ("E3 stall chain", lambda p: "u_pfctl.use_held" in p["startpoint"] or p["startpoint"].startswith("u_tag_pipe.s2_")),
    ("stride and page rule", lambda p: p["start_unit"] == "u_pfctl.u_stride" or p["end_unit"] == "u_pfctl.u_stride"),
    ("queue issue", lambda p: p["start_unit"] == "u_tag_pipe.u_queue" or p["end_unit"] == "u_tag_pipe.u_queue"),
    ("replacement row read", lambda p: re.search(r"u_pfctl\.(loaded_|s2_filter_match)", p["endpoint"]) is not None),
    ("crossbar lane select", lambda p: p["start_unit"] == "u_xbar" and p["end_unit"] == "u_xbar"),
]


def unit(point):
    """The unit of a start or end point: a port's side, or the instance's top one or two levels."""
    if "/" not in point:
        for prefix, side in SIDES.items():
            if point.startswith(prefix):
                return side
        return "other ports"
    if re.match(r"g_bank\[\d+\]\.u_data_bank", point):
        return "data bank"
    if re.match(r"g_tag\[\d+\]\.u_tag_way", point):
        return "tag way"
    parts = point.split("/")[0].split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def read(path):
    paths = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["endpoint", "startpoint", "start_clock", "end_clock", "slack_ps"]:
            sys.exit(f"path_classes: FAIL {path} has header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"path_classes: FAIL {path} line {number}: {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["slack"] = float(row["slack_ps"])
                row["cells"] = int(row["cells"])
                row["cell_delay"] = float(row["cell_delay_ps"])
            except ValueError:
                sys.exit(f"path_classes: FAIL {path} line {number}: cannot parse {line.strip()}")
            if row["slack"] > 0:
                sys.exit(f"path_classes: FAIL {path} line {number}: slack {row['slack']} ps is not failing")
            row["start_unit"] = unit(row["startpoint"])
            row["end_unit"] = unit(row["endpoint"])
            row["end_pin"] = row["endpoint"].rsplit("/", 1)[-1]
            row["class"] = next((name for name, test in CLASSES if test(row)), "other")
            if row["class"] == "port inputs":
                row["class"] = row["start_unit"].replace("ports", "inputs")
            elif row["class"] == "port outputs":
                row["class"] = row["end_unit"].replace("ports", "outputs")
            paths.append(row)
    return paths


def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def group(paths, key):
    groups = defaultdict(list)
    for path in paths:
        groups[key(path)].append(path)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: sum(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        rows.append([name, str(len(members)), f"{sum(p['slack'] for p in members):.1f}", f"{worst['slack']:.1f}",
                     f"{worst['cells']} cells, {worst['cell_delay']:.0f} ps"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="failing endpoints from scripts/path_classes.tcl")
    parser.add_argument("--label", default="", help="the run and stage, for the tables' titles")
    parser.add_argument("--out", help="reStructuredText file for the tables")
    args = parser.parse_args()
    paths = read(args.table)
    print(f"path_classes: {len(paths)} failing endpoints, summed negative slack {sum(p['slack'] for p in paths):.1f} ps")
    header = ["Class", "Endpoints", "Summed slack (ps)", "Worst (ps)", "Worst path"]
    by_class = group(paths, lambda p: p["class"])
    by_units = group(paths, lambda p: f"{p['start_unit']} to {p['end_unit']}")
    for row in by_class:
        print("path_classes: class " + " | ".join(row))
    for row in by_units:
        print("path_classes: units " + " | ".join(row))
    if args.out:
        with open(args.out, "w") as out:
            out.write(f".. Generated by scripts/path_classes.py from {args.table}\n\n")
            out.write(rst_table(f"Failing endpoints by path class, {args.label}", header, by_class, [30, 14, 18, 14, 24]))
            out.write("\n\n")
            out.write(rst_table(f"Failing endpoints by start and end unit, {args.label}", ["Start to end unit"] + header[1:],
                                by_units, [40, 12, 16, 12, 20]))
            out.write("\n")
        print(f"path_classes: wrote {args.out}")


if __name__ == "__main__":
    main()
