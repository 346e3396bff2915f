#!/usr/bin/env python3
# Unit utilisation from hierarchical statistics

import argparse
import collections
import json
import os
import re
import sys
import textwrap

TOP = "kenema_acl_top"

Unit = collections.namedtuple("Unit", "key title count luts block_rams multipliers")

# Units of the requirements table, budgets summed over the count
UNITS = [
    Unit("mac", "RGMII MAC with FIFOs and counters", 8, 16000, 8, 0),
    Unit("buffer", "16 KB packet buffer and header dispatch", 8, 4800, 64, 0),
    Unit("engine", "Microcode engine with context and header RAM", 4, 18000, 12, 0),
    Unit("store", "Control store, 1K x 144", 2, 800, 16, 0),
    Unit("tables", "Rule tables, lookup, SRAM controller", 1, 2500, 16, 0),
    Unit("counters", "Rule counters, 4K x 64 with ECC, policers", 1, 3000, 16, 0),
    Unit("egress", "Verdict, bypass, egress scheduling", 4, 3200, 0, 0),
    Unit("host", "Host register bus, program loader", 1, 1500, 0, 0),
    Unit("clocks", "Clocks, resets and watchdog", None, None, None, None),
]
UNIT_KEYS = [unit.key for unit in UNITS]

# Module definitions and their units
MODULE_UNITS = {
    "rgmii_receive": "mac",
    "mac_receive": "mac",
    "mac_transmit": "mac",
    "mac_counters": "mac",
    "ddr_input": "mac",
    "ddr_output": "mac",
    "packet_buffer": "buffer",
    "header_dispatch": "buffer",
    "port_pair": "buffer",
    "engine": "engine",
    "engine_alu": "engine",
    "engine_hash": "engine",
    "engine_header_ram": "engine",
    "engine_queue": "engine",
    "engine_register_file": "engine",
    "engine_select": "engine",
    "lock_table": "engine",
    "control_store": "store",
    "rule_tables": "tables",
    "sram_controller": "tables",
    "sram_requester": "tables",
    "sram_sequencer": "tables",
    "sram_clock_out": "tables",
    "tristate_pad": "tables",
    "rule_counters": "counters",
    "policers": "counters",
    "egress": "egress",
    "spi_slave": "host",
    "host_registers": "host",
    "core_registers": "host",
    "engine_registers": "host",
    "mdio_master": "host",
    "kenema_acl_top": "clocks",
    "clock_reset": "clocks",
    "clock_monitor": "clocks",
    "domain_reset": "clocks",
    "drained_reset": "clocks",
    "power_on": "clocks",
    "pll_core": "clocks",
    "pll_engine": "clocks",
    "oscillator": "clocks",
    "global_buffer": "clocks",
    "watchdog": "clocks",
    "stall_monitor": "clocks",
    "direction_monitor": "clocks",
}

# Crossings belong to the unit that instantiates them
SHARED_MODULES = {"async_fifo", "sync_bit", "sync_pulse", "sync_session", "sync_handshake"}

# Instances placed by path ahead of the rules above
# The descriptor, verdict and count FIFOs of a link sit in the top level but
# are counted with the link's engine, like the other crossings between core_clk
# and engine_clk.
PATH_UNITS = [
    (re.compile(r"^kenema_acl_top\.link\[\d+\]\.(descriptor|verdict|count)_fifo$"), "engine"),
    (re.compile(r"^kenema_acl_top\.link\[\d+\]\.verdict_register$"), "egress"),
]

# Cell types
COUNTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
IGNORED = {"$_TBUF_", "TRELLIS_IO", "DCCA", "EHXPLLL", "OSCG", "IDDRX1F", "ODDRX1F", "DELAYG"}

# A 16 x 4 distributed RAM takes four LUTs of slices A and B, and its write
# port (TRELLIS_RAMW) blocks both LUTs of slice C. nextpnr counts all six as
# LUT4s before packing.
LUTS_PER_CARRY = 2
LUTS_PER_DISTRIBUTED_RAM = 6

