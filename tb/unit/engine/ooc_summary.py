#!/usr/bin/env python3
# Summary of the out-of-context engine runs

import os
import re
import sys

directory, target = sys.argv[1], float(sys.argv[2])
speeds = sys.argv[3].split()
seeds = sys.argv[4].split()


def limiting_path(text):
    """Start, end and delay of the last critical path reported for clk."""
    reports = text.split("Critical path report for clock 'clk'")
    if len(reports) < 2:
        return None
    lines = reports[-1].split("Info: Max frequency")[0].splitlines()
    points = [re.search(r"(Source|Sink) (\S+)", line) for line in lines]
    points = [match.group(2) for match in points if match]
    totals = re.findall(r"^Info:\s+\S+\s+[0-9.]+\s+([0-9.]+) ", "\n".join(lines), re.M)
    if not points or not totals:
        return None
    return points[0], points[-1], float(totals[-1])


failed = False
print(f"{'grade':>5} {'seed':>4} {'MHz':>7}  {'LUT':>5} {'RAM':>4} {'FF':>5} {'BRAM':>4}  result")
for speed in speeds:
    for seed in seeds:
        log = os.path.join(directory, f"pnr_g{speed}_s{seed}.log")
        text = open(log).read() if os.path.exists(log) else ""
        frequencies = re.findall(r"Max frequency for clock 'clk': ([0-9.]+) MHz", text)
        used = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+)/", text, re.M))
        path = limiting_path(text)
        if not frequencies or "Program finished normally" not in text or path is None:
            print(f"{speed:>5} {seed:>4} {'-':>7}  run missing, crashed or without a path report")
            failed = True
            continue
        mhz = float(frequencies[-1])
        ok = mhz >= target
        failed = failed or not ok
        print(f"{speed:>5} {seed:>4} {mhz:7.2f}  {used.get('TRELLIS_COMB', '-'):>5} "
              f"{used.get('TRELLIS_RAMW', '-'):>4} {used.get('TRELLIS_FF', '-'):>5} "
              f"{used.get('DP16KD', '-'):>4}  {'met' if ok else 'missed'}")
        print(f"{'':>12} {path[2]:5.2f} ns  {path[0]}")
        print(f"{'':>23}-> {path[1]}")

print(f"engine: {'every run meets' if not failed else 'not every run meets'} {target} MHz")
sys.exit(1 if failed else 0)
