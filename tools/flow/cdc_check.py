#!/usr/bin/env python3
# Clock-crossing check

import argparse
import json
import re
import sys
from collections import defaultdict

# Clock names of the plan where the netlist names differ
PLAN_NAMES = [
    (re.compile(r"^rgmii_rxc\[(\d+)\]$"), r"rx_clk[\1]"),
    (re.compile(r"^sram_domain_clk$"), "sram_clk"),
    (re.compile(r"^reference_clk$"), "ref_clk"),
]

# Cells that only pass values on
COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, {"Z"}),
    "L6MUX21": ({"D0", "D1", "SD"}, {"Z"}),
    "$_TBUF_": ({"A", "E"}, {"Y"}),
    "DCCA": ({"CLKI", "CE"}, {"CLKO"}),
    "DELAYG": ({"A"}, {"Z"}),
}
CLOCK_SOURCES = {"EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}, "OSCG": {"OSC"}}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "IDDRX1F", "ODDRX1F"}
IGNORED = {"EHXPLLL", "OSCG", "$scopeinfo"}
# A pad cell is a pin: what it reads leaves the design and what it drives comes in
PADS = {"TRELLIS_IO"}

SETUP_PINS = {"DI", "M", "CE", "LSR"}


class NetlistError(Exception):
    pass


def plan_name(clock):
    for pattern, replacement in PLAN_NAMES:
        if pattern.match(clock):
            return pattern.sub(replacement, clock)
    return clock


def bus_of(name):
    """Split 'a.b[3]' into ('a.b', 3); a name without an index is bit 0."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


class Netlist:
    def __init__(self, path, top=None):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        module = modules[top]
        self.top = top
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Name every bit
        self.names = {}
        self.aliases = defaultdict(list)
        ranked = {}
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                offset = net.get("offset", 0)
                label = f"{name}[{index + offset}]" if width > 1 or net.get("upto") else name
                if not hidden:
                    self.aliases[bit].append(label)
                rank = (hidden, name.count("$"), name.count("."), len(name))
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.names[bit] = label

        # Drivers and readers
        self.driver = {}
        self.readers = defaultdict(list)
        self.output_bits = set()
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, 0)
                else:
                    self.output_bits.add(bit)
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in COMBINATIONAL and kind not in SEQUENTIAL and kind not in IGNORED and kind not in PADS:
                raise NetlistError(f"cell {cell_name} has type {kind}, which the check does not know")
            directions = cell.get("port_directions", {})
            if kind in PADS:
                for pin, bits in cell["connections"].items():
                    direction = directions.get(pin)
                    if direction is None:
                        raise NetlistError(f"cell {cell_name} ({kind}) has no direction for pin {pin}")
                    for bit in bits:
                        if isinstance(bit, str) or direction == "inout":
                            continue
                        if direction == "output":
                            self.driver[bit] = ("port", f"{cell_name}.{pin}", 0)
                        else:
                            self.output_bits.add(bit)
                continue
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell_name} ({kind}) has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", cell_name, pin)
                    else:
                        self.readers[bit].append((cell_name, pin))

    def name(self, bit):
        return self.names.get(bit, f"${bit}")

    def pin(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def trace_clock(self, bit):
        """Follow a clock pin back through buffers to a port, PLL or oscillator output."""
        seen = 0
        while True:
            seen += 1
            if seen > 16 or bit is None:
                return None, "no clock source"
            driver = self.driver.get(bit)
            if driver is None:
                return None, f"undriven clock net {self.name(bit)}"
            if driver[0] == "port":
                return driver[1], None
            cell = self.cells[driver[1]]
            if cell["type"] == "DCCA":
                bit = self.pin(driver[1], "CLKI")
                continue
            if driver[2] in CLOCK_SOURCES.get(cell["type"], ()):
                return self.name(bit), None
            return None, f"clock {self.name(bit)} is derived through {cell['type']} {driver[1]}"


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    try:
        return int(value, 2)
    except ValueError:
        return value.strip()


def capture_pins(netlist, cell_name, cell):
    """Clocked input pins of a sequential cell, as (pin, clock pin)."""
    kind = cell["type"]
    pins = []
    for pin in cell["connections"]:
        if cell.get("port_directions", {}).get(pin) != "input":
            continue
        if kind == "TRELLIS_FF" and pin in SETUP_PINS:
            pins.append((pin, "CLK"))
        elif kind == "DP16KD" and not pin.startswith("CLK"):
            side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)", pin) else "B"
            # In the 36-bit mode the B data inputs carry the upper half of the write word
            if pin.startswith("DIB") and parameter(cell, "DATA_WIDTH_A", 18) == 36:
                side = "A"
            pins.append((pin, "CLK" + side))
        elif kind == "TRELLIS_DPR16X4" and re.match(r"^(DI|WAD|WRE)", pin):
            pins.append((pin, "WCK"))
        elif kind == "ODDRX1F" and pin in ("D0", "D1", "RST"):
            pins.append((pin, "SCLK"))
        elif kind == "IDDRX1F" and pin == "RST":
            pins.append((pin, "SCLK"))
    return pins


def launch_clock_pin(cell, pin):
    """Clock pin that launches an output pin of a sequential cell, or None if it is combinational."""
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return "CLK" if pin == "Q" else None
    if kind == "DP16KD":
        if parameter(cell, "DATA_WIDTH_A", 18) == 36:
            # In the 36-bit mode both halves of the output belong to the read port
            return "CLKB"
        return "CLKA" if pin.startswith("DOA") else "CLKB"
    if kind == "TRELLIS_DPR16X4":
        return "WCK"
    if kind in ("IDDRX1F", "ODDRX1F"):
        return "SCLK"
    return None


class Crossings:
    def __init__(self, netlist):
        self.netlist = netlist
        self.errors = []
        self.clock_of = {}

        # Clock of every clocked pin
        for cell_name, cell in netlist.cells.items():
            if cell["type"] not in SEQUENTIAL:
                continue
            for pin in ("CLK", "CLKA", "CLKB", "WCK", "SCLK"):
                bit = netlist.pin(cell_name, pin)
                if pin not in cell["connections"]:
                    continue
                if bit is None:
                    continue
                clock, problem = netlist.trace_clock(bit)
                if problem:
                    self.errors.append(f"{cell_name}.{pin}: {problem}")
                    continue
                self.clock_of[(cell_name, pin)] = clock

        self.sources_memo = {}

    def launch(self, bit):
        """The launch point driving a bit, as (cell, pin, clock), or None for logic and ports."""
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return None
        cell = self.netlist.cells[driver[1]]
        if cell["type"] not in SEQUENTIAL:
            return None
        clock_pin = launch_clock_pin(cell, driver[2])
        if clock_pin is None:
            return None
        return (driver[1], driver[2], self.clock_of.get((driver[1], clock_pin)))

    def sources(self, bit):
        """Launch points that reach a bit through logic, as a set of (cell, pin, clock, bit)."""
        if bit in self.sources_memo:
            return self.sources_memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sources_memo:
                continue
            driver = self.netlist.driver.get(current)
            found = set()
            inputs = []
            if driver is not None and driver[0] == "cell":
                cell = self.netlist.cells[driver[1]]
                kind = cell["type"]
                point = self.launch(current)
                if point is not None:
                    found.add(point + (current,))
                if kind in COMBINATIONAL:
                    inputs = [b for pin in COMBINATIONAL[kind][0]
                              for b in cell["connections"].get(pin, []) if not isinstance(b, str)]
                elif kind == "TRELLIS_DPR16X4":
                    inputs = [b for pin, bits in cell["connections"].items() if pin.startswith("RAD")
                              for b in bits if not isinstance(b, str)]
            pending = [b for b in inputs if b not in self.sources_memo]
            if pending and not expanded:
                stack.append((current, True))
                stack.extend((b, False) for b in pending)
                continue
            for b in inputs:
                found |= self.sources_memo.get(b, set())
            self.sources_memo[current] = frozenset(found)
        return self.sources_memo[bit]

    def find(self):
        """Every capture pin that sees a launch point of another clock."""
        found = []
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] not in SEQUENTIAL:
                continue
            for pin, clock_pin in capture_pins(self.netlist, cell_name, cell):
                clock = self.clock_of.get((cell_name, clock_pin))
                if clock is None:
                    continue
                for bit in cell["connections"][pin]:
                    if isinstance(bit, str):
                        continue
                    foreign = [s for s in self.sources(bit) if s[2] is not None and s[2] != clock]
                    if foreign:
                        found.append({"cell": cell_name, "pin": pin, "bit": bit, "clock": clock,
                                      "sources": foreign})
        return found


def register_names(netlist, cell_name):
    """Every name of a register, the preferred one first."""
    cell = netlist.cells[cell_name]
    if cell["type"] != "TRELLIS_FF":
        return [cell_name]
    bit = netlist.pin(cell_name, "Q")
    stem = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
    names = [a for a in netlist.aliases.get(bit, []) if bus_of(a)[0] == stem]
    names += [netlist.name(bit)] if netlist.name(bit) not in names else []
    names += [a for a in netlist.aliases.get(bit, []) if a not in names]
    known = [n for n in names if any(p.match(bus_of(n)[0]) for p, _ in STAGE_PATTERNS)
             or bus_of(n)[0].endswith(KNOWN_SUFFIXES)]
    return known + [n for n in names if n not in known]


def register_name(netlist, cell_name):
    return register_names(netlist, cell_name)[0]


KNOWN_SUFFIXES = (".destination_data", ".source_response", ".held_data", ".held_response",
                  "_pointer_gray", ".read_data")


def instance_of(name, suffix):
    return name[: -len(suffix)] if name.endswith(suffix) else None


STAGE_PATTERNS = [
    (re.compile(r"^(?P<inst>.*)\.stage1$"), "sync_bit"),
    (re.compile(r"^(?P<inst>.*)\.(up|ack)_stages$"), "session"),
    (re.compile(r"^(?P<inst>.*)\.(?P<side>write|read)_gray_stages\[0\]$"), "gray"),
]


def single_input_path(netlist, bit, source_bit):
    """Number of one-input LUTs between a source bit and a bit, or None if the path has real logic."""
    for steps in range(5):
        if bit == source_bit:
            return steps
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] != "cell" or netlist.cells[driver[1]]["type"] != "LUT4":
            return None
        inputs = {b for pin in "ABCD" for b in netlist.cells[driver[1]]["connections"].get(pin, [])
                  if not isinstance(b, str)}
        if len(inputs) != 1:
            return None
        bit = inputs.pop()
    return None


def first_stage(netlist, crossing, clock_of):
    """Check that a flop is the first stage of a two-flop synchronizer. Returns (steps, reason)."""
    sources = crossing["sources"]
    destination = register_name(netlist, crossing["cell"])
    if len(sources) != 1:
        return None, f"{destination} takes {len(sources)} bits from other clocks through logic"
    source_cell, _, _, source_bit = sources[0]
    source_type = netlist.cells[source_cell]["type"]
    if source_type != "TRELLIS_FF":
        return None, f"{destination} takes the output of {source_type} {source_cell} from another clock"
    if crossing["pin"] not in ("DI", "M"):
        return None, f"{destination} takes {register_name(netlist, source_cell)} from another clock on its {crossing['pin']} pin"
    steps = single_input_path(netlist, crossing["bit"], source_bit)
    if steps is None:
        return None, f"{destination} takes {register_name(netlist, source_cell)} from another clock through logic"
    crossing["path"] = "direct" if steps == 0 else "one-input LUT"
    output = netlist.pin(crossing["cell"], "Q")
    readers = netlist.readers.get(output, [])
    if output in netlist.output_bits or not readers:
        return None, f"{destination} takes {register_name(netlist, source_cell)} from another clock and is used as it is"
    for reader, reader_pin in readers:
        reader_cell = netlist.cells[reader]
        if (reader_cell["type"] != "TRELLIS_FF" or reader_pin not in ("DI", "M")
                or clock_of.get((reader, "CLK")) != crossing["clock"]):
            return None, (f"{destination} takes {register_name(netlist, source_cell)} from another clock "
                          f"and is read by {reader_cell['type']} {reader}.{reader_pin}")
    return steps, None


def classify(netlist, crossing, clock_of):
    """Kind of one captured bit, or (None, reason). Sets the path of the crossing."""
    cell = netlist.cells[crossing["cell"]]
    sources = crossing["sources"]
    source_cells = {s[0] for s in sources}
    crossing["path"] = "logic"
    if cell["type"] != "TRELLIS_FF":
        if cell["type"] == "DP16KD":
            return None, f"{crossing['cell']}.{crossing['pin']} of a block RAM is driven from another clock"
        return None, f"{cell['type']} {crossing['cell']}.{crossing['pin']} is driven from another clock"

    destination = register_name(netlist, crossing["cell"])
    bus, index = bus_of(destination)

    # Two-flop stages, found by their structure and named by their module
    steps, reason = first_stage(netlist, crossing, clock_of)
    if steps is not None:
        for pattern, kind in STAGE_PATTERNS:
            match = pattern.match(bus)
            if not match or (kind == "session" and index != 0):
                continue
            if kind == "gray":
                names = {bus_of(n)[0] for n in register_names(netlist, sources[0][0])}
                expected = f"{match.group('inst')}.{match.group('side')}_pointer_gray"
                if expected not in names:
                    return None, f"{destination} is a pointer stage fed from {sorted(names)[0]}, not {expected}"
                return "Gray pointer", None
            if kind == "session":
                return "Reset handshake", None
            instance = match.group("inst")
            if instance.endswith(("request_crossing", "acknowledge_crossing")):
                return "Handshake flag", None
            if re.search(r"(^|\.)crossing$", instance):
                return "Pulse toggle", None
        return "Two-flop synchronizer", None
    if any(pattern.match(bus) for pattern, _ in STAGE_PATTERNS):
        return None, reason

    # Held buses of the handshake
    for own, held in ((".destination_data", ".held_data"), (".source_response", ".held_response")):
        instance = instance_of(bus, own)
        if instance is None:
            continue
        for source_cell in source_cells:
            names = {bus_of(n)[0] for n in register_names(netlist, source_cell)}
            if instance + held not in names:
                return None, f"{destination} takes {sorted(names)[0]} from another clock, not {instance + held}"
        return "Held bus", None

    # Distributed RAM of a FIFO
    instance = instance_of(bus, ".read_data")
    if instance is not None:
        for source_cell in source_cells:
            if not source_cell.startswith(instance + ".distributed.words"):
                return None, f"{destination} takes {register_name(netlist, source_cell)} from another clock"
            if netlist.cells[source_cell]["type"] != "TRELLIS_DPR16X4":
                return None, f"{destination} takes {source_cell} from another clock"
        crossing["path"] = "RAM output"
        return "FIFO distributed RAM", None

    return None, reason


def dual_clock_rams(netlist, crossings):
    """Block RAMs whose two ports run on different clocks."""
    found = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        write_clock = crossings.clock_of.get((cell_name, "CLKA"))
        read_clock = crossings.clock_of.get((cell_name, "CLKB"))
        if write_clock and read_clock and write_clock != read_clock:
            if re.match(r"^.*\.block\.words(\.|$)", cell_name):
                kind = "FIFO block RAM"
            elif re.match(r"^.*\.engine\.headers\.words(\.|$)", cell_name):
                kind = "Header RAM"
            else:
                kind = None
            found.append({"cell": cell_name, "write_clock": write_clock, "read_clock": read_clock,
                          "kind": kind})
    return found


# Routed delays

SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
SDF_IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+\(([-\d.]+):[-\d.]+:([-\d.]+)\)\s+\(([-\d.]+):[-\d.]+:([-\d.]+)\)")
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([-\d.]+):[-\d.]+:([-\d.]+)\)\s+\(([-\d.]+):[-\d.]+:([-\d.]+)\)")
SDF_SETUP = re.compile(r"^\s*\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+\(([-\d.]+):[-\d.]+:([-\d.]+)\)")
SDF_TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+1\s*(ps|ns)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    """Split an SDF pin reference at its last unescaped divider."""
    parts = re.split(r"(?<!\\)/", reference)
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


class Routed:
    """Delays of the routed design from the SDF that nextpnr writes, in ns."""

    def __init__(self, path):
        self.into = defaultdict(list)
        self.setup = {}
        self.clock_to_out = {}
        scale = None
        instance = None
        with open(path) as handle:
            for line in handle:
                match = SDF_INTERCONNECT.match(line)
                if match:
                    source = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    low = min(float(match.group(3)), float(match.group(5)))
                    high = max(float(match.group(4)), float(match.group(6)))
                    self.into[sink].append((source, low, high))
                    continue
                match = SDF_IOPATH.match(line)
                if match:
                    low = min(float(match.group(3)), float(match.group(5)))
                    high = max(float(match.group(4)), float(match.group(6)))
                    source, sink = match.group(1), match.group(2)
                    if source in ("CLK", "CLKA", "CLKB", "WCK", "SCLK"):
                        self.clock_to_out[(instance, sink)] = (low, high)
                    else:
                        self.into[(instance, sink)].append(((instance, source), low, high))
                    continue
                match = SDF_SETUP.match(line)
                if match:
                    key = (instance, match.group(1))
                    self.setup[key] = max(self.setup.get(key, 0.0), float(match.group(4)))
                    continue
                match = SDF_INSTANCE.match(line)
                if match:
                    instance = unescape(match.group(1).strip())
                    continue
                match = SDF_TIMESCALE.match(line)
                if match:
                    scale = match.group(1)
        if scale is None:
            raise NetlistError(f"{path} has no TIMESCALE")
        factor = 0.001 if scale == "ps" else 1.0
        self.pins = defaultdict(set)
        for sink, edges in self.into.items():
            self.into[sink] = [(source, low * factor, high * factor) for source, low, high in edges]
            self.pins[sink[0]].add(sink[1])
        self.setup = {key: value * factor for key, value in self.setup.items()}
        self.clock_to_out = {key: (low * factor, high * factor) for key, (low, high) in self.clock_to_out.items()}
        self.memo = {}

    def pins_of(self, cell):
        return sorted(self.pins.get(cell, ()))

    def arrivals(self, node, depth=0):
        """Map each launching (cell, pin) behind a node to (shortest, longest) delay from its clock edge."""
        if node in self.memo:
            return self.memo[node]
        if depth > 200:
            raise NetlistError(f"path through {node[0]}.{node[1]} is too deep")
        result = {}
        if node in self.clock_to_out:
            result[node] = self.clock_to_out[node]
        for source, low, high in self.into.get(node, []):
            for launch, (shortest, longest) in self.arrivals(source, depth + 1).items():
                known = result.get(launch)
                candidate = (shortest + low, longest + high)
                if known is None:
                    result[launch] = candidate
                else:
                    result[launch] = (min(known[0], candidate[0]), max(known[1], candidate[1]))
        # A distributed RAM output launches its stored word. nextpnr has no delay
        # from the write clock to that output, so the word counts from the output.
        if "$DPRAM_COMB" in node[0] and node[1] == "F":
            result[node] = (0.0, 0.0)
        self.memo[node] = result
        return result

    def delay(self, destination_cell, source_cells):
        """Shortest and longest delay from any of the source cells to any clocked pin of the destination."""
        shortest, longest = None, None
        found = False
        for pin in self.pins_of(destination_cell):
            if pin in ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "LSR"):
                continue
            setup = self.setup.get((destination_cell, pin), 0.0)
            for (cell, _), (low, high) in self.arrivals((destination_cell, pin)).items():
                base = cell.split("$DPRAM_COMB")[0]
                if cell in source_cells or base in source_cells:
                    found = True
                    shortest = low if shortest is None else min(shortest, low)
                    longest = high + setup if longest is None else max(longest, high + setup)
        return (shortest, longest) if found else None


def compare_report(path, found, routed):
    """Check every register path between two clocks in the nextpnr report against the list."""
    with open(path) as handle:
        report = json.load(handle)
    failures = []
    compared = 0
    largest = 0.0
    for entry in report.get("critical_paths", []):
        if entry["from"] == entry["to"] or "<async>" in (entry["from"], entry["to"]) or not entry["path"]:
            continue
        source = entry["path"][0]["from"]["cell"].split("$DPRAM_COMB")[0]
        destination = entry["path"][-1]["to"]["cell"]
        total = sum(step["delay"] for step in entry["path"])
        if not any(c["cell"] == destination and any(s[0] == source for s in c["sources"]) for c in found):
            failures.append(f"nextpnr times {source} to {destination} ({entry['from']} to {entry['to']}), "
                            "which is not in the list")
            continue
        delays = routed.delay(destination, {source})
        if delays is None or abs(delays[1] - total) > 0.05:
            shown = f"{delays[1]:.2f}" if delays else "none"
            failures.append(f"{source} to {destination}: {total:.2f} ns in the nextpnr report, {shown} ns from the SDF")
            continue
        compared += 1
        largest = max(largest, abs(delays[1] - total))
    return compared, largest, failures


CONSTRAINT = re.compile(r"^Info: constraining clock net '(.+)' to ([\d.]+) MHz", re.M)
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)", re.M)


def periods_from_log(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    periods = {}
    for net, mhz in CONSTRAINT.findall(text):
        periods[net] = 1000.0 / float(mhz)
    for mhz, net in DERIVED.findall(text):
        periods[net] = 1000.0 / float(mhz)
    return periods


# Bounds in destination periods
BOUNDS = {
    "Gray pointer": 1,
    "Two-flop synchronizer": 1,
    "Reset handshake": 1,
    "Handshake flag": 1,
    "Pulse toggle": 1,
    "Held bus": 2,
    "FIFO distributed RAM": 2,
}


def group(netlist, crossings, clock_of):
    """Collect captured bits into rows by destination bus, clock pair and kind."""
    rows = {}
    for crossing in crossings:
        kind, reason = classify(netlist, crossing, clock_of)
        destination = register_name(netlist, crossing["cell"])
        bus, _ = bus_of(destination)
        source_clocks = sorted({s[2] for s in crossing["sources"]})
        for source_clock in source_clocks:
            key = (bus, source_clock, crossing["clock"], kind)
            row = rows.setdefault(key, {"destination": bus, "source_clock": source_clock,
                                        "destination_clock": crossing["clock"], "kind": kind,
                                        "reasons": [], "bits": [], "sources": set(), "paths": set()})
            sources = [s for s in crossing["sources"] if s[2] == source_clock]
            row["bits"].append((crossing["cell"], {s[0] for s in sources}))
            row["sources"] |= {bus_of(register_name(netlist, s[0]))[0] for s in sources}
            row["paths"].add(crossing["path"])
            if reason:
                row["reasons"].append(reason)
    return sorted(rows.values(), key=lambda r: (r["source_clock"], r["destination_clock"], r["destination"]))


def measure(row, routed, periods):
    """Routed delays of one row against its bound. Returns a list of failures."""
    failures = []
    longest_bits, shortest_bits = [], []
    row["per_bit"] = []
    for cell, source_cells in row["bits"]:
        delays = routed.delay(cell, source_cells)
        if delays is None:
            failures.append(f"{row['destination']}: no routed path from {sorted(source_cells)[0]} to {cell} in the SDF")
            continue
        shortest_bits.append(delays[0])
        longest_bits.append(delays[1])
        row["per_bit"].append((cell, delays[0], delays[1]))
    if not longest_bits:
        return failures
    row["longest"] = max(longest_bits)
    row["skew"] = max(longest_bits) - min(shortest_bits)
    if row["kind"] is None:
        return failures

    period = periods.get(row["destination_clock"])
    if period is None:
        return failures + [f"{row['destination']}: no period for clock {row['destination_clock']} in the log"]
    bound = BOUNDS[row["kind"]] * period
    row["bound"] = bound
    if row["longest"] > bound:
        failures.append(f"{row['destination']}: {row['longest']:.2f} ns from {plan_name(row['source_clock'])} "
                        f"exceeds {bound:.2f} ns ({BOUNDS[row['kind']]} x {plan_name(row['destination_clock'])})")
    if row["kind"] == "Gray pointer" and row["skew"] > period:
        failures.append(f"{row['destination']}: skew {row['skew']:.2f} ns exceeds one period of "
                        f"{plan_name(row['destination_clock'])} ({period:.2f} ns)")
    return failures


def path_of(row):
    for path in ("logic", "RAM output", "one-input LUT", "direct"):
        if path in row["paths"]:
            return path
    return "?"


def generic(name):
    """Replace the instance indices of a name by n, so repeated units share a row."""
    return re.sub(r"\[\d+\](?=\.)", "[n]", re.sub(r"^rx_clk\[\d+\]$", "rx_clk[n]", name))


def rst_table(rows, rams):
    merged = {}
    for row in rows:
        sources = sorted({generic(s) for s in row["sources"]})
        key = (generic(row["destination"]), ", ".join(sources), generic(plan_name(row["source_clock"])),
               generic(plan_name(row["destination_clock"])), row["kind"] or "Not matched", path_of(row))
        entry = merged.setdefault(key, {"count": 0, "bits": set()})
        entry["count"] += 1
        entry["bits"].add(len(row["bits"]))
    for ram in rams:
        key = (generic(ram["cell"]), "write port", generic(plan_name(ram["write_clock"])),
               generic(plan_name(ram["read_clock"])), ram["kind"] or "Not matched", "inside the block RAM")
        entry = merged.setdefault(key, {"count": 0, "bits": {36}})
        entry["count"] += 1

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Destination", "     - Source", "     - Clocks", "     - Copies", "     - Bits",
             "     - Kind", "     - Path"]
    for (destination, sources, source_clock, destination_clock, kind, path), entry in sorted(
            merged.items(), key=lambda item: (item[0][2], item[0][3], item[0][0])):
        shown = sources if len(sources) < 60 else sources.split(", ")[0] + " and others"
        bits = "/".join(str(b) for b in sorted(entry["bits"]))
        lines += [f"   * - ``{destination}``",
                  f"     - ``{shown}``" if shown != "write port" else "     - write port",
                  f"     - {source_clock} to {destination_clock}",
                  f"     - {entry['count']}",
                  f"     - {bits}",
                  f"     - {kind}",
                  f"     - {path}"]
    return "\n".join(lines) + "\n"


TABLE_START = ".. Crossing table, generated by tools/flow/cdc_check.py --update-doc. Do not edit."
TABLE_END = ".. End of the generated crossing table"


def update_doc(path, table):
    with open(path) as handle:
        text = handle.read()
    start = text.find(TABLE_START)
    end = text.find(TABLE_END)
    if start < 0 or end < start:
        raise NetlistError(f"{path} has no generated table markers")
    text = text[:start] + TABLE_START + "\n\n" + table + "\n" + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(
        description="List every register-to-register path between clock domains in a yosys netlist, "
        "match each with a crossing kind of the clock-crossing library, and bound the multibit ones "
        "in the routed delays. Fails on an unmatched crossing, a clock derived through logic or a "
        "bound exceeded.")
    parser.add_argument("netlist", help="yosys JSON of the whole design")
    parser.add_argument("--top", help="top module, by default the one marked top")
    parser.add_argument("--sdf", help="SDF of the routed design (nextpnr --sdf)")
    parser.add_argument("--log", help="nextpnr log, for the clock periods")
    parser.add_argument("--timing-report", help="nextpnr JSON report (--report), whose paths between "
                        "clocks must be in the list and agree with the SDF")
    parser.add_argument("--report", help="write the crossing report here as well")
    parser.add_argument("--update-doc", help="replace the generated crossing table in this document")
    parser.add_argument("--bits", action="store_true", help="list the routed delay of every bit of a multibit crossing")
    options = parser.parse_args()
    if bool(options.sdf) != bool(options.log):
        parser.error("--sdf and --log go together")
    if options.timing_report and not options.sdf:
        parser.error("--timing-report needs --sdf")

    output = []

    # Keep the table out of the terminal when it goes to a report
    def say(text="", table=False):
        if not (table and options.report):
            print(text, flush=True)
        output.append(text)

    # Read the netlist and find the crossings
    try:
        print(f"cdc: reading {options.netlist}", flush=True)
        netlist = Netlist(options.netlist, options.top)
        crossings = Crossings(netlist)
        found = crossings.find()
        rows = group(netlist, found, crossings.clock_of)
        rams = dual_clock_rams(netlist, crossings)
        routed = None
        periods = {}
        if options.sdf:
            print(f"cdc: reading {options.sdf}", flush=True)
            routed = Routed(options.sdf)
            periods = periods_from_log(options.log)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"cdc: FAIL, cannot run: {error}")
        return 1

    failures = list(crossings.errors)
    clocks = sorted({c for c in crossings.clock_of.values()})
    say(f"cdc: {len(clocks)} clocks: {', '.join(plan_name(c) for c in clocks)}")
    say(f"cdc: {len(found)} captured bits in {len(rows)} crossings, {len(rams)} dual-clock block RAMs")

    # Measure the routed delays
    for row in rows:
        if row["kind"] is None:
            count = len(row["bits"])
            failures.append(f"not a known crossing: {row['destination']}, {count} bit{'s' if count != 1 else ''} from "
                            f"{plan_name(row['source_clock'])} to {plan_name(row['destination_clock'])}, "
                            f"{row['reasons'][0]}")
        if routed is not None:
            failures += measure(row, routed, periods)
    if options.timing_report:
        try:
            compared, largest, problems = compare_report(options.timing_report, found, routed)
        except (OSError, ValueError, KeyError) as error:
            print(f"cdc: FAIL, cannot read {options.timing_report}: {error}")
            return 1
        failures += problems
        say(f"cdc: {compared} paths between clocks in the nextpnr report agree with the SDF "
            f"within {largest:.3f} ns")
        if compared == 0:
            failures.append(f"{options.timing_report} has no path between two clocks to compare")
    for ram in rams:
        if ram["kind"] is None:
            failures.append(f"not a known crossing: block RAM {ram['cell']} written in "
                            f"{plan_name(ram['write_clock'])} and read in {plan_name(ram['read_clock'])}")

    # Report
    say(table=True)
    say(f"{'Source clock':<16} {'Destination clock':<18} {'Kind':<22} {'Bits':>4} {'Path':<13} "
        f"{'Longest':>8} {'Skew':>6} {'Bound':>7}  Destination (source)", table=True)
    for row in rows:
        longest = f"{row['longest']:8.2f}" if "longest" in row else f"{'-':>8}"
        skew = f"{row['skew']:6.2f}" if "skew" in row and len(row["bits"]) > 1 else f"{'-':>6}"
        bound = f"{row['bound']:7.2f}" if "bound" in row else f"{'-':>7}"
        sources = sorted(row["sources"])
        shown = sources[0] + (f" +{len(sources) - 1}" if len(sources) > 1 else "")
        say(f"{plan_name(row['source_clock']):<16} {plan_name(row['destination_clock']):<18} "
            f"{row['kind'] or 'NOT MATCHED':<22} {len(row['bits']):>4} "
            f"{path_of(row):<13} {longest} {skew} {bound}  "
            f"{row['destination']} ({shown})", table=True)
    for ram in rams:
        say(f"{plan_name(ram['write_clock']):<16} {plan_name(ram['read_clock']):<18} "
            f"{ram['kind'] or 'NOT MATCHED':<22} {'':>4} {'block RAM':<13} "
            f"{'-':>8} {'-':>6} {'-':>7}  {ram['cell']}", table=True)
    if options.bits:
        for row in rows:
            if len(row.get("per_bit", [])) < 2:
                continue
            say(table=True)
            say(f"{row['destination']} ({row['kind'] or 'not matched'}), shortest and longest ns", table=True)
            for cell, shortest, longest in sorted(row["per_bit"], key=lambda b: -b[2]):
                say(f"  {shortest:6.2f} {longest:6.2f}  {register_name(netlist, cell)}", table=True)
    say(table=True)
    if routed is None:
        say("cdc: no SDF given, routed delays not checked")
    if failures:
        say(f"cdc: FAIL, {len(failures)} problem{'s' if len(failures) != 1 else ''}")
        for failure in failures:
            say(f"  {failure}")
    else:
        say(f"cdc: every crossing matched{' and within its bound' if routed else ''}")

    try:
        if options.report:
            with open(options.report, "w") as handle:
                handle.write("\n".join(output) + "\n")
            print(f"cdc: crossing table in {options.report}")
        if options.update_doc:
            update_doc(options.update_doc, rst_table(rows, rams))
            print(f"cdc: crossing table written into {options.update_doc}")
    except (OSError, NetlistError) as error:
        print(f"cdc: FAIL, {error}")
        return 1

    if routed is None and not failures:
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