# Hierarchy against flattened netlist, percent of the flattened figure
# Flattening lets yosys propagate constants across boundaries, drop logic
# behind unused outputs and share logic between modules, so the hierarchical
# sum runs a few percent high. Block RAMs and multipliers are compared exactly,
# because a difference there means a module was lost or counted twice.
LOWER_TOLERANCE = 2.0
UPPER_TOLERANCE = 8.0


def lut_sites(cells):
    return (cells["LUT4"] + LUTS_PER_CARRY * cells["CCU2C"]
            + LUTS_PER_DISTRIBUTED_RAM * cells["TRELLIS_DPR16X4"])


def grade7_limit(luts):
    return luts + luts // 10


def load_modules(path):
    """Return module name -> {cell type: count} and the design totals."""
    with open(path) as handle:
        data = json.load(handle)
    if "modules" not in data:
        raise ValueError(f"{path} has no 'modules' section")
    modules = {}
    for name, figures in data["modules"].items():
        if "num_cells_by_type" not in figures:
            raise ValueError(f"module {name} in {path} has no cell counts")
        modules[name.lstrip("\\")] = dict(figures["num_cells_by_type"])
    design = data.get("design", {}).get("num_cells_by_type")
    return modules, design


def load_flat(path):
    """Return the cell counts of the flattened top from a yosys stat report."""
    cells = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("=== "):
                inside = line.strip() == f"=== {TOP} ==="
                continue
            match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if inside and match:
                cells[match.group(2)] += int(match.group(1))
    if not cells["LUT4"] or not cells["TRELLIS_FF"]:
        raise ValueError(f"{path} has no LUT4 or TRELLIS_FF count for {TOP}")
    return cells


def unit_of(definition, path, parent_unit):
    for pattern, unit in PATH_UNITS:
        if pattern.match(path):
            return unit
    if definition in MODULE_UNITS:
        return MODULE_UNITS[definition]
    if definition in SHARED_MODULES and parent_unit is not None:
        return parent_unit
    return None


def walk(modules):
    """Sum every module's own cells times its instances into units."""
    totals = {key: collections.Counter() for key in UNIT_KEYS}
    definitions = collections.OrderedDict()
    problems = []
    reached = set()

    def visit(name, path, parent_unit, instances):
        reached.add(name)
        definition, _, instance_path = name.partition("$")
        path = instance_path or path
        unit = unit_of(definition, path, parent_unit)
        if unit is None:
            problems.append(f"module {definition} ({path}) is not assigned to a unit")

        # Count own cells, descend into submodules
        row = definitions.setdefault((definition, unit), {"instances": 0,
                                                          "cells": collections.Counter()})
        row["instances"] += instances
        for cell_type, count in sorted(modules[name].items()):
            if cell_type in modules:
                child_definition = cell_type.partition("$")[0]
                visit(cell_type, f"{path}.{child_definition}", unit, instances * count)
            elif cell_type in COUNTED:
                row["cells"][cell_type] += instances * count
                if unit is not None:
                    totals[unit][cell_type] += instances * count
            elif cell_type not in IGNORED:
                problems.append(f"module {definition} ({path}) has cells of unknown type {cell_type}")

    if TOP not in modules:
        return totals, definitions, [f"{TOP} is not among the modules"]
    visit(TOP, TOP, None, 1)

    for name in sorted(set(modules) - reached):
        problems.append(f"module {name} is not reached from {TOP}")
    return totals, definitions, sorted(set(problems))


def percent(value, reference):
    return 100.0 * (value - reference) / reference if reference else 0.0


