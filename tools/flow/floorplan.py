#!/usr/bin/env python3
# Floorplan of a routed image by unit

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import write_png  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
SITE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"\s*;')

# Groups by cell name, first match wins
# The link FIFOs, verdict register and age monitors of a link are drawn with
# its engine or its ports, where their logic sits in the hierarchy.
GROUPS = [
    (r"^port\[(\d)\]\.", "MAC {0}"),
    (r"^link\[(\d)\]\.ports\.", "Buffers and dispatch, link {0}"),
    (r"^link\[(\d)\]\.(engine|descriptor_fifo|verdict_fifo|count_fifo|engine_state)", "Engine {0}"),
    (r"^link\[(\d)\]\.", "Egress and monitors, link {0}"),
    (r"^store\[(\d)\]\.", "Control store {0}"),
    (r"^(rule_memory|flow_memory)", "Rule tables and SRAM controller"),
    (r"^counters", "Rule counters and policers"),
    (r"^(host|host_spi|engine_bus|core_bus|host_status)", "Host port and register bus"),
    (r"^(clocks|relay_watchdog|reset_copy|stall_sync)", "Clocks, resets and watchdog"),
]
GROUPS = [(re.compile(pattern), label) for pattern, label in GROUPS]
OTHER = "Top-level statistics and glue"
ADDED = "Cells added by nextpnr"

# Interfaces by top-level port name
# RXD and TXD are flat buses of four bits a port, the other RGMII pins one a port.
INTERFACES = [
    (r"^rgmii_(rxd|txd)\[(\d+)\]$", lambda match: f"RGMII port {int(match.group(2)) // 4}"),
    (r"^rgmii_\w+\[(\d)\]$", lambda match: f"RGMII port {match.group(1)}"),
    (r"^sram_", lambda match: "SRAM"),
    (r"^spi_", lambda match: "Host SPI port"),
    (r"^phy_\w+\[(\d)\]$", lambda match: f"PHY management {match.group(1)}"),
    (r"^relay_", lambda match: "Relay drives"),
]
INTERFACES = [(re.compile(pattern), label) for pattern, label in INTERFACES]

LOGIC_KINDS = ("SLICE", "FF", "COMB", "RAMW")

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (170, 110, 40),
    (128, 128, 0), (0, 0, 128), (128, 0, 0), (0, 128, 128),
]


def group_of(name, source="rtl"):
    if not source:
        return ADDED
    for pattern, label in GROUPS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return OTHER


