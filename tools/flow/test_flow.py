#!/usr/bin/env python3
# Flow script tests

import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
LATCHES = os.path.join(HERE, "check_latches.py")
TIMING = os.path.join(HERE, "timing_summary.py")
STAMP = os.path.join(HERE, "stamp.py")
HOLD = os.path.join(HERE, "hold_check.py")
HOLD_CASE = os.path.join(HERE, "..", "..", "tests", "cases", "flow", "hold_skew.sv")
CDC = os.path.join(HERE, "cdc_check.py")
PATHS = os.path.join(HERE, "path_report.py")
FLOORPLAN = os.path.join(HERE, "floorplan.py")
IODB = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                    "ECP5", "LFE5U-85F", "iodb.json")
CDC_CASE = os.path.join(HERE, "..", "..", "tests", "cases", "flow", "cdc_cases.sv")
CDC_LPF = os.path.join(HERE, "..", "..", "tests", "cases", "flow", "cdc_cases.lpf")
CDC_LIBRARY = [os.path.join(HERE, "..", "..", "rtl", "cdc", name)
               for name in ("sync_bit.sv", "sync_session.sv", "async_fifo.sv")]

CLEAN = """// Clean register
module clean (input logic clk, input logic reset, input logic [3:0] d, output logic [3:0] q);
  always_ff @(posedge clk) if (reset) q <= '0; else q <= d;
endmodule
"""

INCOMPLETE_COMB = """// Incomplete always_comb
module incomplete (input logic enable, input logic [3:0] d, output logic [3:0] q);
  always_comb begin
    if (enable) q = d;
  end
endmodule
"""

LATCH = """// Explicit latch
module transparent (input logic enable, input logic [3:0] d, output logic [3:0] q);
  always_latch begin
    if (enable) q = d;
  end
endmodule
"""

GOOD_LOG = """Info: constraining clock net 'rgmii_rxc[0]' to 125.00 MHz
Info: Generating derived timing constraints...
Info:     Derived frequency constraint of 125.0 MHz for net core_clk
"""


ROUTED_LOG = """Info: Routing complete.
Info: Router1 time 0.18s

Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source first.Q
Info:      setup  0.00  0.90 Source second.M
{extra}
Info: Max frequency for clock 'clk': 691.08 MHz (PASS at 125.00 MHz)

Info: Program finished normally.
"""

HOLD_VIOLATION = """Info: 1 Hold/min time violations (showing 10 worst paths):

Warning: Hold/min time violation for clock 'posedge clk':
Info:       type curr  total name
Info:   clk-skew -0.63 -0.63 Net clk (56,2) -> (56,2)
Info:                          Sink second.CLK
Info:   clk-to-q  0.33 -0.30 Source first.Q
Info:    routing  0.32  0.01 Net stage (56,2) -> (56,2)
Info:                          Sink second.M
Info:       hold -0.23 -0.22 Source second.M
Info: 0.10 ns logic, -0.32 ns routing
"""

DERIVED_CLOCK = """Info: Critical path report for cross-domain path 'posedge clk' -> 'posedge slow':
Info:       type curr  total name
Info: clk-to-clk  1.44  1.44 Net  (87,26) -> (88,26)
Info:                          Sink second.CLK
"""


GATED_CLOCK = """// Clock through logic
module gated (input logic clk, input logic enable, input logic d, output logic q);
  logic gated_clk;
  assign gated_clk = clk & enable;
  always_ff @(posedge gated_clk) q <= d;
endmodule
"""

MERGED_FLAGS = """// Two flags merged before their synchronizer
module merged (input logic fast_clk, input logic slow_clk, input logic [1:0] d, output logic q);
  logic [1:0] flags;
  always_ff @(posedge fast_clk) flags <= d;
  sync_bit flag_sync (.clk(slow_clk), .d(flags[0] | flags[1]), .q(q));
endmodule
"""

CLEAN_FLAG = """// One flag through its synchronizer
module clean_flag (input logic fast_clk, input logic slow_clk, input logic d, output logic q);
  logic flag;
  always_ff @(posedge fast_clk) flag <= d;
  sync_bit flag_sync (.clk(slow_clk), .d(flag), .q(q));
endmodule
"""


