#!/usr/bin/env python3
# Interface timing budgets of one speed grade

import argparse
import json
import os
import re
import sys

DEFAULT_DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
GRADES = ("6", "7", "8")

# Clock periods with the reference 100 ppm fast or slow (ns)
# A margin that a shorter period reduces takes the fast period, and one that
# a longer period reduces takes the slow one.
REFERENCE_TOLERANCE = 100e-6


def fast(period):
    return period / (1 + REFERENCE_TOLERANCE)


def slow(period):
    return period / (1 - REFERENCE_TOLERANCE)


# SRAM part and board, assumed (ns)
PERIOD = 10.0
SRAM_CYCLE = 6.0
SRAM_SETUP = 1.5
SRAM_HOLD = 0.5
SRAM_CLOCK_TO_DATA = 3.5
SRAM_DATA_HOLD = 1.5
SRAM_DRIVE_ON = 1.3
SRAM_DRIVE_OFF = 3.5
FLIGHT = 0.5
MISMATCH_AND_SKEW = 0.3
HALF_PERIOD_ERROR = 0.5

# RGMII, assumed or from the standard (ns)
RGMII_RECEIVE_WINDOW = 1.0
RGMII_TRANSMIT_WINDOW = 1.2
CENTRED_SETUP_GRADE_8 = 0.52
CENTRED_HOLD_GRADE_8 = 0.52
RECEIVE_MISMATCH = 0.1
TXC_DELAY = 2.0
DDR_OUTPUT_SPREAD = 0.30
PHASE_ERROR = 0.10
NETWORK_SKEW = 0.10

# Host SPI and PHY management, from the interface document, IEEE 802.3 or assumed (ns)
HOST_PERIOD = 20.0
MOSI_WINDOW = 25.0
SCK_PERIOD = 160.0
MISO_TO_PAD = 5.0
HOST_SETUP = 10.0
HOST_HOLD = 10.0
HOST_FLIGHT = 1.0
MDIO_TO_PAD_MIN = 2.0
MDIO_TO_PAD_MAX = 5.0
MDIO_FLIGHT = 1.0
PHY_SETUP = 10.0
PHY_READ_VALID = 300.0

# MDC and MDIO in host_clk cycles at the ports of mdio_master
MDC_LOW_CYCLES = 11
MDIO_SETUP_CYCLES = 10
MDIO_HOLD_CYCLES = 12
READ_SAMPLE_AFTER_CYCLES = 20
READ_SAMPLE_BEFORE_CYCLES = 2

# SRAM data pads, instantiated with their own names, each with its bus enable
# in the tristate register of its I/O cell
SRAM_DATA_PAD = re.compile(r"^sram_data_pads\.lane\[(\d+)\]\.buffer$")
SRAM_DATA_PADS = 36

# Pads whose registers must be in their I/O cells
IO_REGISTER_PADS = re.compile(r"^(sram_(dq|addr)\[\d+\]|sram_(clk|ce_n|we_n)|spi_(sck|cs_n|mosi|miso)"
                              r"|phy_(mdc|mdio)\[\d\]|rgmii_(rxd|txd|rx_ctl|tx_ctl|txc)\[\d+\])$")

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (.*)\)\s*$")
CELLTYPE_LINE = re.compile(r'^\s*\(CELLTYPE "(\w+)"\)')
IOPATH_LINE = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE)
INTERCONNECT_LINE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE)


class BudgetError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Device figures from the Trellis timing data

def load_cells(database, grade):
    path = os.path.join(database, "ECP5", "timing", f"speed_{grade}", "cells.json")
    try:
        with open(path) as handle:
            return json.load(handle), path
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read the timing data of grade {grade}: {error}")


def io_path(cells, cell, source, sink):
    for entry in cells.get(cell, []):
        if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            rising, falling = entry["rising"], entry["falling"]
            return min(rising[0], falling[0]) / 1000, max(rising[2], falling[2]) / 1000
    raise BudgetError(f"no {source} to {sink} delay for {cell}")


