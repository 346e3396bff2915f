#!/usr/bin/env python3
# Register path report

import argparse
import json
import re
import sys
from collections import defaultdict

from cdc_check import (SDF_INTERCONNECT, SDF_IOPATH, SDF_SETUP, Crossings, Netlist, NetlistError, Routed,
                       capture_pins, launch_clock_pin, periods_from_log, register_name)

CLOCK_PINS = ("CLK", "CLKA", "CLKB", "WCK", "SCLK")
AGREEMENT = 0.05
GLOBAL_BUFFER = "$gbuf$"


def clock_net(name):
    """Clock net of a global buffer or a nextpnr report name, as the netlist names it."""
    name = re.sub(r"^(posedge|negedge) ", "", name)
    for prefix in (GLOBAL_BUFFER, "$glbnet$"):
        name = name.removeprefix(prefix)
    return name.removesuffix("$TRELLIS_IO_IN")


# Every other line of the SDF that nextpnr writes
SDF_FRAME = re.compile(r'^\s*(\(DELAYFILE|\((SDFVERSION|DESIGN|VENDOR|PROGRAM|CELLTYPE) "[^"]*"\)|\(DIVIDER \S\)|'
                       r'\(TIMESCALE 1\s*(ps|ns)\)|\(INSTANCE.*\)|\((CELL|DELAY|ABSOLUTE|TIMINGCHECK)|\)+)\s*$')