def run(arguments, folder=None):
    result = subprocess.run([sys.executable] + arguments, cwd=folder, capture_output=True,
                            text=True)
    return result.returncode, result.stdout + result.stderr


def synthesize(folder, source, top, script):
    """Run yosys on one module and return the log path."""
    path = os.path.join(folder, top + ".sv")
    with open(path, "w") as handle:
        handle.write(source)
    log = os.path.join(folder, top + ".log")
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-l", log, "-p", f"read_slang {path} --top {top}; {script}"],
                   cwd=folder, capture_output=True, env=env)
    return log


class LatchCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="latch_")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def test_clean_module_passes(self):
        log = synthesize(self.folder, CLEAN, "clean",
                         "synth_ecp5 -top clean -nowidelut -json clean.json; stat")
        code, output = run([LATCHES, log])
        self.assertEqual(code, 0, output)

    def test_incomplete_always_comb_fails(self):
        log = synthesize(self.folder, INCOMPLETE_COMB, "incomplete",
                         "synth_ecp5 -top incomplete -nowidelut -json incomplete.json; stat")
        code, output = run([LATCHES, log])
        self.assertEqual(code, 1, output)
        self.assertIn("logic loop", output)

    def test_latch_cell_fails(self):
        log = synthesize(self.folder, LATCH, "transparent", "synth -top transparent; stat")
        code, output = run([LATCHES, log])
        self.assertEqual(code, 1, output)
        self.assertIn("DLATCH", output)

    def test_missing_log_fails(self):
        code, output = run([LATCHES, os.path.join(self.folder, "none.log")])
        self.assertEqual(code, 1, output)

    def test_unfinished_log_fails(self):
        log = synthesize(self.folder, CLEAN, "clean",
                         "synth_ecp5 -top clean -nowidelut -json clean.json; stat")
        with open(log) as handle:
            text = handle.read()
        with open(log, "w") as handle:
            handle.write(text[: len(text) // 2])
        code, output = run([LATCHES, log])
        self.assertEqual(code, 1, output)


class TimingSummary(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="timing_")
        self.report = os.path.join(self.folder, "report.json")
        self.log = os.path.join(self.folder, "nextpnr.log")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def write(self, fmax, log=GOOD_LOG):
        with open(self.report, "w") as handle:
            json.dump({"fmax": fmax, "critical_paths": []}, handle)
        with open(self.log, "w") as handle:
            handle.write(log)

    def test_met_targets_pass(self):
        self.write({"$glbnet$core_clk": {"achieved": 200.0, "constraint": 125.0},
                    "$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN": {"achieved": 300.0, "constraint": 125.0}})
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 0, output)

    def test_missed_target_fails(self):
        self.write({"$glbnet$core_clk": {"achieved": 120.0, "constraint": 125.0}})
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 1, output)

    def test_unconstrained_clock_fails(self):
        self.write({"$glbnet$core_clk": {"achieved": 200.0, "constraint": 125.0},
                    "$glbnet$stray_clk": {"achieved": 400.0, "constraint": 12.0}})
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 1, output)
        self.assertIn("unconstrained", output)

    def test_missing_report_fails(self):
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 1, output)

    def test_report_without_fmax_fails(self):
        self.write({})
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 1, output)

    def test_log_without_constraint_step_fails(self):
        self.write({"$glbnet$core_clk": {"achieved": 200.0, "constraint": 125.0}}, log="Info: x\n")
        code, output = run([TIMING, self.report, self.log])
        self.assertEqual(code, 1, output)


class HoldCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="hold_")
        self.log = os.path.join(self.folder, "nextpnr.log")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def check(self, text):
        with open(self.log, "w") as handle:
            handle.write(text)
        return run([HOLD, self.log])

    def route(self, *options):
        """Synthesize the shift register case, place and route it, and return the log."""
        json = os.path.join(self.folder, "hold_skew.json")
        env = dict(os.environ, TMPDIR="/tmp")
        subprocess.run(["yosys", "-q", "-p", f"read_slang {os.path.abspath(HOLD_CASE)} --top hold_skew; "
                        f"synth_ecp5 -nowidelut -top hold_skew -json {json}"],
                       cwd=self.folder, capture_output=True, env=env)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                        "--freq", "125", "--seed", "1", "--lpf-allow-unconstrained",
                        "--timing-allow-fail", "--json", json, "-l", self.log, *options],
                       cwd=self.folder, capture_output=True)
        return self.log

    def test_clean_log_passes(self):
        code, output = self.check(ROUTED_LOG.format(extra=""))
        self.assertEqual(code, 0, output)

    def test_hold_violation_fails(self):
        code, output = self.check(ROUTED_LOG.format(extra=HOLD_VIOLATION))
        self.assertEqual(code, 1, output)
        self.assertIn("-0.22 ns", output)

    def test_clock_derived_through_logic_fails(self):
        code, output = self.check(ROUTED_LOG.format(extra=DERIVED_CLOCK))
        self.assertEqual(code, 1, output)
        self.assertIn("derived through logic", output)

    def test_log_without_routing_fails(self):
        code, output = self.check("Info: Placed 10 cells\nInfo: Program finished normally.\n")
        self.assertEqual(code, 1, output)

    def test_log_without_routed_timing_fails(self):
        text = ROUTED_LOG.format(extra="").split("Info: Critical path")[0] + "Info: Program finished normally.\n"
        code, output = self.check(text)
        self.assertEqual(code, 1, output)

    def test_unfinished_log_fails(self):
        code, output = self.check(ROUTED_LOG.format(extra="").replace("Info: Program finished normally.", ""))
        self.assertEqual(code, 1, output)

    def test_missing_log_fails(self):
        code, output = run([HOLD, os.path.join(self.folder, "none.log")])
        self.assertEqual(code, 1, output)

    def test_skewed_clock_in_general_routing_fails(self):
        log = self.route("--no-promote-globals")
        code, output = run([HOLD, log])
        self.assertEqual(code, 1, output)
        self.assertIn("hold violations", output)

    def test_same_netlist_on_global_clock_passes(self):
        log = self.route()
        code, output = run([HOLD, log])
        self.assertEqual(code, 0, output)


PAD_CELLS = os.path.join(HERE, "..", "..", "rtl", "ecp5", "library", "trellis_cells.v")
PAD_CASE = """
module pad_case (
  input  logic clk,
  inout  wire  pad,
  output logic q
);
  logic from_pad;

  TRELLIS_IO #(.DIR("BIDIR")) buffer (.B(pad), .I(q), .T(1'b1), .O(from_pad));

  always_ff @(posedge clk) q <= from_pad;
endmodule
"""


class CdcCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="cdc_")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def netlist(self, source, top, files=()):
        """Synthesize a small design with the crossing library and return its JSON."""
        path = os.path.join(self.folder, top + ".sv")
        with open(path, "w") as handle:
            handle.write(source)
        json_path = os.path.join(self.folder, top + ".json")
        env = dict(os.environ, TMPDIR="/tmp")
        sources = " ".join(os.path.abspath(f) for f in list(files) + [path])
        subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top {top}; "
                        f"synth_ecp5 -nowidelut -top {top} -json {json_path}"],
                       cwd=self.folder, capture_output=True, env=env)
        return json_path

    def route(self, planted):
        """Synthesize, place and route the FIFO case and return the netlist, SDF and log."""
        name = "planted" if planted else "clean"
        json_path = os.path.join(self.folder, name + ".json")
        sdf = os.path.join(self.folder, name + ".sdf")
        log = os.path.join(self.folder, name + ".log")
        self.report = os.path.join(self.folder, name + "_report.json")
        sources = " ".join(os.path.abspath(f) for f in CDC_LIBRARY + [CDC_CASE])
        env = dict(os.environ, TMPDIR="/tmp")
        subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top cdc_cases -G PLANTED={int(planted)}; "
                        f"synth_ecp5 -nowidelut -top cdc_cases -json {json_path}"],
                       cwd=self.folder, capture_output=True, env=env)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                        "--lpf", os.path.abspath(CDC_LPF), "--lpf-allow-unconstrained",
                        "--json", json_path, "--sdf", sdf, "--report", self.report, "-l", log],
                       cwd=self.folder, capture_output=True)
        return json_path, sdf, log

    def test_clean_fifo_passes_after_routing(self):
        json_path, sdf, log = self.route(planted=False)
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log])
        self.assertEqual(code, 0, output)
        self.assertIn("Gray pointer", output)
        self.assertIn("FIFO distributed RAM", output)

    def test_planted_bus_fails_after_routing(self):
        json_path, sdf, log = self.route(planted=True)
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log])
        self.assertEqual(code, 1, output)
        self.assertIn("not a known crossing: count_seen, 8 bits from write_clk to read_clk", output)

    def test_nextpnr_paths_between_clocks_agree(self):
        json_path, sdf, log = self.route(planted=True)
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log, "--timing-report", self.report])
        self.assertIn("paths between clocks in the nextpnr report agree", output)
        self.assertNotIn("which is not in the list", output)

    def test_nextpnr_path_missing_from_list_fails(self):
        json_path, sdf, log = self.route(planted=True)
        with open(self.report) as handle:
            report = json.load(handle)
        crossing = [p for p in report["critical_paths"] if p["from"] != p["to"] and "<async>" not in (p["from"], p["to"])]
        self.assertTrue(crossing)
        crossing[0]["path"][-1]["to"]["cell"] = "fifo.write_pointer_TRELLIS_FF_Q"
        with open(self.report, "w") as handle:
            json.dump(report, handle)
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log, "--timing-report", self.report])
        self.assertEqual(code, 1, output)
        self.assertIn("which is not in the list", output)

    def test_pointer_beyond_its_period_fails(self):
        json_path, sdf, log = self.route(planted=False)
        with open(log) as handle:
            text = handle.read()
        # A 0.5 ns read clock makes every pointer path longer than its bound
        with open(log, "w") as handle:
            handle.write(text.replace("'read_clk' to 80.00 MHz", "'read_clk' to 2000.00 MHz"))
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log])
        self.assertEqual(code, 1, output)
        self.assertIn("write_gray_stages[0]", output)
        self.assertIn("exceeds 0.50 ns", output)

    def test_missing_period_fails(self):
        json_path, sdf, log = self.route(planted=False)
        with open(log, "w") as handle:
            handle.write("Info: Program finished normally.\n")
        code, output = run([CDC, json_path, "--sdf", sdf, "--log", log])
        self.assertEqual(code, 1, output)
        self.assertIn("no period", output)

    def test_missing_sdf_fails(self):
        json_path = self.netlist(CLEAN_FLAG, "clean_flag", CDC_LIBRARY[:1])
        log = os.path.join(self.folder, "none.log")
        code, output = run([CDC, json_path, "--sdf", os.path.join(self.folder, "none.sdf"), "--log", log])
        self.assertEqual(code, 1, output)
        self.assertIn("cannot run", output)

    def test_synchronized_flag_passes(self):
        json_path = self.netlist(CLEAN_FLAG, "clean_flag", CDC_LIBRARY[:1])
        code, output = run([CDC, json_path])
        self.assertEqual(code, 0, output)
        self.assertIn("Two-flop synchronizer", output)

    def test_flags_merged_before_synchronizer_fail(self):
        json_path = self.netlist(MERGED_FLAGS, "merged", CDC_LIBRARY[:1])
        code, output = run([CDC, json_path])
        self.assertEqual(code, 1, output)
        self.assertIn("flag_sync.stage1", output)
        self.assertIn("through logic", output)

    def test_clock_through_logic_fails(self):
        json_path = self.netlist(GATED_CLOCK, "gated")
        code, output = run([CDC, json_path])
        self.assertEqual(code, 1, output)
        self.assertIn("derived through", output)

    def test_unknown_cell_fails(self):
        json_path = os.path.join(self.folder, "odd.json")
        with open(json_path, "w") as handle:
            json.dump({"modules": {"odd": {"attributes": {"top": "1"}, "ports": {}, "netnames": {},
                                           "cells": {"m": {"type": "MULT18X18D", "connections": {}}}}}},
                      handle)
        code, output = run([CDC, json_path])
        self.assertEqual(code, 1, output)
        self.assertIn("MULT18X18D", output)

    def test_pad_cell_is_a_pin(self):
        json_path = self.netlist(PAD_CASE, "pad_case", files=[PAD_CELLS])
        code, output = run([CDC, json_path])
        self.assertEqual(code, 0, output)
        self.assertNotIn("does not know", output)

    def test_missing_netlist_fails(self):
        code, output = run([CDC, os.path.join(self.folder, "none.json")])
        self.assertEqual(code, 1, output)

    def test_document_without_markers_fails(self):
        json_path = self.netlist(CLEAN_FLAG, "clean_flag", CDC_LIBRARY[:1])
        document = os.path.join(self.folder, "cdc.rst")
        with open(document, "w") as handle:
            handle.write("Crossings\n=========\n")
        code, output = run([CDC, json_path, "--update-doc", document])
        self.assertEqual(code, 1, output)
        self.assertIn("markers", output)