def setup_hold(cells, cell, pin):
    for entry in cells.get(cell, []):
        if entry.get("type") == "SetupHold" and entry["pin"] == pin:
            return entry["setup"][2] / 1000, entry["hold"][2] / 1000
    raise BudgetError(f"no {pin} setup and hold for {cell}")


def add(first, second):
    return first[0] + second[0], first[1] + second[1]


def device_figures(cells):
    """Cell delays in ns, each (minimum, maximum) or (setup, hold)."""
    pio33 = "PIO:IOTYPE=LVCMOS33"
    pio25 = "PIO:IOTYPE=LVCMOS25"
    oddr = io_path(cells, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    oreg = io_path(cells, "IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    return {
        "tck": add(oddr, io_path(cells, pio33, "PADDO", "PAD")),
        "tq": add(oreg, io_path(cells, pio33, "PADDO", "PAD")),
        "tin": io_path(cells, pio33, "PAD", "PADDI"),
        "input register": setup_hold(cells, "IOLOGIC:MODE=IREG", "DI"),
        "tristate 3.3 V": io_path(cells, pio33, "PADDT", "PAD"),
        "tristate register": io_path(cells, "IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
        "tin 2.5 V": io_path(cells, pio25, "PAD", "PADDI"),
        "tristate 2.5 V": io_path(cells, pio25, "PADDT", "PAD"),
        "DDR input register": setup_hold(cells, "IOLOGIC:MODE=IDDRX1F", "DI"),
        "DDR output 2.5 V": add(oddr, io_path(cells, pio25, "PADDO", "PAD")),
        "LUT": io_path(cells, "SLOGICB", "A0", "F0"),
        "flip-flop": io_path(cells, "SLOGICB", "CLK", "Q0"),
    }


# Routed enable paths from the SDF of a routed design

def pad_name(instance):
    """The port of a pad instance, or None."""
    match = SRAM_DATA_PAD.match(instance)
    if match:
        return f"sram_dq[{match.group(1)}]"
    if instance.endswith("$tr_io"):
        return instance[:-len("$tr_io")]
    return None


def read_sdf(path):
    """Return the interconnects into the pads' tristate inputs, the fabric cell delays and every instance."""
    routes = {}
    cell_paths = {}
    instances = {}
    instance = None
    celltype = None
    try:
        with open(path) as handle:
            for line in handle:
                match = CELLTYPE_LINE.match(line)
                if match:
                    celltype = match.group(1)
                    continue
                match = INSTANCE_LINE.match(line)
                if match:
                    instance = unescape(match.group(1))
                    instances[instance] = celltype
                    continue
                if "INTERCONNECT" in line:
                    if "invert_T" not in line and "/IOLTO " not in line:
                        continue
                    match = INTERCONNECT_LINE.match(line)
                    if not match:
                        raise BudgetError(f"{path}: cannot parse {line.strip()}")
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    routes[sink] = (source, int(match.group(3)) / 1000, int(match.group(5)) / 1000)
                    continue
                match = IOPATH_LINE.match(line)
                if match and celltype in ("TRELLIS_FF", "TRELLIS_COMB"):
                    cell_paths[(instance, match.group(1), match.group(2))] = (
                        int(match.group(3)) / 1000, int(match.group(5)) / 1000)
    except OSError as error:
        raise BudgetError(f"cannot read {path}: {error}")
    if not instances:
        raise BudgetError(f"{path}: no cell found, not an SDF of a routed design")
    return {"routes": routes, "cells": cell_paths, "instances": instances}


def enable_paths(sdf, prefix, tristate):
    """Register clock to pad of every tristate enable whose pad starts with prefix, as (minimum, maximum, count)."""
    shortest, longest, count = None, None, 0
    for sink, (source, route_min, route_max) in sdf["routes"].items():
        if not (sink.startswith(prefix) and sink.endswith("$tr_io/T")):
            continue
        inverter = source.rsplit("/", 1)[0]
        register_route = sdf["routes"].get(inverter + "/A")
        if register_route is None:
            raise BudgetError(f"{inverter}: no route from the enable register")
        register = register_route[0].rsplit("/", 1)[0]
        clock_to_q = sdf["cells"].get((register, "CLK", "Q"))
        lut = sdf["cells"].get((inverter, "A", "F"))
        if clock_to_q is None or lut is None:
            raise BudgetError(f"{inverter}: no cell delay for {register} or the inverter")
        low = clock_to_q[0] + register_route[1] + lut[0] + route_min + tristate[0]
        high = clock_to_q[1] + register_route[2] + lut[1] + route_max + tristate[1]
        shortest = low if shortest is None else min(shortest, low)
        longest = high if longest is None else max(longest, high)
        count += 1
    if count == 0:
        raise BudgetError(f"no tristate enable found for {prefix}")
    return shortest, longest, count


def register_enable_paths(sdf, figures):
    """Clock to pad of the SRAM bus enable, from the tristate register of every data pad's I/O cell."""
    shortest, longest, count = None, None, 0
    for instance, kind in sdf["instances"].items():
        if kind != "TRELLIS_IO" or not SRAM_DATA_PAD.match(instance):
            continue
        route = sdf["routes"].get(instance + "/IOLTO")
        if route is None or route[0] != instance + "$IOL/IOLTO":
            raise BudgetError(f"{pad_name(instance)}: bus enable not from the tristate register of its I/O cell")
        low = figures["tristate register"][0] + route[1] + figures["tristate 3.3 V"][0]
        high = figures["tristate register"][1] + route[2] + figures["tristate 3.3 V"][1]
        shortest = low if shortest is None else min(shortest, low)
        longest = high if longest is None else max(longest, high)
        count += 1
    if count != SRAM_DATA_PADS:
        raise BudgetError(f"{count} SRAM data pads found, {SRAM_DATA_PADS} expected")
    return shortest, longest, count


def check_grade(sdf, figures, grade):
    """The LUT and flip-flop delays of the SDF must be those of the grade asked for."""
    for (instance, source, sink), delay in sdf["cells"].items():
        if "$tr_io$invert_T" in instance and (source, sink) == ("A", "F"):
            expected = figures["LUT"]
        elif (source, sink) == ("CLK", "Q"):
            expected = figures["flip-flop"]
        else:
            continue
        if any(abs(a - b) > 0.0005 for a, b in zip(delay, expected)):
            raise BudgetError(f"{instance} {source} to {sink} is {delay[0]:.3f} to {delay[1]:.3f} ns, "
                              f"grade {grade} gives {expected[0]:.3f} to {expected[1]:.3f} ns: "
                              f"the design was routed on another grade")


def missing_io_registers(sdf):
    instances = sdf["instances"]
    pads = {pad_name(name): name for name, kind in instances.items() if kind == "TRELLIS_IO"}
    register_pads = [pad for pad in pads if pad is not None and IO_REGISTER_PADS.match(pad)]
    if not register_pads:
        raise BudgetError("no interface pad found in the SDF")
    return sorted(pad for pad in register_pads if f"{pads[pad]}$IOL" not in instances), len(register_pads)


# Budgets

# Checks that depend on the routed enable paths
ENABLE_CHECKS = ("bus enable before write data", "bus free, read then write, at the FPGA",
                 "bus free, write then read, at the SRAM", "master released before the PHY drives")

def centred_figures(figures, reference):
    """Centred DDR input setup and hold, the grade-8 figures moved by the change of the cell data from grade 8."""
    spread = ((figures["tin 2.5 V"][1] - figures["tin 2.5 V"][0])
              - (reference["tin 2.5 V"][1] - reference["tin 2.5 V"][0]))
    setup_change = figures["DDR input register"][0] - reference["DDR input register"][0]
    hold_change = figures["DDR input register"][1] - reference["DDR input register"][1]
    return (CENTRED_SETUP_GRADE_8 + max(0.0, setup_change + spread),
            CENTRED_HOLD_GRADE_8 + max(0.0, hold_change + spread))


def budgets(figures, reference, sram_enable, mdio_enable):
    """Each check as (interface, check, margin in ns)."""
    tck, tq, tin = figures["tck"], figures["tq"], figures["tin"]
    setup, hold = figures["input register"]
    period = fast(PERIOD)
    half = period / 2 - HALF_PERIOD_ERROR
    host_fast, host_slow = fast(HOST_PERIOD), slow(HOST_PERIOD)
    centred_setup, centred_hold = centred_figures(figures, reference)
    mdio_in = figures["tin 2.5 V"]
    rows = [
        ("RGMII receive", "setup at the IDDRX1F",
         RGMII_RECEIVE_WINDOW - centred_setup - RECEIVE_MISMATCH),
        ("RGMII receive", "hold at the IDDRX1F",
         RGMII_RECEIVE_WINDOW - centred_hold - RECEIVE_MISMATCH),
        ("RGMII transmit", "setup at the FPGA pins",
         fast(TXC_DELAY) - DDR_OUTPUT_SPREAD - PHASE_ERROR - NETWORK_SKEW - RGMII_TRANSMIT_WINDOW),
        ("RGMII transmit", "hold at the FPGA pins",
         fast(TXC_DELAY) - DDR_OUTPUT_SPREAD - PHASE_ERROR - NETWORK_SKEW - RGMII_TRANSMIT_WINDOW),
        ("SRAM", "clock period over the cycle time", period - SRAM_CYCLE),
        ("SRAM", "setup at the SRAM",
         half + tck[0] - tq[1] - SRAM_SETUP - MISMATCH_AND_SKEW),
        ("SRAM", "hold at the SRAM",
         half + tq[0] - tck[1] - SRAM_HOLD - MISMATCH_AND_SKEW),
        ("SRAM", "read data setup at the FPGA",
         period - tck[1] - 2 * FLIGHT - SRAM_CLOCK_TO_DATA - tin[1] - setup - MISMATCH_AND_SKEW),
        ("SRAM", "read data hold at the FPGA",
         tck[0] + 2 * FLIGHT + SRAM_DATA_HOLD + tin[0] - hold - MISMATCH_AND_SKEW),
        ("SRAM", "bus enable before write data",
         half + tck[0] - sram_enable[1] - SRAM_SETUP - MISMATCH_AND_SKEW),
        ("SRAM", "bus free, read then write, at the FPGA",
         period + half + sram_enable[0] - tck[1] - 2 * FLIGHT - SRAM_DRIVE_OFF),
        ("SRAM", "bus free, write then read, at the SRAM",
         half + tck[0] + SRAM_DRIVE_ON - sram_enable[1]),
        ("SPI", "spi_mosi setup at the input register",
         MOSI_WINDOW - (tin[1] - tin[0]) - setup),
        ("SPI", "spi_mosi hold at the input register",
         MOSI_WINDOW - host_slow - (tin[1] - tin[0]) - hold - setup),
        ("SPI", "spi_miso setup at the host",
         SCK_PERIOD - 3 * host_slow - MISO_TO_PAD - 2 * HOST_FLIGHT - HOST_SETUP),
        ("SPI", "spi_miso hold at the host", 2 * host_fast - HOST_HOLD),
        ("MDIO", "MDIO setup at the PHY",
         MDIO_SETUP_CYCLES * host_fast - (MDIO_TO_PAD_MAX - MDIO_TO_PAD_MIN) - MDIO_FLIGHT - PHY_SETUP),
        ("MDIO", "MDIO hold at the PHY",
         MDIO_HOLD_CYCLES * host_fast - (MDIO_TO_PAD_MAX - MDIO_TO_PAD_MIN) - MDIO_FLIGHT - PHY_SETUP),
        ("MDIO", "read data setup at the input register",
         READ_SAMPLE_AFTER_CYCLES * host_fast - MDIO_TO_PAD_MAX - 2 * MDIO_FLIGHT - PHY_READ_VALID
         - mdio_in[1] - setup),
        ("MDIO", "read data hold at the input register",
         READ_SAMPLE_BEFORE_CYCLES * host_fast + MDIO_TO_PAD_MIN - hold),
        ("MDIO", "master released before the PHY drives",
         (MDC_LOW_CYCLES - 1) * host_fast - mdio_enable[1]),
    ]
    return rows


def show_range(pair):
    return f"{pair[0]:.3f} to {pair[1]:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description="Interface timing budgets of one speed grade.")
    parser.add_argument("--speed", required=True, choices=GRADES, help="speed grade of the routed design")
    parser.add_argument("--database", default=DEFAULT_DATABASE, help="Trellis database folder")
    parser.add_argument("--sdf", action="append", required=True,
                        help="SDF of the whole image routed on this grade, once per seed")
    arguments = parser.parse_args()

    try:
        cells, path = load_cells(arguments.database, arguments.speed)
        figures = device_figures(cells)
        reference = device_figures(load_cells(arguments.database, "8")[0])
        print(f"io_budget: grade {arguments.speed}, cell delays from {path}")
        for name in ("tck", "tq", "tin", "tristate register", "tristate 3.3 V", "tin 2.5 V", "tristate 2.5 V",
                     "DDR output 2.5 V", "LUT", "flip-flop"):
            print(f"  {name:<20} {show_range(figures[name])}")
        for name in ("input register", "DDR input register"):
            print(f"  {name:<20} setup {figures[name][0]:.3f} ns, hold {figures[name][1]:.3f} ns")

        # Read the enable paths of every seed
        sram_enable, mdio_enable = None, None
        failures = []
        for sdf_path in arguments.sdf:
            print(f"io_budget: reading {sdf_path}")
            sdf = read_sdf(sdf_path)
            check_grade(sdf, figures, arguments.speed)
            missing, pads = missing_io_registers(sdf)
            for pad in missing:
                failures.append(f"{sdf_path}: {pad} has no I/O logic")
            sram = register_enable_paths(sdf, figures)
            mdio = enable_paths(sdf, "phy_mdio[", figures["tristate 2.5 V"])
            print(f"  {pads - len(missing)} of {pads} interface pads with I/O logic")
            print(f"  SRAM bus enable, {sram[2]} pads: {show_range(sram)}")
            print(f"  MDIO enable, {mdio[2]} pads: {show_range(mdio)}")
            for interface, check, margin in budgets(figures, reference, sram[:2], mdio[:2]):
                if check in ENABLE_CHECKS:
                    print(f"  {interface}, {check}: {margin:.3f} ns")
            sram_enable = sram[:2] if sram_enable is None else (
                min(sram_enable[0], sram[0]), max(sram_enable[1], sram[1]))
            mdio_enable = mdio[:2] if mdio_enable is None else (
                min(mdio_enable[0], mdio[0]), max(mdio_enable[1], mdio[1]))
    except BudgetError as error:
        print(f"io_budget: {error}")
        print("0 passed, 1 failed")
        return 1

    # Report every margin
    rows = budgets(figures, reference, sram_enable, mdio_enable)
    centred_setup, centred_hold = centred_figures(figures, reference)
    print(f"io_budget: centred DDR input setup {centred_setup:.3f} ns, hold {centred_hold:.3f} ns")
    print(f"io_budget: margins on grade {arguments.speed}, enable paths over {len(arguments.sdf)} routed design(s)")
    for interface, check, margin in rows:
        verdict = "ok" if margin >= 0 else "FAIL"
        print(f"  {verdict:<4} {interface:<15} {check:<40} {margin:8.3f} ns")
        if margin < 0:
            failures.append(f"{interface}, {check}: {margin:.3f} ns")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{len(rows) - sum(1 for row in rows if row[2] < 0)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
