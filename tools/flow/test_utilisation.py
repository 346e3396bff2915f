#!/usr/bin/env python3
# Unit utilisation script tests

import copy
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "unit_utilisation.py")
RTL = os.path.join(HERE, "..", "..", "rtl")

sys.path.insert(0, HERE)
import unit_utilisation  # noqa: E402

# Canned hierarchy
# Plain names carry instance counts, as in a hierarchy without
# --keep-hierarchy. The descriptor FIFO carries its path, as read_slang names
# it, so the path rule has something to match.
LINK_FIFO = "async_fifo$kenema_acl_top.link[0].descriptor_fifo"
MODULES = {
    "kenema_acl_top": {"LUT4": 6, "TRELLIS_FF": 3, "$_TBUF_": 2, "EHXPLLL": 1,
                       "mac_receive": 8, "engine": 4, LINK_FIFO: 1, "sync_bit": 2,
                       "rule_tables": 1, "egress": 8, "spi_slave": 1},
    "mac_receive": {"LUT4": 5, "CCU2C": 1, "TRELLIS_FF": 7, "async_fifo": 1},
    "async_fifo": {"LUT4": 2, "TRELLIS_FF": 3, "DP16KD": 1, "sync_session": 2},
    LINK_FIFO: {"LUT4": 4, "TRELLIS_DPR16X4": 2, "TRELLIS_FF": 5, "sync_session": 2},
    "sync_session": {"LUT4": 1, "TRELLIS_FF": 2},
    "engine": {"LUT4": 100, "CCU2C": 10, "TRELLIS_DPR16X4": 3, "TRELLIS_FF": 50,
               "engine_header_ram": 1},
    "engine_header_ram": {"DP16KD": 1},
    "sync_bit": {"TRELLIS_FF": 2},
    "rule_tables": {"LUT4": 30, "TRELLIS_FF": 20, "DP16KD": 16, "policers": 1},
    "policers": {"LUT4": 40, "CCU2C": 5, "TRELLIS_DPR16X4": 1, "TRELLIS_FF": 10,
                 "MULT18X18D": 1},
    "egress": {"LUT4": 9, "TRELLIS_FF": 6},
    "spi_slave": {"LUT4": 11, "TRELLIS_FF": 12, "sync_bit": 3},
}
DESIGN = {"LUT4": 637, "CCU2C": 53, "TRELLIS_DPR16X4": 15, "TRELLIS_FF": 424,
          "DP16KD": 28, "MULT18X18D": 1, "$_TBUF_": 2, "EHXPLLL": 1}

# Expected units, worked by hand
# LUTs are LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4.
EXPECTED = {
    "mac": {"luts": 88, "ff": 112, "dpr16x4": 0, "dp16kd": 8, "multipliers": 0},
    "buffer": {"luts": 0, "ff": 0, "dpr16x4": 0, "dp16kd": 0, "multipliers": 0},
    "engine": {"luts": 570, "ff": 209, "dpr16x4": 14, "dp16kd": 4, "multipliers": 0},
    "store": {"luts": 0, "ff": 0, "dpr16x4": 0, "dp16kd": 0, "multipliers": 0},
    "tables": {"luts": 30, "ff": 20, "dpr16x4": 0, "dp16kd": 16, "multipliers": 0},
    "counters": {"luts": 56, "ff": 10, "dpr16x4": 1, "dp16kd": 0, "multipliers": 1},
    "egress": {"luts": 72, "ff": 48, "dpr16x4": 0, "dp16kd": 0, "multipliers": 0},
    "host": {"luts": 11, "ff": 18, "dpr16x4": 0, "dp16kd": 0, "multipliers": 0},
    "clocks": {"luts": 6, "ff": 7, "dpr16x4": 0, "dp16kd": 0, "multipliers": 0},
}

# Flattened netlist, 806 LUTs against 833 in the units
FLAT = {"LUT4": 610, "CCU2C": 53, "TRELLIS_DPR16X4": 15, "TRELLIS_FF": 420,
        "DP16KD": 28, "MULT18X18D": 1}


def stat_json(modules, design=DESIGN):
    """Return statistics in the layout of yosys 'stat -json -top'."""
    return {
        "creator": "canned",
        "invocation": "stat -json -top kenema_acl_top",
        "modules": {"\\" + name: {"num_cells": sum(cells.values()), "num_cells_by_type": cells}
                    for name, cells in modules.items()},
        "design": {"num_cells_by_type": design},
    }