class PathReport(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        """Route the clean FIFO case once for every test of the class."""
        cls.routed = tempfile.mkdtemp(prefix="paths_routed_")
        cls.json = os.path.join(cls.routed, "design.json")
        sources = " ".join(os.path.abspath(f) for f in CDC_LIBRARY + [CDC_CASE])
        env = dict(os.environ, TMPDIR="/tmp")
        print("path report: synthesizing and routing the FIFO case", flush=True)
        subprocess.run(["yosys", "-q", "-p", f"read_slang {sources} --top cdc_cases; "
                        f"synth_ecp5 -nowidelut -top cdc_cases -json {cls.json}"],
                       cwd=cls.routed, capture_output=True, env=env)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                        "--lpf", os.path.abspath(CDC_LPF), "--lpf-allow-unconstrained", "--json", cls.json,
                        "--sdf", os.path.join(cls.routed, "design.sdf"),
                        "--report", os.path.join(cls.routed, "report.json"),
                        "-l", os.path.join(cls.routed, "design.log")],
                       cwd=cls.routed, capture_output=True)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.routed, ignore_errors=True)

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="paths_")
        for name in ("design.sdf", "report.json", "design.log"):
            shutil.copy(os.path.join(self.routed, name), self.folder)
        self.sdf = os.path.join(self.folder, "design.sdf")
        self.report = os.path.join(self.folder, "report.json")
        self.log = os.path.join(self.folder, "design.log")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def paths(self, *options):
        return run([PATHS, self.json, self.sdf, self.log, self.report] + list(options))

    def test_routed_design_agrees(self):
        code, output = self.paths("--top", "5")
        self.assertEqual(code, 0, output)
        self.assertIn("agrees with", output)
        self.assertRegex(output, r"write_clk\s+8\.000")
        self.assertRegex(output, r"read_clk\s+12\.500")

    def test_worst_paths_are_listed_by_unit(self):
        listing = os.path.join(self.folder, "paths.txt")
        code, output = self.paths("--top", "5", "--margin", "5000", "--output", listing)
        self.assertEqual(code, 0, output)
        with open(listing) as handle:
            text = handle.read()
        self.assertIn("unit (worst copy)", text)
        self.assertIn("fifo", text)
        self.assertIn("Path into", text)

    def test_report_that_disagrees_fails(self):
        with open(self.report) as handle:
            report = json.load(handle)
        within = [p for p in report["critical_paths"] if p["from"] == p["to"] and p["path"]]
        self.assertTrue(within)
        within[0]["path"][-1]["delay"] += 0.2
        with open(self.report, "w") as handle:
            json.dump(report, handle)
        code, output = self.paths()
        self.assertEqual(code, 1, output)
        self.assertIn("worst path", output)

    def test_report_without_path_of_a_clock_fails(self):
        with open(self.report) as handle:
            report = json.load(handle)
        report["critical_paths"] = [p for p in report["critical_paths"]
                                    if not (p["from"] == p["to"] and "read_clk" in p["from"])]
        with open(self.report, "w") as handle:
            json.dump(report, handle)
        code, output = self.paths()
        self.assertEqual(code, 1, output)
        self.assertIn("no path in", output)

    def test_unparsed_sdf_line_fails(self):
        with open(self.sdf) as handle:
            text = handle.read()
        with open(self.sdf, "w") as handle:
            handle.write(text.replace("(IOPATH ", "(IOPATH (posedge CLK) ", 1))
        code, output = self.paths()
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed line", output)

    def test_missing_period_fails(self):
        with open(self.log) as handle:
            text = handle.read()
        with open(self.log, "w") as handle:
            handle.write(text.replace("constraining clock net 'read_clk'", "constraining net 'read_clk'"))
        code, output = self.paths()
        self.assertEqual(code, 1, output)
        self.assertIn("no period for clock read_clk", output)

    def test_missing_sdf_fails(self):
        os.remove(self.sdf)
        code, output = self.paths()
        self.assertEqual(code, 1, output)
        self.assertIn("cannot run", output)


