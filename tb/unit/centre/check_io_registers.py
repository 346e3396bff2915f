#!/usr/bin/env python3
"""Count the SRAM pin registers that nextpnr placed in I/O cells."""

import argparse
import json
import sys

# 19 address bits, CE_n, WE_n and 36 data bits leave from output registers,
# 36 data bits arrive in input registers, the 36 data pads take their enables
# from tristate registers, and the clock leaves from an ODDRX1F.
EXPECTED = {"output": 57, "input": 36, "tristate": 36, "oddr": 1}


def count_io_registers(path):
    with open(path) as handle:
        design = json.load(handle)
    counts = {"output": 0, "input": 0, "oddr": 0, "tristate": 0}
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
                continue
            parameters = cell["parameters"]
            if parameters.get("OUTREG.OUTREGMODE") == "FF":
                counts["output"] += 1
            if parameters.get("FF.INREGMODE") == "FF":
                counts["input"] += 1
            if parameters.get("TSREG.OUTREGMODE") == "FF":
                counts["tristate"] += 1
            if "ODDRX1" in parameters.get("MODE", ""):
                counts["oddr"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    arguments = parser.parse_args()

    try:
        counts = count_io_registers(arguments.routed)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_io_registers: cannot read {arguments.routed}: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for kind, expected in EXPECTED.items():
        found = counts[kind]
        if found == expected:
            passed += 1
            print(f"{kind} registers in I/O cells: {found}")
        else:
            failed += 1
            print(f"FAIL: {kind} registers in I/O cells: {found}, expected {expected}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