def compare_flat(summed, flat):
    """Return rows of the comparison with the flattened netlist and the failures."""
    rows = []
    failures = []
    summed_luts = lut_sites(summed)
    flat_luts = lut_sites(flat)
    for name, value, reference in [
            ("LUT4", summed["LUT4"], flat["LUT4"]),
            ("CCU2C", summed["CCU2C"], flat["CCU2C"]),
            ("TRELLIS_DPR16X4", summed["TRELLIS_DPR16X4"], flat["TRELLIS_DPR16X4"]),
            ("LUTs", summed_luts, flat_luts),
            ("TRELLIS_FF", summed["TRELLIS_FF"], flat["TRELLIS_FF"]),
            ("DP16KD", summed["DP16KD"], flat["DP16KD"]),
            ("MULT18X18D", summed["MULT18X18D"], flat["MULT18X18D"])]:
        rows.append((name, value, reference, percent(value, reference)))

    # Check LUTs and flip-flops within the band, block RAMs and multipliers exactly
    for name, value, reference in [("LUTs", summed_luts, flat_luts),
                                   ("TRELLIS_FF", summed["TRELLIS_FF"], flat["TRELLIS_FF"])]:
        difference = percent(value, reference)
        if difference < -LOWER_TOLERANCE or difference > UPPER_TOLERANCE:
            failures.append(f"{name}: units sum to {value}, flattened netlist has {reference} "
                            f"({difference:+.1f} %, allowed -{LOWER_TOLERANCE:g} to "
                            f"+{UPPER_TOLERANCE:g} %)")
    for name in ["DP16KD", "MULT18X18D"]:
        if summed[name] != flat[name]:
            failures.append(f"{name}: units sum to {summed[name]}, flattened netlist has {flat[name]}")
    return rows, failures


def unit_rows(totals):
    rows = []
    for unit in UNITS:
        cells = totals[unit.key]
        luts = lut_sites(cells)
        rows.append({
            "key": unit.key,
            "title": unit.title,
            "count": unit.count,
            "luts": luts,
            "lut_budget": unit.luts,
            "ratio": luts / unit.luts if unit.luts else None,
            "lut4": cells["LUT4"],
            "ccu2c": cells["CCU2C"],
            "dpr16x4": cells["TRELLIS_DPR16X4"],
            "ff": cells["TRELLIS_FF"],
            "dp16kd": cells["DP16KD"],
            "dp16kd_budget": unit.block_rams,
            "multipliers": cells["MULT18X18D"],
            "multiplier_budget": unit.multipliers,
            "grade7_limit": grade7_limit(luts),
        })
    return rows


def load_baseline(path):
    """Return unit key -> (LUT limit, block RAM limit) for grade 7 from an earlier run."""
    with open(path) as handle:
        return {row["key"]: (int(row["grade7_limit"]), grade7_limit(int(row["dp16kd"])))
                for row in json.load(handle)["units"]}


def apply_baseline(rows, baseline, path):
    """Give each unit the limits of the baseline and fail a unit above either."""
    failures = []
    for row in rows:
        if row["key"] not in baseline:
            failures.append(f"{row['title']}: not in the baseline {path}")
            continue
        row["lut_limit"], row["dp16kd_limit"] = baseline[row["key"]]
        if row["luts"] > row["lut_limit"]:
            failures.append(f"{row['title']}: {row['luts']} LUTs against a limit of {row['lut_limit']}")
        if row["dp16kd"] > row["dp16kd_limit"]:
            failures.append(f"{row['title']}: {row['dp16kd']} DP16KD against a limit of "
                            f"{row['dp16kd_limit']}")
    return failures


def number(value):
    return "" if value is None else f"{value:,}"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=80).splitlines() + [""]