class Floorplan(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="floorplan_")
        self.lpf = os.path.join(self.folder, "pins.lpf")
        with open(self.lpf, "w") as handle:
            handle.write('LOCATE COMP "rgmii_rxd[5]" SITE "J4";\n')

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def run_floorplan(self, cells):
        routed = os.path.join(self.folder, "routed.json")
        with open(routed, "w") as handle:
            json.dump({"modules": {"top": {"attributes": {"top": "1"}, "cells": cells}}}, handle)
        return run([FLOORPLAN, routed, "--lpf", self.lpf, "--iodb", IODB,
                    "--table", os.path.join(self.folder, "table.rst")])

    def test_placed_cells_are_grouped(self):
        code, output = self.run_floorplan({
            "link[1].engine.pc_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {
                "NEXTPNR_BEL": "X10/Y20/FF0", "src": "rtl/engine/engine.sv:1.1"}},
            "port[2].mac_rx.state": {"type": "TRELLIS_COMB", "attributes": {
                "NEXTPNR_BEL": "X3/Y30/SLICEA", "src": "rtl/mac/mac_receive.sv:1.1"}}})
        self.assertEqual(code, 0, output)
        self.assertIn("Engine 1 | 1 | X 10 to 10, Y 20 to 20", output)
        self.assertIn("MAC 2 | 1", output)
        self.assertIn("pins RGMII port 1 | 1 | 7", output)

    def test_unplaced_netlist_fails(self):
        code, output = self.run_floorplan({
            "link[1].engine.pc_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {}}})
        self.assertEqual(code, 1, output)
        self.assertIn("no placed cell", output)

    def test_unparsed_site_fails(self):
        code, output = self.run_floorplan({
            "link[1].engine.pc_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "attributes": {
                "NEXTPNR_BEL": "R10C20_SLICEA"}}})
        self.assertEqual(code, 1, output)
        self.assertIn("unparsed BEL", output)


class Stamp(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="stamp_")
        self.source = os.path.join(self.folder, "design.sv")
        self.product = os.path.join(self.folder, "design.json")
        self.stamp = os.path.join(self.folder, "stage.stamp")
        for name in (self.source, self.product):
            with open(name, "w") as handle:
                handle.write("first\n")
        code, output = run([STAMP, "write", self.stamp, "--key", "v1", self.source])
        self.assertEqual(code, 0, output)

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def check(self, key="v1"):
        code, _ = run([STAMP, "check", self.stamp, "--key", key, "--output", self.product,
                       self.source])
        return code

    def test_unchanged_is_current(self):
        self.assertEqual(self.check(), 0)

    def test_new_date_same_content_is_current(self):
        later = time.time() + 3600
        os.utime(self.source, (later, later))
        self.assertEqual(self.check(), 0)

    def test_changed_content_is_stale(self):
        with open(self.source, "w") as handle:
            handle.write("second\n")
        self.assertEqual(self.check(), 1)

    def test_changed_key_is_stale(self):
        self.assertEqual(self.check(key="v2"), 1)

    def test_missing_product_is_stale(self):
        os.remove(self.product)
        self.assertEqual(self.check(), 1)

    def test_missing_input_is_an_error(self):
        os.remove(self.source)
        self.assertEqual(self.check(), 2)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{max(result.testsRun - failed, 0)} passed, {failed} failed")
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
