#!/usr/bin/env python3
"""Power breakdown of tl1 by part, by unit and by macro"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "axi_clk")
PORT_UNITS = [("tex_", "u_xbar"), ("l2_", "u_fill"), ("req_", "u_tag_pipe"), ("s_axi_", "u_csr"),
              ("scan_", "scan chains")]
MACRO_PIN_UNITS = {"wd_in": "u_fill"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"power_breakdown: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Give {instance: (cell, {pin: [nets]})} and the output ports of a flat netlist"""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M):
        outputs.add(match.group(2))
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(,|$)", pins, re.S):
            nets = [net.strip() for net in pin.group(2).strip("{} \n").split(",") if net.strip()]
            connections[pin.group(1)] = nets
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, outputs


def bare(net):
    """Drop the escape and the bit of a port net"""
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())


def unit_of_register(name):
    parts = name.split(".")
    if parts[0].startswith("u_") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0] if parts[0].startswith("u_") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the layout that sign-off judged")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("limits", help="the limits file whose [power] macro_mw gives each macro's allowance")
    parser.add_argument("--label", default="", help="run name for the heading")
    args = parser.parse_args()

    instances, outputs = read_netlist(args.netlist)
    print(f"power_breakdown: {len(instances)} instances read from {args.netlist}")

    # Index drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Trace the clock networks from the clock ports through buffers and clock gates
    clock_cells = set()
    frontier = list(CLOCK_PORTS)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in clock_cells or cell.startswith(("SDFH", "DFFH", "fakeram")):
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin, nets in instances[name][1].items():
                if out_pin in OUTPUT_PINS:
                    frontier.extend(nets)

    # Label the sinks: named registers, macro inputs and output ports
    label = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if cell.startswith(("SDFH", "DFFH")):
            unit = unit_of_register(name)
            if unit:
                label[name] = unit
                queue.append(name)
    for name, (cell, pins) in instances.items():
        if not cell.startswith("fakeram"):
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin == "clk":
                continue
            unit = MACRO_PIN_UNITS.get(pin, "u_tag_pipe")
            for net in nets:
                driver = drivers.get(net)
                if driver and driver not in label and driver not in clock_cells:
                    label[driver] = unit
                    queue.append(driver)
    for net, driver in drivers.items():
        port = bare(net)
        if port in outputs and driver not in label:
            for prefix, unit in PORT_UNITS:
                if port.startswith(prefix):
                    label[driver] = unit
                    queue.append(driver)
                    break

    # Give every other cell the unit of the nearest sink in its fan-out, by a backward search from all sinks
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        if cell.startswith("fakeram"):
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver not in label and driver not in clock_cells and \
                   not instances[driver][0].startswith(("SDFH", "DFFH", "fakeram")):
                    label[driver] = label[name]
                    queue.append(driver)

    # Sum the sign-off power of each instance
    parts = ("internal_w", "switching_w", "leakage_w", "total_w")
    by_unit = collections.defaultdict(lambda: [0.0] * 5)
    by_kind = collections.defaultdict(lambda: [0.0] * 5)
    by_vt = collections.defaultdict(lambda: [0.0] * 5)
    macros = []
    unmatched = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            values = [float(row[part]) * 1e3 for part in parts]
            if cell.startswith("fakeram"):
                macros.append((name, cell, values))
                continue
            if name not in instances and not cell.startswith(PHYSICAL):
                unmatched += 1
            if cell.startswith(PHYSICAL):
                unit, kind = "physical cells", "physical cells"
            elif name.startswith("spare"):
                unit, kind = "spare cells", "spare cells"
            elif name in clock_cells:
                unit, kind = "clock tree", "clock tree and gates"
            else:
                unit = label.get(name, "unattributed")
                if cell.startswith(("SDFH", "DFFH")):
                    kind = "registers"
                elif cell.startswith("HB"):
                    kind = "hold buffers"
                elif re.match(r"(place|rebuffer|wire|split|input|output|slew|load)\d", name):
                    kind = "repair and port buffers"
                else:
                    kind = "logic"
            vt = cell.rsplit("_", 1)[-1]
            for bucket in (by_unit[unit], by_kind[kind], by_vt[vt]):
                for index, value in enumerate(values):
                    bucket[index] += value
                bucket[4] += 1
    if unmatched:
        fail(f"{unmatched} instances of {args.instances} are not in {args.netlist}")

    # Print the report's parts, then the sums
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{args.report} lacks {', '.join(missing)}")
    print(f"\nSign-off power parts{' of ' + args.label if args.label else ''} (mW, SS)")
    for key in keys:
        print(f"  {key:26s} {figures[key]:9.3f}")

    def table(title, rows):
        print(f"\n{title} (mW, SS)")
        print(f"  {'group':48s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'cells':>8s}")
        total = [0.0] * 5
        for key, values in rows:
            print(f"  {key:48s} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.4f} {values[3]:9.3f} {int(values[4]):8d}")
            total = [a + b for a, b in zip(total, values)]
        print(f"  {'sum':48s} {total[0]:9.3f} {total[1]:9.3f} {total[2]:9.4f} {total[3]:9.3f} {int(total[4]):8d}")
        return total

    cells = table("Standard cells by unit", sorted(by_unit.items(), key=lambda item: -item[1][3]))
    table("Standard cells by kind", sorted(by_kind.items(), key=lambda item: -item[1][3]))
    table("Standard cells by threshold", sorted(by_vt.items(), key=lambda item: -item[1][3]))
    macro_rows = [(f"{name} ({cell})", values + [1]) for name, cell, values in
                  sorted(macros, key=lambda item: item[0])]
    views = table("Macros by their views", macro_rows)
    # Check the macro part against the views and the allowance of each macro
    with open(args.limits, "rb") as limits:
        allowances = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    unknown = sorted({cell for name, cell, values in macros if cell not in allowances})
    if unknown:
        fail(f"{args.limits} gives no macro_mw for {', '.join(unknown)}")
    allowance = sum(allowances[cell] for name, cell, values in macros)
    print(f"\nMacro allowance of the sign-off configuration: {allowance:.3f} mW over {len(macros)} macros")
    print(f"Macro views {views[3]:.3f} + allowance {allowance:.3f} = {views[3] + allowance:.3f} mW "
          f"against macro_power_mw {figures['macro_power_mw']:.3f}")
    print(f"Standard cells {cells[3]:.3f} + macro_power_mw {figures['macro_power_mw']:.3f} = "
          f"{cells[3] + figures['macro_power_mw']:.3f} mW against power_mw {figures['power_mw']:.3f}")
    if abs(views[3] + allowance - figures["macro_power_mw"]) > 0.01:
        fail("the macro views and their allowance do not add up to macro_power_mw")
    if abs(cells[3] + figures["macro_power_mw"] - figures["power_mw"]) > 0.01:
        fail("the standard cells and the macro part do not add up to power_mw")
    print("power_breakdown: done")


if __name__ == "__main__":
    main()
