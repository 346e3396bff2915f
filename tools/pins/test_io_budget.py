#!/usr/bin/env python3
# Interface budget tests

import os
import shutil
import subprocess
import sys
import tempfile

import io_budget as budget

HERE = os.path.dirname(os.path.abspath(__file__))

# Figures of the Trellis timing data, typed in from speed_7 and speed_8 (ns)
GRADE_FIGURES = {
    "7": {"tck": (2.764, 3.298), "tq": (3.012, 3.542), "tin": (0.956, 1.055),
          "input register": (0.378, 0.285), "tristate 3.3 V": (2.158, 2.783), "tristate register": (0.898, 0.898),
          "tin 2.5 V": (0.857, 0.940), "LUT": (0.176, 0.208), "flip-flop": (0.379, 0.460)},
    "8": {"tck": (2.558, 2.936), "tq": (2.837, 3.211), "tin": (0.921, 0.970),
          "input register": (0.317, 0.258), "tristate 3.3 V": (2.113, 2.542), "tristate register": (0.763, 0.763),
          "tin 2.5 V": (0.826, 0.876), "LUT": (0.153, 0.180), "flip-flop": (0.329, 0.395)},
}


def differences(figures, grade):
    return [f"{name} {figures[name]} against {expected}"
            for name, expected in GRADE_FIGURES[grade].items()
            if any(abs(a - b) > 0.0005 for a, b in zip(figures[name], expected))]


def picoseconds(pair):
    low, high = (round(value * 1000) for value in pair)
    return f"({low}:{(low + high) // 2}:{high})"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def data_pad(index):
    return f"sram_data_pads.lane[{index}].buffer"


def make_sdf(grade, mdio_route, data_pads=36, pad_route=(0.05, 0.05), fabric_enable=None, drop_io_logic=None):
    """A routed design in nextpnr's SDF form: SRAM data pads with their enables in the I/O cells, one SRAM
    address pad, and one MDIO pad with a fabric enable register."""
    figures = GRADE_FIGURES[grade]
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )',
             '    (DELAY', '      (ABSOLUTE']
    register = "host.management\\[0\\].master.mdio_drive_TRELLIS_FF_Q"
    fabric = ["phy_mdio[0]$tr_io"] + ([data_pad(fabric_enable)] if fabric_enable is not None else [])
    for pad in fabric:
        lines.append(f"        (INTERCONNECT {register}/Q {escape(pad)}\\$invert_T/A "
                     f"{picoseconds(mdio_route)} {picoseconds(mdio_route)})")
        lines.append(f"        (INTERCONNECT {escape(pad)}\\$invert_T/F {escape(pad)}/T "
                     f"{picoseconds((0.5, 0.7))} {picoseconds((0.5, 0.7))})")
    for index in range(data_pads):
        if index != fabric_enable:
            pad = escape(data_pad(index))
            lines.append(f"        (INTERCONNECT {pad}\\$IOL/IOLTO {pad}/IOLTO "
                         f"{picoseconds(pad_route)} {picoseconds(pad_route)})")
    lines += ['      )', '    )', '  )']

    def cell(kind, instance, paths=()):
        lines.extend(['  (CELL', f'    (CELLTYPE "{kind}")', f'    (INSTANCE {instance})'])
        if paths:
            lines.extend(['    (DELAY', '      (ABSOLUTE'])
            for source, sink, delay in paths:
                lines.append(f"        (IOPATH {source} {sink} {picoseconds(delay)} {picoseconds(delay)})")
            lines.extend(['      )', '    )'])
        lines.append('    )')

    cell("TRELLIS_FF", register, [("CLK", "Q", figures["flip-flop"])])
    pads = [data_pad(index) for index in range(data_pads)] + ["sram_addr[0]$tr_io", "phy_mdio[0]$tr_io"]
    for pad in pads:
        cell("TRELLIS_IO", escape(pad))
        if pad != drop_io_logic:
            cell("SIOLOGIC", escape(pad) + "\\$IOL", [("CLK", "INFF", (0.5, 0.5))])
        if pad in fabric:
            cell("TRELLIS_COMB", escape(pad) + "\\$invert_T", [("A", "F", figures["LUT"])])
    lines.append(')')
    return "\n".join(lines) + "\n"