def kind_of(label):
    return re.sub(r",? (link )?\d+$", "", label)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def read_placement(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan: {error}")
    modules = design.get("modules", {})
    top = next((module for module in modules.values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        top = next(iter(modules.values()), None)
    if top is None:
        sys.exit(f"floorplan: no module in {path}")
    placed = []
    unplaced = 0
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"floorplan: unparsed BEL {bel} of {name}")
        placed.append((name.lstrip("\\"), cell.get("type", ""), int(match.group(1)),
                       int(match.group(2)), match.group(3), cell["attributes"].get("src", "")))
    if not placed:
        sys.exit(f"floorplan: no placed cell in {path}; write it with nextpnr --write after routing")
    return placed, unplaced


def read_pins(lpf, iodb, package):
    try:
        with open(iodb) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan: {error}")
    sites = database["packages"][package]
    banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"]
             for entry in database["pio_metadata"]}
    pins = {}
    with open(lpf) as handle:
        for line in handle:
            match = SITE.match(line.strip())
            if not match:
                continue
            port, site = match.groups()
            if site not in sites:
                sys.exit(f"floorplan: {port} on {site}, which CABGA554 does not have")
            entry = sites[site]
            pins[port] = (entry["col"], entry["row"], banks.get((entry["row"], entry["col"], entry["pio"])))
    if not pins:
        sys.exit(f"floorplan: no LOCATE line in {lpf}")
    return pins


def interface_of(port):
    for pattern, label in INTERFACES:
        match = pattern.match(port)
        if match:
            return label(match)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--table", help="write the unit table (reStructuredText) here")
    parser.add_argument("--picture", help="write a picture of the units here (PNG)")
    parser.add_argument("--scale", type=int, default=4)
    arguments = parser.parse_args()

    print(f"floorplan: reading {arguments.routed}")
    placed, unplaced = read_placement(arguments.routed)
    pins = read_pins(arguments.lpf, arguments.iodb, arguments.package)

    # Collect logic and block RAM sites by group
    logic = collections.defaultdict(list)
    memories = collections.defaultdict(list)
    for name, kind, x, y, site, source in placed:
        group = group_of(name, source)
        if kind == "DP16KD":
            memories[group].append((x, y))
        elif site.startswith(LOGIC_KINDS) or kind.startswith("TRELLIS_"):
            logic[group].append((x, y))

    # Summarize each group by the middle 90 % of its logic
    rows = []
    for group in sorted(set(logic) | set(memories), key=lambda label: (label in (OTHER, ADDED), label)):
        cells = logic.get(group, [])
        if cells:
            xs = [x for x, _ in cells]
            ys = [y for _, y in cells]
            span = (f"X {percentile(xs, 0.05)} to {percentile(xs, 0.95)}, "
                    f"Y {percentile(ys, 0.05)} to {percentile(ys, 0.95)}")
            centre = f"({sum(xs) // len(xs)}, {sum(ys) // len(ys)})"
        else:
            span, centre = "no logic", "-"
        columns = sorted({x for x, _ in memories.get(group, [])})
        memory = (f"{len(memories[group])} in column{'s' if len(columns) > 1 else ''} "
                  + ", ".join(str(column) for column in columns)) if columns else "none"
        rows.append((group, str(len(cells)), span, centre, memory))

    interfaces = collections.defaultdict(list)
    for port, (column, row, bank) in pins.items():
        label = interface_of(port)
        if label:
            interfaces[label].append((column, row, bank))
    pin_rows = []
    for label in sorted(interfaces):
        places = interfaces[label]
        banks = sorted({bank for _, _, bank in places if bank is not None})
        xs = [column for column, _, _ in places]
        ys = [row for _, row, _ in places]
        pin_rows.append((label, str(len(places)), ", ".join(str(bank) for bank in banks),
                         f"X {min(xs)} to {max(xs)}, Y {min(ys)} to {max(ys)}"))

    for row in rows:
        print("floorplan: " + " | ".join(row))
    for row in pin_rows:
        print("floorplan: pins " + " | ".join(row))
    print(f"floorplan: {len(placed)} placed cells, {unplaced} without a BEL (I/O and clock cells)")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(".. Generated by tools/flow/floorplan.py from a routed netlist.\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for cells in [("Unit", "Logic cells", "Middle 90 % of its logic", "Centre",
                           "Block RAMs")] + rows:
                handle.write("   * - " + "\n     - ".join(cells) + "\n")
            handle.write("\n.. list-table::\n   :header-rows: 1\n\n")
            for cells in [("Interface", "Pins", "Banks", "Pin tiles")] + pin_rows:
                handle.write("   * - " + "\n     - ".join(cells) + "\n")
        print(f"floorplan: table in {arguments.table}")

    if arguments.picture:
        width = max(x for _, _, x, _, _, _ in placed) + 2
        height = max(y for _, _, _, y, _, _ in placed) + 2
        for column, row, _ in pins.values():
            width, height = max(width, column + 1), max(height, row + 1)
        grid = [[(255, 255, 255)] * width for _ in range(height)]
        # Colour by kind of unit, so the instances of one unit share a colour
        kinds = sorted({kind_of(label) for label in set(logic) | set(memories)} - {OTHER, ADDED})
        kind_colours = {kind: PALETTE[index % len(PALETTE)] for index, kind in enumerate(kinds)}
        kind_colours[OTHER] = (160, 160, 160)
        kind_colours[ADDED] = (200, 200, 200)
        colours = {label: kind_colours[kind_of(label)] for label in set(logic) | set(memories)}
        for group, cells in logic.items():
            for x, y in cells:
                grid[y][x] = colours[group]
        for group, cells in memories.items():
            for x, y in cells:
                grid[y][x] = tuple(value // 2 for value in colours[group])
        for column, row, _ in pins.values():
            grid[row][column] = (0, 0, 0)
        scale = arguments.scale
        pixels = [[grid[y // scale][x // scale] for x in range(width * scale)]
                  for y in range(height * scale)]
        write_png(arguments.picture, pixels, width * scale, height * scale)
        print(f"floorplan: picture in {arguments.picture}")
        for kind, colour in kind_colours.items():
            print(f"floorplan: colour {colour} {kind}")


if __name__ == "__main__":
    main()