def stat_text(cells):
    """Return a flattened report in the layout of yosys 'stat'."""
    lines = ["", "4. Printing statistics.", "", "=== kenema_acl_top ===", "",
             "        +----------Local Count, excluding submodules.", "        | ",
             "    12345 wires", f"    {sum(cells.values())} cells"]
    lines += [f"    {count:5d}   {name}" for name, count in sorted(cells.items())]
    return "\n".join(lines) + "\n"


class UnitUtilisation(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="utilisation_")
        self.modules = os.path.join(self.folder, "modules.json")
        self.flat = os.path.join(self.folder, "utilisation.txt")
        self.markdown = os.path.join(self.folder, "units.md")
        self.units = os.path.join(self.folder, "units.json")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def run_script(self, modules=None, flat=None, design=DESIGN, extra=()):
        with open(self.modules, "w") as handle:
            json.dump(stat_json(MODULES if modules is None else modules, design), handle)
        with open(self.flat, "w") as handle:
            handle.write(stat_text(FLAT if flat is None else flat))
        result = subprocess.run([sys.executable, SCRIPT, self.modules, self.flat,
                                 "--markdown", self.markdown, "--json", self.units, *extra],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_canned_hierarchy_sums_into_units(self):
        code, output = self.run_script()
        self.assertEqual(code, 0, output)
        with open(self.units) as handle:
            rows = {row["key"]: row for row in json.load(handle)["units"]}
        for key, figures in EXPECTED.items():
            for name, value in figures.items():
                self.assertEqual(rows[key][name], value, f"{key} {name}\n{output}")
        self.assertEqual(rows["engine"]["grade7_limit"], 627)
        self.assertAlmostEqual(rows["engine"]["ratio"], 570 / 18000)

    def test_markdown_has_every_unit(self):
        code, output = self.run_script()
        self.assertEqual(code, 0, output)
        with open(self.markdown) as handle:
            text = handle.read()
        for unit in unit_utilisation.UNITS:
            self.assertIn(f"| {unit.title} | {unit.count or ''} |", text)
        self.assertIn("| Microcode engine with context and header RAM | 4 | 570 | 18,000 | 0.03 | "
                      "14 | 209 | 4 of 12 | 0 of 0 | 627 |", text)
        self.assertIn("| LUTs | 833 | 806 | +3.3 % |", text)

    def test_unassigned_module_fails(self):
        modules = copy.deepcopy(MODULES)
        modules["kenema_acl_top"]["mystery_block"] = 1
        modules["mystery_block"] = {"LUT4": 3}
        design = dict(DESIGN, LUT4=DESIGN["LUT4"] + 3)
        code, output = self.run_script(modules, design=design)
        self.assertEqual(code, 1, output)
        self.assertIn("module mystery_block (kenema_acl_top.mystery_block) is not assigned", output)
        self.assertFalse(os.path.exists(self.units), output)

    def test_crossing_under_unassigned_module_fails(self):
        modules = copy.deepcopy(MODULES)
        modules["kenema_acl_top"]["mystery_block"] = 1
        modules["mystery_block"] = {"sync_bit": 1}
        code, output = self.run_script(modules)
        self.assertEqual(code, 1, output)
        self.assertIn("module sync_bit (kenema_acl_top.mystery_block.sync_bit) is not assigned",
                      output)

    def test_unreached_module_fails(self):
        modules = copy.deepcopy(MODULES)
        modules["orphan"] = {"LUT4": 1}
        code, output = self.run_script(modules)
        self.assertEqual(code, 1, output)
        self.assertIn("module orphan is not reached", output)

    def test_unknown_cell_type_fails(self):
        modules = copy.deepcopy(MODULES)
        modules["egress"]["$lut"] = 1
        code, output = self.run_script(modules)
        self.assertEqual(code, 1, output)
        self.assertIn("unknown type $lut", output)

    def test_walk_against_design_total_fails(self):
        code, output = self.run_script(design=dict(DESIGN, TRELLIS_FF=DESIGN["TRELLIS_FF"] + 1))
        self.assertEqual(code, 1, output)
        self.assertIn("TRELLIS_FF: walk gives 424, yosys design total is 425", output)

    def test_flattened_total_far_below_fails(self):
        code, output = self.run_script(flat=dict(FLAT, LUT4=500))
        self.assertEqual(code, 1, output)
        self.assertIn("LUTs: units sum to 833, flattened netlist has 696", output)

    def test_flattened_total_above_fails(self):
        code, output = self.run_script(flat=dict(FLAT, LUT4=720))
        self.assertEqual(code, 1, output)
        self.assertIn("LUTs: units sum to 833, flattened netlist has 916", output)

    def test_flattened_flip_flops_outside_band_fail(self):
        code, output = self.run_script(flat=dict(FLAT, TRELLIS_FF=380))
        self.assertEqual(code, 1, output)
        self.assertIn("TRELLIS_FF: units sum to 424", output)

    def test_block_ram_difference_fails(self):
        code, output = self.run_script(flat=dict(FLAT, DP16KD=27))
        self.assertEqual(code, 1, output)
        self.assertIn("DP16KD: units sum to 28, flattened netlist has 27", output)

    def test_flattened_report_without_luts_fails(self):
        code, output = self.run_script(flat={"TRELLIS_FF": 420})
        self.assertEqual(code, 1, output)
        self.assertIn("no LUT4", output)

    def test_missing_statistics_fail(self):
        with open(self.flat, "w") as handle:
            handle.write(stat_text(FLAT))
        result = subprocess.run([sys.executable, SCRIPT, os.path.join(self.folder, "none.json"),
                                 self.flat], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_truncated_statistics_fail(self):
        with open(self.modules, "w") as handle:
            handle.write(json.dumps(stat_json(MODULES))[:200])
        with open(self.flat, "w") as handle:
            handle.write(stat_text(FLAT))
        result = subprocess.run([sys.executable, SCRIPT, self.modules, self.flat],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_growth_within_baseline_passes(self):
        baseline = os.path.join(self.folder, "baseline.json")
        code, output = self.run_script()
        self.assertEqual(code, 0, output)
        shutil.copy(self.units, baseline)
        code, output = self.run_script(extra=["--baseline", baseline])
        self.assertEqual(code, 0, output)

    def test_growth_beyond_baseline_fails(self):
        baseline = os.path.join(self.folder, "baseline.json")
        code, output = self.run_script()
        self.assertEqual(code, 0, output)
        with open(self.units) as handle:
            data = json.load(handle)
        for row in data["units"]:
            if row["key"] == "engine":
                row["grade7_limit"] = 569
        with open(baseline, "w") as handle:
            json.dump(data, handle)
        code, output = self.run_script(extra=["--baseline", baseline])
        self.assertEqual(code, 1, output)
        self.assertIn("Microcode engine with context and header RAM: 570 LUTs against a limit of 569",
                      output)

    def test_block_rams_beyond_baseline_fail(self):
        baseline = os.path.join(self.folder, "baseline.json")
        code, output = self.run_script()
        self.assertEqual(code, 0, output)
        with open(self.units) as handle:
            data = json.load(handle)
        for row in data["units"]:
            if row["dp16kd"]:
                shrunk = row["dp16kd"] // 2
                row["dp16kd"] = shrunk
        with open(baseline, "w") as handle:
            json.dump(data, handle)
        code, output = self.run_script(extra=["--baseline", baseline])
        self.assertEqual(code, 1, output)
        self.assertIn("DP16KD against a limit of", output)


class ModuleMap(unittest.TestCase):
    def test_every_rtl_module_is_assigned(self):
        # The out-of-context engine wrapper is never part of kenema_acl_top
        known = set(unit_utilisation.MODULE_UNITS) | unit_utilisation.SHARED_MODULES
        missing = []
        for path in sorted(glob.glob(os.path.join(RTL, "**", "*.sv"), recursive=True)):
            with open(path) as handle:
                for name in re.findall(r"^\s*module\s+(?:automatic\s+)?(\w+)", handle.read(), re.M):
                    if name not in known and name != "engine_ooc":
                        missing.append(f"{name} ({os.path.relpath(path, RTL)})")
        self.assertEqual(missing, [], "modules without a unit: " + ", ".join(missing))

    def test_units_match_the_requirements_table(self):
        budgets = sum(unit.luts for unit in unit_utilisation.UNITS if unit.luts)
        block_rams = sum(unit.block_rams for unit in unit_utilisation.UNITS if unit.block_rams)
        self.assertEqual(budgets, 49800)
        self.assertEqual(block_rams, 132)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{max(result.testsRun - failed, 0)} passed, {failed} failed")
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