def main():
    passed = 0
    failed = 0

    def expect(name, condition, detail=""):
        nonlocal passed, failed
        if condition:
            passed += 1
            print(f"ok: {name}")
        else:
            failed += 1
            print(f"FAIL: {name}{': ' + detail if detail else ''}")

    def figures_of(database, grade):
        try:
            return budget.device_figures(budget.load_cells(database, grade)[0])
        except budget.BudgetError as error:
            return error

    scratch = tempfile.mkdtemp(prefix="io_budget_")
    try:
        # Read both grades from the installed database
        print("test_io_budget: cell delays of grades 7 and 8 from the Trellis database")
        for grade in ("7", "8"):
            figures = figures_of(budget.DEFAULT_DATABASE, grade)
            if isinstance(figures, budget.BudgetError):
                expect(f"grade {grade} timing data readable", False, str(figures))
                continue
            found = differences(figures, grade)
            expect(f"grade {grade} figures are those of speed_{grade}", not found, "; ".join(found))
        grade_7 = figures_of(budget.DEFAULT_DATABASE, "7")
        if not isinstance(grade_7, budget.BudgetError):
            expect("grade 7 is not read as grade 8", bool(differences(grade_7, "8")))

        # Put grade-8 data in the grade-7 folder of a copy
        print("test_io_budget: a database whose grade-7 folder holds grade-8 data")
        source = os.path.join(budget.DEFAULT_DATABASE, "ECP5", "timing")
        copy = os.path.join(scratch, "database")
        timing = os.path.join(copy, "ECP5", "timing")
        os.makedirs(os.path.join(timing, "speed_7"))
        shutil.copytree(os.path.join(source, "speed_8"), os.path.join(timing, "speed_8"))
        shutil.copy(os.path.join(source, "speed_8", "cells.json"), os.path.join(timing, "speed_7"))
        wrong = figures_of(copy, "7")
        expect("grade-8 data in the grade-7 folder is seen",
               isinstance(wrong, budget.BudgetError) or bool(differences(wrong, "7")))
        missing = figures_of(os.path.join(scratch, "nowhere"), "7")
        expect("missing timing data is an error", isinstance(missing, budget.BudgetError))

        # Write small routed designs
        print("test_io_budget: enable paths and grade check on small SDFs")
        good_path = os.path.join(scratch, "good_7.sdf")
        with open(good_path, "w") as handle:
            handle.write(make_sdf("7", (0.6, 0.8)))
        sdf = budget.read_sdf(good_path)
        grade_7 = budget.device_figures(budget.load_cells(budget.DEFAULT_DATABASE, "7")[0])
        shortest, longest, count = budget.register_enable_paths(sdf, grade_7)
        expected_low = 0.898 + 0.05 + 2.158
        expected_high = 0.898 + 0.05 + 2.783
        expect("SRAM enable over every data pad",
               count == 36 and abs(shortest - expected_low) < 0.002 and abs(longest - expected_high) < 0.002,
               f"{count} pads, {shortest:.3f} to {longest:.3f} ns")
        shortest, longest, count = budget.enable_paths(sdf, "phy_mdio[", grade_7["tristate 2.5 V"])
        expect("MDIO enable through its inverter", count == 1, f"{count} pads")
        for name, arguments, message in (
                ("data pad with a fabric enable refused", {"fabric_enable": 7}, "sram_dq[7]: bus enable not from"),
                ("missing data pads refused", {"data_pads": 35}, "35 SRAM data pads found")):
            with open(os.path.join(scratch, "bad.sdf"), "w") as handle:
                handle.write(make_sdf("7", (0.6, 0.8), **arguments))
            try:
                budget.register_enable_paths(budget.read_sdf(os.path.join(scratch, "bad.sdf")), grade_7)
                expect(name, False, "accepted")
            except budget.BudgetError as error:
                expect(name, message in str(error), str(error))
        try:
            budget.check_grade(sdf, grade_7, "7")
            expect("grade-7 SDF accepted for grade 7", True)
        except budget.BudgetError as error:
            expect("grade-7 SDF accepted for grade 7", False, str(error))
        grade_8 = budget.device_figures(budget.load_cells(budget.DEFAULT_DATABASE, "8")[0])
        try:
            budget.check_grade(sdf, grade_8, "8")
            expect("grade-7 SDF refused for grade 8", False, "accepted")
        except budget.BudgetError as error:
            expect("grade-7 SDF refused for grade 8", "another grade" in str(error), str(error))
        expect("every I/O register pad has I/O logic", budget.missing_io_registers(sdf)[0] == [])
        bare_path = os.path.join(scratch, "bare.sdf")
        with open(bare_path, "w") as handle:
            handle.write(make_sdf("7", (0.6, 0.8), drop_io_logic=data_pad(5)))
        expect("pad without I/O logic reported",
               budget.missing_io_registers(budget.read_sdf(bare_path))[0] == ["sram_dq[5]"])

        # Leave a period exactly at its minimum
        print("test_io_budget: periods taken with the reference 100 ppm fast")
        enables = ((3.0, 3.4), (3.2, 4.7))

        def margin(check):
            rows = budget.budgets(grade_7, grade_8, *enables)
            return next(row[2] for row in rows if row[1] == check)

        expect("SRAM budget passes with a 6 ns part", margin("clock period over the cycle time") > 0)
        saved = budget.SRAM_CYCLE
        budget.SRAM_CYCLE = budget.PERIOD
        expect("SRAM part rated for exactly 100 MHz fails", margin("clock period over the cycle time") < 0,
               f"{margin('clock period over the cycle time'):.4f} ns")
        budget.SRAM_CYCLE = saved
        saved = budget.HOST_HOLD
        budget.HOST_HOLD = 2 * budget.HOST_PERIOD
        expect("host hold of exactly two host_clk periods fails", margin("spi_miso hold at the host") < 0,
               f"{margin('spi_miso hold at the host'):.4f} ns")
        budget.HOST_HOLD = saved

        # Run the script end to end
        print("test_io_budget: the script on a good and a late enable")
        script = os.path.join(HERE, "io_budget.py")
        run = subprocess.run([sys.executable, script, "--speed", "7", "--sdf", good_path],
                             capture_output=True, text=True)
        expect("good design passes", run.returncode == 0 and "0 failed" in run.stdout, run.stdout[-400:])
        late_path = os.path.join(scratch, "late_7.sdf")
        with open(late_path, "w") as handle:
            handle.write(make_sdf("7", (0.6, 0.8), pad_route=(5.0, 6.5)))
        run = subprocess.run([sys.executable, script, "--speed", "7", "--sdf", late_path],
                             capture_output=True, text=True)
        expect("late bus enable fails the write-then-read turnaround",
               run.returncode == 1 and "FAIL: SRAM, bus free, write then read" in run.stdout, run.stdout[-400:])
        run = subprocess.run([sys.executable, script, "--speed", "8", "--sdf", good_path],
                             capture_output=True, text=True)
        expect("grade-7 SDF fails as grade 8", run.returncode == 1 and "another grade" in run.stdout,
               run.stdout[-400:])
        run = subprocess.run([sys.executable, script, "--speed", "7", "--sdf", os.path.join(scratch, "none.sdf")],
                             capture_output=True, text=True)
        expect("missing SDF fails", run.returncode == 1, run.stdout[-400:])
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
