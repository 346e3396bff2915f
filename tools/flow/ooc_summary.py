#!/usr/bin/env python3
# Summary of out-of-context runs

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz")
USED = re.compile(r"^Info:\s+(\w+):\s+(\d+)/", re.M)
PATH_STEP = re.compile(r"^Info:\s+(clk-to-q|setup)\s+\S+\s+(\S+)\s+Source (\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Print Fmax, cells and the worst path of each "
                                     "seed, run the hold check, and fail when a seed misses.")
    parser.add_argument("directory")
    parser.add_argument("target", type=float, help="MHz")
    parser.add_argument("seeds", nargs="+")
    options = parser.parse_args()

    failures = 0
    print(f"{'seed':>4} {'MHz':>7} {'COMB':>5} {'FF':>5} {'BRAM':>4}  result  worst path")
    for seed in options.seeds:
        log = os.path.join(options.directory, f"nextpnr-{seed}.log")
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        frequencies = FMAX.findall(text)
        if not frequencies or "Program finished normally" not in text:
            print(f"{seed:>4} {'-':>7}  run missing, unfinished or without a clock")
            failures += 1
            continue

        # Take the last report, which is the routed one
        mhz = float(frequencies[-1][1])
        used = dict(USED.findall(text))
        report = text[text.rfind("Critical path report for clock"):]
        steps = PATH_STEP.findall(report)
        path = f"{steps[0][2]} -> {steps[-1][2]} ({steps[-1][1]} ns)" if len(steps) >= 2 else "?"
        met = mhz >= options.target
        failures += 0 if met else 1
        print(f"{seed:>4} {mhz:7.2f} {used.get('TRELLIS_COMB', '-'):>5} {used.get('TRELLIS_FF', '-'):>5} "
              f"{used.get('DP16KD', '-'):>4}  {'met   ' if met else 'missed'}  {path}")

        # Check hold on the same log
        hold = subprocess.run([sys.executable, os.path.join(HERE, "hold_check.py"), log],
                              capture_output=True, text=True)
        if hold.returncode:
            print("      " + hold.stdout.strip().replace("\n", "\n      "))
            failures += 1

    print(f"ooc: {len(options.seeds) - min(failures, len(options.seeds))} of {len(options.seeds)} "
          f"seeds meet {options.target:g} MHz without a hold violation")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
