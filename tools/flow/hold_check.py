#!/usr/bin/env python3
# Hold check of a nextpnr log

import argparse
import re
import sys

HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_PATH = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for (?:clock|path) (.+?):?$", re.M)
PATH_LINE = re.compile(r"^Info:\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")
ROUTED = "Routing complete."
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock|^Info: No Fmax available", re.M)


def violations(text):
    """Each reported violation as (clock pair, slack in ns, endpoint)."""
    found = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        match = HOLD_PATH.match(line)
        if not match:
            continue
        slack, endpoint = None, "?"
        for following in lines[index + 1:]:
            step = PATH_LINE.match(following)
            if step is None:
                if following.startswith(("Warning:", "ERROR:")) or not following.startswith("Info:"):
                    break
                continue
            if step.group(1) == "hold":
                slack = float(step.group(3))
                endpoint = step.group(4).removeprefix("Source ")
                break
        found.append((match.group(1), slack, endpoint))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Fail when nextpnr reports a hold violation, when the routed timing report "
        "is missing, or when a clock is derived through logic, whose hold result nextpnr "
        "0.11 gets wrong.")
    parser.add_argument("log", help="nextpnr log (-l)")
    options = parser.parse_args()

    # Read the log
    try:
        with open(options.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"hold: cannot read {options.log}: {error.strerror}")
        return 1

    # Find the report of the routed design
    # nextpnr prints hold violations only when there are some, so a clean log
    # has no hold line at all and the routed report must be seen to have run.
    routed_at = text.rfind(ROUTED)
    if routed_at < 0:
        print(f"hold: {options.log} has no routed design (no '{ROUTED}')")
        return 1
    routed = text[routed_at:]
    if not FMAX.search(routed):
        print(f"hold: {options.log} has no timing report after routing")
        return 1
    if "Program finished normally." not in routed:
        print(f"hold: {options.log} is unfinished")
        return 1

    failures = 0

    # Check clocks derived through logic
    derived = routed.count("clk-to-clk")
    if derived:
        print(f"hold: FAIL, {derived} path steps between clocks derived through logic; "
              "nextpnr applies their offset with the wrong sign")
        failures += 1

    # Count the violations
    counts = [int(count) for count in HOLD_COUNT.findall(routed)]
    paths = violations(routed)
    total = max(counts + [len(paths)])
    if total:
        print(f"hold: FAIL, {total} hold violations in {options.log}")
        for pair, slack, endpoint in paths:
            shown = f"{slack:.2f} ns" if slack is not None else "slack not found"
            print(f"  {shown:>10}  {endpoint}  ({pair})")
        failures += 1
    else:
        print(f"hold: no hold violation reported after routing in {options.log}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
