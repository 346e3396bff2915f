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
          "input register": (0.378, 0.285), "tristate 3.3 V": (2.158, 2.783),
          "tin 2.5 V": (0.857, 0.940), "LUT": (0.176, 0.208), "flip-flop": (0.379, 0.460)},
    "8": {"tck": (2.558, 2.936), "tq": (2.837, 3.211), "tin": (0.921, 0.970),
          "input register": (0.317, 0.258), "tristate 3.3 V": (2.113, 2.542),
          "tin 2.5 V": (0.826, 0.876), "LUT": (0.153, 0.180), "flip-flop": (0.329, 0.395)},
}


def differences(figures, grade):
    return [f"{name} {figures[name]} against {expected}"
            for name, expected in GRADE_FIGURES[grade].items()
            if any(abs(a - b) > 0.0005 for a, b in zip(figures[name], expected))]


def picoseconds(pair):
    low, high = (round(value * 1000) for value in pair)
    return f"({low}:{(low + high) // 2}:{high})"


def make_sdf(grade, register_routes, pads=None, drop_io_logic=None):
    """A routed design in nextpnr's SDF form with one SRAM enable register and one MDIO enable register."""
    figures = GRADE_FIGURES[grade]
    pads = pads or ["sram_dq[0]", "sram_dq[1]", "sram_addr[0]", "phy_mdio[0]"]
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )',
             '    (DELAY', '      (ABSOLUTE']
    enabled = [pad for pad in pads if pad.startswith(("sram_dq", "phy_mdio"))]
    for pad, route in zip(enabled, register_routes):
        escaped = pad.replace("[", "\\[").replace("]", "\\]")
        register = ("flow_memory.sequencer.drive_register_TRELLIS_FF_Q" if pad.startswith("sram")
                    else "host.management\\[0\\].master.mdio_drive_TRELLIS_FF_Q")
        lines.append(f"        (INTERCONNECT {register}/Q {escaped}\\$tr_io\\$invert_T/A "
                     f"{picoseconds(route)} {picoseconds(route)})")
        lines.append(f"        (INTERCONNECT {escaped}\\$tr_io\\$invert_T/F {escaped}\\$tr_io/T "
                     f"{picoseconds((0.5, 0.7))} {picoseconds((0.5, 0.7))})")
    lines += ['      )', '    )', '  )']

    def cell(kind, instance, paths=()):
        lines.extend(['  (CELL', f'    (CELLTYPE "{kind}")', f'    (INSTANCE {instance})'])
        if paths:
            lines.extend(['    (DELAY', '      (ABSOLUTE'])
            for source, sink, delay in paths:
                lines.append(f"        (IOPATH {source} {sink} {picoseconds(delay)} {picoseconds(delay)})")
            lines.extend(['      )', '    )'])
        lines.append('    )')

    cell("TRELLIS_FF", "flow_memory.sequencer.drive_register_TRELLIS_FF_Q", [("CLK", "Q", figures["flip-flop"])])
    cell("TRELLIS_FF", "host.management\\[0\\].master.mdio_drive_TRELLIS_FF_Q",
         [("CLK", "Q", figures["flip-flop"])])
    for pad in pads:
        escaped = pad.replace("[", "\\[").replace("]", "\\]")
        cell("TRELLIS_IO", f"{escaped}\\$tr_io")
        if pad != drop_io_logic:
            cell("SIOLOGIC", f"{escaped}\\$tr_io\\$IOL", [("CLK", "INFF", (0.5, 0.5))])
        if pad in enabled:
            cell("TRELLIS_COMB", f"{escaped}\\$tr_io\\$invert_T", [("A", "F", figures["LUT"])])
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
            handle.write(make_sdf("7", [(0.3, 0.4), (1.0, 1.5), (0.6, 0.8)]))
        sdf = budget.read_sdf(good_path)
        grade_7 = budget.device_figures(budget.load_cells(budget.DEFAULT_DATABASE, "7")[0])
        shortest, longest, count = budget.enable_paths(sdf, "sram_dq[", grade_7["tristate 3.3 V"])
        expected_low = 0.379 + 0.3 + 0.176 + 0.5 + 2.158
        expected_high = 0.460 + 1.5 + 0.208 + 0.7 + 2.783
        expect("SRAM enable over both pads",
               count == 2 and abs(shortest - expected_low) < 0.002 and abs(longest - expected_high) < 0.002,
               f"{count} pads, {shortest:.3f} to {longest:.3f} ns")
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
            handle.write(make_sdf("7", [(0.3, 0.4), (1.0, 1.5), (0.6, 0.8)], drop_io_logic="sram_addr[0]"))
        expect("pad without I/O logic reported",
               budget.missing_io_registers(budget.read_sdf(bare_path))[0] == ["sram_addr[0]"])

        # Run the script end to end
        print("test_io_budget: the script on a good and a late enable")
        script = os.path.join(HERE, "io_budget.py")
        run = subprocess.run([sys.executable, script, "--speed", "7", "--sdf", good_path],
                             capture_output=True, text=True)
        expect("good design passes", run.returncode == 0 and "0 failed" in run.stdout, run.stdout[-400:])
        late_path = os.path.join(scratch, "late_7.sdf")
        with open(late_path, "w") as handle:
            handle.write(make_sdf("7", [(0.3, 0.4), (5.0, 6.5), (0.6, 0.8)]))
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