def check_sdf(path):
    """Refuse an SDF with a line that the delay reader would pass over."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or SDF_FRAME.match(line):
                continue
            if SDF_INTERCONNECT.match(line) or SDF_IOPATH.match(line) or SDF_SETUP.match(line):
                continue
            raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")


def netlist_cell(netlist, instance):
    """The synthesized cell behind a routed instance, or None for cells the packer made."""
    if instance in netlist.cells:
        return instance
    match = re.match(r"^(.*)\$(DPRAM_COMB\d|RAMW_\w+)$", instance)
    if match and match.group(1) in netlist.cells:
        return match.group(1)
    return None


def unit_of(instance):
    """Hierarchy prefix of an instance name, without the register or memory tile name."""
    if "$tr_io" in instance:
        return "I/O cells"
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"(\.\d+)+$", "", name)
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def generic(unit):
    return re.sub(r"\[\d+\]", "[n]", unit)


class Clocks:
    """Clock of every clocked pin of the routed design."""

    def __init__(self, netlist, crossings, routed):
        self.netlist = netlist
        self.crossings = crossings
        self.errors = []

        # Every net name of a clock, since nextpnr names a clock by the net on its pins
        self.names = {clock: clock for clock in crossings.clock_of.values()}
        for (cell, pin), clock in crossings.clock_of.items():
            bit = netlist.pin(cell, pin)
            for label in netlist.aliases.get(bit, []) + [netlist.name(bit)]:
                self.names.setdefault(label, clock)

        # Global buffers feeding clock pins in the SDF
        self.buffered = {}
        for sink, edges in routed.into.items():
            if sink[1] not in CLOCK_PINS:
                continue
            for source, _, _ in edges:
                if not source[0].startswith(GLOBAL_BUFFER):
                    continue
                clock = clock_net(source[0])
                if clock not in self.names:
                    self.errors.append(f"{sink[0]}.{sink[1]} is clocked by {clock}, which the netlist does not have")
                    continue
                self.buffered[sink] = self.names[clock]
        self.pins = defaultdict(set)
        for instance, pin in self.buffered:
            self.pins[instance].add(pin)

        # Check the netlist clock of every mapped pin against the routed one
        for (instance, pin), clock in self.buffered.items():
            cell = netlist_cell(netlist, instance)
            expected = crossings.clock_of.get((cell, pin)) if cell else None
            if expected is not None and expected != clock:
                self.errors.append(f"{instance}.{pin} is clocked by {clock} in the SDF and {expected} in the netlist")

    def name(self, net):
        """Clock of a net name that nextpnr gives, or the name itself."""
        return self.names.get(clock_net(net), clock_net(net))

    def at(self, instance, pin):
        cell = netlist_cell(self.netlist, instance)
        if cell is not None:
            clock = self.crossings.clock_of.get((cell, pin))
            if clock is not None:
                return clock
        return self.buffered.get((instance, pin))

    def launch(self, instance, pin):
        """Clock that launches an output pin of a routed instance."""
        cell = netlist_cell(self.netlist, instance)
        if cell is not None and self.netlist.cells[cell]["type"] == "DP16KD":
            return self.at(instance, launch_clock_pin(self.netlist.cells[cell], pin))
        pins = self.pins.get(instance, set())
        if len(pins) == 1:
            return self.at(instance, next(iter(pins)))
        if cell is not None and self.netlist.cells[cell]["type"] == "TRELLIS_FF":
            return self.at(instance, "CLK")
        return None

    def capture(self, instance, pin):
        """Clock that captures an input pin of a routed instance."""
        cell = netlist_cell(self.netlist, instance)
        if cell is not None and self.netlist.cells[cell]["type"] == "DP16KD":
            pins = dict(capture_pins(self.netlist, cell, self.netlist.cells[cell]))
            return self.at(instance, pins[pin]) if pin in pins else None
        pins = self.pins.get(instance, set())
        if len(pins) == 1:
            return self.at(instance, next(iter(pins)))
        if cell is not None and self.netlist.cells[cell]["type"] == "TRELLIS_FF":
            return self.at(instance, "CLK")
        return None


class Arrivals:
    """Latest arrival at each pin from the clock edge of each launching clock, with the path behind it."""

    def __init__(self, routed, clocks):
        self.routed = routed
        self.clocks = clocks
        self.memo = {}
        self.errors = []

    def at(self, node):
        if node in self.memo:
            return self.memo[node]
        stack = [(node, False)]
        open_nodes = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            edges = self.routed.into.get(current, [])
            if not expanded:
                if current in open_nodes:
                    raise NetlistError(f"combinational loop through {current[0]}.{current[1]}")
                open_nodes.add(current)
                stack.append((current, True))
                stack.extend((source, False) for source, _, _ in edges if source not in self.memo)
                continue
            open_nodes.discard(current)

            # Launch or logic
            result = {}
            if current in self.routed.clock_to_out:
                clock = self.clocks.launch(*current)
                if clock is None:
                    self.errors.append(f"no clock found for the launch at {current[0]}.{current[1]}")
                else:
                    result[clock] = (self.routed.clock_to_out[current][1], None, 0.0)
            for source, _, high in edges:
                for clock, (time, _, _) in self.memo.get(source, {}).items():
                    if clock not in result or time + high > result[clock][0]:
                        result[clock] = (time + high, source, high)
            self.memo[current] = result
        return self.memo[node]

    def path(self, node, clock):
        """Steps of the worst path of one clock into a node, launch first."""
        steps = []
        while node is not None:
            time, previous, delay = self.memo[node][clock]
            steps.append((node, time, delay, previous))
            node = previous
        return steps[::-1]


def describe(steps, setup):
    """Total delay, routing, logic levels and launch of a path."""
    routing = 0.0
    levels = 0
    for node, _, delay, previous in steps:
        if previous is None:
            continue
        if previous[0] != node[0]:
            routing += delay
        elif not (previous[1] == "FCI" and node[1] == "FCO"):
            levels += 1
    total = steps[-1][1] + setup
    return {"total": total, "routing": routing, "levels": levels, "launch": steps[0][0]}


def nextpnr_worst(path):
    """Worst path of each clock in a nextpnr JSON report, in ns."""
    with open(path) as handle:
        report = json.load(handle)
    worst = {}
    for entry in report["critical_paths"]:
        if entry["from"] != entry["to"] or "<async>" in entry["from"]:
            continue
        steps = entry["path"]
        if not steps:
            continue
        total = sum(float(step["delay"]) for step in steps)
        clock = clock_net(entry["from"])
        worst[clock] = {"total": total, "endpoint": (steps[-1]["to"]["cell"], steps[-1]["to"]["port"]),
                        "launch": steps[0]["from"]["cell"]}
    if "fmax" not in report:
        raise NetlistError(f"{path} has no fmax section")
    return worst


def shown(netlist, instance):
    """Register name of a flip-flop, or the instance name."""
    if instance in netlist.cells and netlist.cells[instance]["type"] == "TRELLIS_FF":
        return register_name(netlist, instance)
    return instance


def main():
    parser = argparse.ArgumentParser(
        description="List the worst register-to-register paths of each clock of a routed design "
        "from the SDF that nextpnr writes, with slack, launch, logic levels (carry steps not counted), "
        "routing share and unit, and the units with failing endpoints. Fails when the worst path of a "
        "clock differs from the nextpnr report by more than 0.05 ns or when an input cannot be read; "
        "a missed target is reported but does not fail.")
    parser.add_argument("netlist", help="yosys JSON of the whole design (make synth)")
    parser.add_argument("sdf", help="SDF of the routed design (nextpnr --sdf)")
    parser.add_argument("log", help="nextpnr log, for the clock periods")
    parser.add_argument("timing_report", help="nextpnr JSON report (--report)")
    parser.add_argument("--top", type=int, default=20, help="endpoints listed per clock beyond the failing ones")
    parser.add_argument("--detail", type=int, default=1, help="paths printed step by step per clock")
    parser.add_argument("--trace", help="also print step by step the worst path into each endpoint "
                        "whose instance name matches this regular expression")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="count an endpoint as failing unless its clock has this many percent of frequency in hand")
    parser.add_argument("--output", help="write the full report here and print only the summary")
    options = parser.parse_args()

    output = []

    def say(text="", full=False):
        if not (full and options.output):
            print(text, flush=True)
        output.append(text)

    # Read the inputs
    try:
        print(f"paths: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist)
        crossings = Crossings(netlist)
        print(f"paths: reading {options.sdf}", flush=True)
        check_sdf(options.sdf)
        routed = Routed(options.sdf)
        clocks = Clocks(netlist, crossings, routed)
        periods = {clocks.name(net): period for net, period in periods_from_log(options.log).items()}
        reference = {clocks.name(net): worst for net, worst in nextpnr_worst(options.timing_report).items()}
    except (OSError, ValueError, KeyError, TypeError, NetlistError) as error:
        print(f"paths: FAIL, cannot run: {error}")
        return 1
    failures = list(crossings.errors) + clocks.errors
    if not routed.setup:
        failures.append(f"{options.sdf} has no setup check")
    if not reference:
        failures.append(f"{options.timing_report} has no path within one clock")

    # Time every endpoint against its own clock
    arrivals = Arrivals(routed, clocks)
    endpoints = defaultdict(list)
    print(f"paths: timing {len(routed.setup)} endpoints", flush=True)
    try:
        for (instance, pin), setup in routed.setup.items():
            clock = clocks.capture(instance, pin)
            if clock is None:
                failures.append(f"no capture clock for {instance}.{pin}")
                continue
            found = arrivals.at((instance, pin)).get(clock)
            if found is None:
                continue
            endpoints[clock].append(((instance, pin), found[0] + setup, setup))
    except NetlistError as error:
        print(f"paths: FAIL, cannot run: {error}")
        return 1
    failures += arrivals.errors

    # Summary and comparison per clock
    say(f"paths: {sum(len(e) for e in endpoints.values())} endpoints in {len(endpoints)} clocks")
    if options.margin:
        say(f"paths: an endpoint fails unless its clock has {options.margin:g} % in hand")
    say(f"  {'clock':<16} {'period':>7} {'worst':>7} {'fmax':>8} {'nextpnr':>8} {'failing':>8}")
    results = {}
    for clock in sorted(endpoints):
        period = periods.get(clock)
        if period is None:
            failures.append(f"no period for clock {clock} in {options.log}")
            continue
        listed = sorted(endpoints[clock], key=lambda e: -e[1])
        limit = period / (1.0 + options.margin / 100.0)
        results[clock] = (limit, listed)
        worst = listed[0][1]
        failing = sum(1 for e in listed if e[1] > limit)
        theirs = reference.get(clock)
        if theirs is None:
            failures.append(f"{clock}: {worst:.3f} ns here, no path in {options.timing_report}")
            compared = "none"
        else:
            compared = f"{theirs['total']:.3f}"
            if abs(theirs["total"] - worst) > AGREEMENT:
                failures.append(f"{clock}: worst path {worst:.3f} ns here and {theirs['total']:.3f} ns in "
                                f"{options.timing_report} (to {theirs['endpoint'][0]}.{theirs['endpoint'][1]})")
        say(f"  {clock:<16} {period:7.3f} {worst:7.3f} {1000.0 / worst:8.2f} {compared:>8} {failing:>8}")
    for clock in sorted(set(reference) - set(endpoints)):
        failures.append(f"{clock}: {reference[clock]['total']:.3f} ns in {options.timing_report}, no path here")

    # Units and endpoints per clock
    for clock, (period, listed) in results.items():
        failing = [e for e in listed if e[1] > period]
        say(full=True)
        say(f"{clock}: {len(failing)} of {len(listed)} endpoints longer than {period:.3f} ns", full=True)
        if failing:
            units = defaultdict(lambda: {"count": 0, "worst": None, "instances": set()})
            for (instance, _), total, _ in failing:
                entry = units[generic(unit_of(instance))]
                entry["count"] += 1
                entry["instances"].add(unit_of(instance))
                if entry["worst"] is None or total > entry["worst"][0]:
                    entry["worst"] = (total, unit_of(instance))
            say(f"  {'failing':>7} {'copies':>6} {'slack':>7}  unit (worst copy)", full=True)
            for name, entry in sorted(units.items(), key=lambda u: (u[1]["worst"][0] * -1, u[0])):
                say(f"  {entry['count']:7} {len(entry['instances']):6} {period - entry['worst'][0]:7.3f}  "
                    f"{name} ({entry['worst'][1]})", full=True)
        shown_count = max(options.top, len(failing))
        say(f"  {'slack':>7} {'delay':>7} {'levels':>6} {'routing':>7}  endpoint <- launch", full=True)
        for (instance, pin), total, setup in listed[:shown_count]:
            steps = arrivals.path((instance, pin), clock)
            facts = describe(steps, setup)
            say(f"  {period - total:7.3f} {total:7.3f} {facts['levels']:6} "
                f"{100.0 * facts['routing'] / total if total else 0.0:6.0f}%  "
                f"{shown(netlist, instance)}.{pin} <- {shown(netlist, facts['launch'][0])}"
                f"  [{unit_of(instance)}]", full=True)
        traced = listed[:options.detail]
        if options.trace:
            traced += [e for e in listed[options.detail:] if re.search(options.trace, e[0][0])]
        for (instance, pin), total, setup in traced:
            steps = arrivals.path((instance, pin), clock)
            say(f"  Path into {instance}.{pin} ({clock}), {total:.3f} ns", full=True)
            for node, time, delay, previous in steps:
                kind = "launch" if previous is None else "routing" if previous[0] != node[0] else "logic"
                say(f"    {kind:<8} {delay:6.3f} {time:7.3f}  {node[0]}.{node[1]}", full=True)
            say(f"    {'setup':<8} {setup:6.3f} {total:7.3f}", full=True)

    say()
    if failures:
        say(f"paths: FAIL, {len(failures)} problem{'s' if len(failures) != 1 else ''}")
        for failure in failures[:40]:
            say(f"  {failure}")
        if len(failures) > 40:
            say(f"  and {len(failures) - 40} more")
    else:
        say(f"paths: worst path of every clock agrees with {options.timing_report} within {AGREEMENT} ns")
    if options.output:
        try:
            with open(options.output, "w") as handle:
                handle.write("\n".join(output) + "\n")
        except OSError as error:
            print(f"paths: FAIL, {error}")
            return 1
        print(f"paths: full report in {options.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