def write_markdown(path, rows, comparison, definitions, sources, baseline_path=None):
    lines = ["# Unit utilisation", ""]
    lines += paragraph(f"""
        These figures come from a synthesis of {TOP} that keeps the module hierarchy
        (`synth_ecp5 -nowidelut -noflatten`). Each module's own cells are multiplied by
        its instance count and added to the unit it belongs to. LUTs count each LUT4
        once, each CCU2C as {LUTS_PER_CARRY} and each TRELLIS_DPR16X4 as
        {LUTS_PER_DISTRIBUTED_RAM}, because a 16 x 4 distributed RAM fills the four
        LUTs of one slice pair and its write port blocks the two LUTs of the third
        slice of the PFU. Counts and budgets are those of the requirements table,
        summed over the count.""")
    lines += paragraph("""
        The grade-7 limit is the measured LUT figure plus one tenth, the growth that
        the requirements allow a unit. You can pass this run's units.json as
        UTILISATION_BASELINE to a later `make utilisation`, which then fails any unit
        above its limit.""")
    lines += [f"Statistics are read from `{sources[0]}` and the flattened netlist from "
              f"`{sources[1]}`.", ""]
    if baseline_path:
        lines += paragraph(f"""
            The limits below are those of the baseline `{baseline_path}` plus one tenth,
            for LUTs and for block RAMs.""")
        lines += ["| Unit | LUTs | LUT limit | DP16KD | DP16KD limit | Within |",
                  "|---|---:|---:|---:|---:|---|"]
        for row in rows:
            within = "yes" if row["luts"] <= row.get("lut_limit", -1) and \
                row["dp16kd"] <= row.get("dp16kd_limit", -1) else "no"
            lines.append(f"| {row['title']} | {number(row['luts'])} | {number(row.get('lut_limit'))} | "
                         f"{row['dp16kd']} | {number(row.get('dp16kd_limit'))} | {within} |")
        lines.append("")
    lines += [
        "| Unit | Count | LUTs | Budget | Ratio | DPR16X4 | FF | DP16KD | Multipliers | Grade-7 limit |",
        "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|",
    ]
    for row in rows:
        ratio = "" if row["ratio"] is None else f"{row['ratio']:.2f}"
        block_rams = f"{row['dp16kd']}" if row["dp16kd_budget"] is None else \
            f"{row['dp16kd']} of {row['dp16kd_budget']}"
        multipliers = f"{row['multipliers']}" if row["multiplier_budget"] is None else \
            f"{row['multipliers']} of {row['multiplier_budget']}"
        lines.append(f"| {row['title']} | {number(row['count'])} | {number(row['luts'])} | "
                     f"{number(row['lut_budget'])} | {ratio} | {number(row['dpr16x4'])} | "
                     f"{number(row['ff'])} | {block_rams} | {multipliers} | "
                     f"{number(row['grade7_limit'])} |")
    total = {name: sum(row[name] for row in rows) for name in
             ["luts", "dpr16x4", "ff", "dp16kd", "multipliers"]}
    lines.append(f"| Total | | {number(total['luts'])} | | | {number(total['dpr16x4'])} | "
                 f"{number(total['ff'])} | {total['dp16kd']} | {total['multipliers']} | |")
    lines.append("")

    lines += ["## Against the flattened netlist", ""]
    above = {name: value >= reference for name, value, reference, _ in comparison}["LUTs"]
    lines += paragraph(f"""
        The units add up to {'more' if above else 'fewer'} LUTs than the flattened
        netlist of `make synth`. Across a
        module boundary yosys can neither propagate constants, nor remove logic behind
        an output that the parent leaves open, nor share logic between modules. The sum
        of LUTs and of flip-flops must lie between {LOWER_TOLERANCE:g} % below and
        {UPPER_TOLERANCE:g} % above the flattened figure, and block RAMs and multipliers
        must match exactly.""")
    lines += ["| Resource | Units | Flattened | Difference |", "|---|---:|---:|---:|"]
    for name, value, reference, difference in comparison:
        lines.append(f"| {name} | {value:,} | {reference:,} | {difference:+.1f} % |")
    lines.append("")

    lines += ["## Modules", "",
              "| Module | Unit | Instances | LUTs | DPR16X4 | FF | DP16KD |",
              "|---|---|---:|---:|---:|---:|---:|"]
    titles = {unit.key: unit.title for unit in UNITS}
    order = {key: index for index, key in enumerate(UNIT_KEYS)}
    for (definition, unit), row in sorted(definitions.items(),
                                          key=lambda item: (order.get(item[0][1], 99), item[0][0])):
        cells = row["cells"]
        lines.append(f"| {definition} | {titles.get(unit, 'unassigned')} | {row['instances']} | "
                     f"{lut_sites(cells):,} | {cells['TRELLIS_DPR16X4']:,} | "
                     f"{cells['TRELLIS_FF']:,} | {cells['DP16KD']} |")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Sum the hierarchical statistics of kenema_acl_top into the units of "
        "the requirements table and compare the sum with the flattened netlist.")
    parser.add_argument("modules", help="yosys 'stat -json -top' of the hierarchical netlist")
    parser.add_argument("flat", help="yosys 'stat' report of the flattened netlist")
    parser.add_argument("--markdown", help="unit table to write")
    parser.add_argument("--json", help="unit figures to write, usable as a baseline")
    parser.add_argument("--baseline", help="unit figures of an earlier run; fail above its grade-7 limits")
    options = parser.parse_args()

    # Read both statistics and the baseline
    try:
        modules, design = load_modules(options.modules)
        flat = load_flat(options.flat)
        baseline = load_baseline(options.baseline) if options.baseline else None
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"unit utilisation: cannot read input: {error!r}")
        return 1
    print(f"unit utilisation: {len(modules)} modules in {options.modules}")

    # Walk the hierarchy into units
    totals, definitions, problems = walk(modules)
    for problem in problems:
        print(f"unit utilisation: {problem}")
    summed = collections.Counter()
    for cells in totals.values():
        summed.update(cells)

    # Check the walk against the design totals of yosys
    # An unassigned module drops out of the sum, so this only means something
    # once the hierarchy is clean.
    if design is not None and not problems:
        for cell_type in COUNTED:
            if summed[cell_type] != design.get(cell_type, 0):
                problems.append(f"{cell_type}: walk gives {summed[cell_type]}, "
                                f"yosys design total is {design.get(cell_type, 0)}")
                print(f"unit utilisation: {problems[-1]}")

    # Compare with the flattened netlist
    comparison, failures = compare_flat(summed, flat)
    rows = unit_rows(totals)
    if baseline is not None:
        failures += apply_baseline(rows, baseline, options.baseline)

    # Report
    print(f"unit utilisation: {'unit':<46} {'LUTs':>7} {'budget':>7} {'ratio':>6} "
          f"{'DPR':>5} {'FF':>7} {'DP16KD':>7} {'limit':>7}")
    for row in rows:
        ratio = "" if row["ratio"] is None else f"{row['ratio']:.2f}"
        print(f"unit utilisation: {row['title']:<46} {row['luts']:>7} "
              f"{number(row['lut_budget']):>7} {ratio:>6} {row['dpr16x4']:>5} {row['ff']:>7} "
              f"{row['dp16kd']:>7} {row['grade7_limit']:>7}")
    if baseline is not None:
        for row in rows:
            print(f"unit utilisation: {row['title']:<46} LUTs {row['luts']:>7} of {number(row.get('lut_limit')):>7}, "
                  f"DP16KD {row['dp16kd']:>3} of {number(row.get('dp16kd_limit')):>3} (grade-7 limits)")
    for name, value, reference, difference in comparison:
        print(f"unit utilisation: {name:<16} units {value:>7} flattened {reference:>7} "
              f"{difference:+6.1f} %")

    if options.markdown:
        os.makedirs(os.path.dirname(os.path.abspath(options.markdown)), exist_ok=True)
        write_markdown(options.markdown, rows, comparison, definitions,
                       (options.modules, options.flat), options.baseline)
        print(f"unit utilisation: wrote {options.markdown}")
    # Keep a run with a broken hierarchy from becoming a baseline
    if options.json and problems:
        print(f"unit utilisation: {options.json} not written, the hierarchy has problems")
    elif options.json:
        with open(options.json, "w") as handle:
            json.dump({"units": rows}, handle, indent=1)
        print(f"unit utilisation: wrote {options.json}")

    for failure in failures:
        print(f"unit utilisation: {failure}")
    if problems or failures:
        print(f"unit utilisation: FAIL, {len(problems)} hierarchy problems, "
              f"{len(failures)} failed checks")
        return 1
    print("unit utilisation: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
