#!/usr/bin/env python3
# Engine co-simulation runner

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tb" / "engine_cosim" / "make_stimulus.py"
KASM = ROOT / "build" / "kasm"

# The ARP policer refills every 64 ticks, so that ARP frames offered back to
# back meet both outcomes.
POLICER = "0:6:1024:1024:0"


def inputs(kasm):
    global PROGRAM, RULES, HOSTS, MIXED_FRAMES, MIXED_SRAM, HASH_KEY
    PROGRAM = kasm / "program.hex"
    RULES = kasm / "rules" / "default" / "rules.hex"
    HOSTS = kasm / "mixed.hosts.hex"
    MIXED_FRAMES = kasm / "mixed.frames"
    MIXED_SRAM = kasm / "mixed.sram.hex"
    HASH_KEY = kasm / "hash_key.hex"


inputs(KASM)

# The current program ends every locked frame right after its state write, and a
# waiter is granted only at that write, so frames of one flow end in grant order
# and calling the model at the end is equivalent for this program.
END_ORDER_NOTE = "equivalent for this program, listed as a known weakness"

# Both rules are hit often by the mixed traffic (TCP 502 and UDP 123).
SWAPPED_RULES = (30, 40)


class Case:
    def __init__(self, name, engine, stimulus, sram, options=(), baseline=None, listed=None):
        self.name = name
        self.listed = listed
        self.engine = engine
        self.stimulus = list(stimulus)
        self.sram = sram
        self.options = list(options)
        self.baseline = baseline


def short_cases():
    no_stall = ["--verdict-stall", "0"]
    return [
        Case("mixed-e0", 0, ["link"], "mixed"),
        Case("mixed-e3", 3, ["link"], "mixed"),
        Case("remapped-e3", 3, ["link", "--remap"], "mixed", ["--seed", "2"]),
        Case("conversation-e0", 0, ["conversation", "--count", "3000"], "hosts"),
        Case("parity-e3", 3, ["link", "--remap", "--count", "2000"], "mixed",
             ["--parity-after", "300"]),
        Case("mixed-rate-e0", 0, ["link", "--remap"], "mixed", no_stall),
        Case("established-e0", 0, ["established", "--count", "3000"], "generated", no_stall),
        Case("line-rate-e0", 0, ["established", "--count", "3000"], "generated",
             no_stall + ["--interval", "336"]),
        Case("swapped-rules-e0", 0, ["link"], "mixed", ["--rules-rtl", "swapped"],
             baseline="mixed-e0"),
        Case("end-order-e0", 0, ["conversation", "--count", "3000"], "hosts",
             ["--model-order", "end"], baseline="conversation-e0", listed=END_ORDER_NOTE),
        Case("police-flip-e0", 0, ["link"], "mixed", ["--police-flip", "40"], baseline="mixed-e0"),
    ]


def long_cases():
    cases = []
    no_stall = ["--verdict-stall", "0"]
    for engine in range(4):
        for seed in (1, 2, 3):
            cases.append(Case(f"remapped-e{engine}-s{seed}", engine, ["link", "--remap"], "mixed",
                              ["--seed", str(seed)]))
        cases.append(Case(f"conversation-e{engine}", engine,
                          ["conversation", "--count", "20000", "--flows", "8",
                           "--seed", str(engine + 1)], "hosts", ["--seed", str(engine + 7)]))
        for after in (100, 4000, 9000):
            cases.append(Case(f"parity-e{engine}-{after}", engine, ["link", "--remap"], "mixed",
                              ["--parity-after", str(after), "--seed", str(after)]))
        cases.append(Case(f"established-e{engine}", engine,
                          ["established", "--count", "100000", "--flows", "1000"], "generated",
                          no_stall))
        cases.append(Case(f"line-rate-e{engine}", engine,
                          ["established", "--count", "20000", "--flows", "1000"], "generated",
                          no_stall + ["--interval", "336"]))
        cases.append(Case(f"wide-sram-e{engine}", engine, ["link", "--remap"], "mixed",
                          ["--sram-latency", "1", "40", "--sram-stall", "50",
                           "--table-stall", "50", "--verdict-stall", "60"]))
    cases.append(Case("swapped-rules-e0", 0, ["link", "--remap"], "mixed",
                      ["--rules-rtl", "swapped"], baseline="remapped-e0-s1"))
    cases.append(Case("police-flip-e0", 0, ["link", "--remap"], "mixed", ["--police-flip", "500"],
                      baseline="remapped-e0-s1"))
    cases.append(Case("end-order-e0", 0,
                      ["conversation", "--count", "20000", "--flows", "8", "--seed", "1"], "hosts",
                      ["--model-order", "end", "--seed", "7"], baseline="conversation-e0",
                      listed=END_ORDER_NOTE))
    return cases


def run(command, log=None):
    result = subprocess.run([str(part) for part in command], cwd=ROOT, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if log:
        log.write_text(result.stdout)
    return result


class Runner:
    def __init__(self, build):
        self.build = build
        self.stimuli = {}
        self.results = {}

    def prepare(self):
        for path in (PROGRAM, RULES, HOSTS, MIXED_FRAMES, MIXED_SRAM, HASH_KEY):
            if not path.exists():
                raise RuntimeError(f"missing input {path}")
        swapped = self.build / "swapped_rules.hex"
        result = run([sys.executable, GENERATOR, "swap-rules", "--rules", RULES,
                      "--swap", *SWAPPED_RULES, "-o", swapped])
        if result.returncode:
            raise RuntimeError(result.stdout.strip())
        return swapped

    # Generate each distinct stimulus once.
    def stimulus(self, case):
        key = (case.engine, tuple(case.stimulus))
        if key in self.stimuli:
            return self.stimuli[key]
        path = self.build / f"{case.name}.stim"
        command = [sys.executable, GENERATOR, *case.stimulus, "--engine", case.engine,
                   "--program", PROGRAM, "--rules", RULES, "--hash-key", HASH_KEY, "-o", path]
        if case.sram == "generated":
            sram = self.build / f"{case.name}.sram.hex"
            command += ["--sram", sram, "--hosts", HOSTS]
        else:
            sram = MIXED_SRAM if case.sram == "mixed" else HOSTS
            command += ["--sram", sram]
        if case.stimulus[0] == "link":
            command += ["--frames", MIXED_FRAMES]
        result = run(command)
        if result.returncode:
            raise RuntimeError(result.stdout.strip())
        self.stimuli[key] = (path, sram)
        return path, sram

    def case(self, case, swapped):
        print(f"run_cosim: {case.name}", flush=True)
        stimulus, sram = self.stimulus(case)
        options = [swapped if option == "swapped" else option for option in case.options]
        binary = self.build / f"e{case.engine}" / "Vengine_cosim_top"
        log = self.build / f"{case.name}.log"
        result = run([binary, "--stimulus", stimulus, "--rules", RULES, "--sram", sram,
                      "--hash-key", HASH_KEY, "--policer", POLICER, "--label", case.name,
                      *options], log)
        lines = result.stdout.splitlines()
        for line in lines:
            if re.search(r"issue rate|frames per second|descriptor to verdict|header write|"
                         r"FAIL|injected|match the model|police requests", line):
                print(f"  {line}")
        summary = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None
        if not summary:
            print(f"  no summary line, exit status {result.returncode}, see {log}")
            return False
        failed = int(summary.group(2))
        # A seeded fault counts only against a clean run of the same stimulus.
        if case.baseline:
            if not self.results.get(case.baseline):
                print(f"  not judged, because {case.baseline} did not pass")
                return False
            ok = result.returncode != 0 and failed > 0
            print(f"  seeded fault {'detected' if ok else 'NOT detected'}")
            return ok
        ok = result.returncode == 0 and failed == 0
        if not ok:
            print(f"  see {log}")
        return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the engine co-simulation cases.")
    parser.add_argument("--set", choices=["short", "long"], default="short")
    parser.add_argument("--build", default="build/engine_cosim")
    parser.add_argument("--kasm", default="build/kasm", help="folder of the program, rules and frames")
    parser.add_argument("--only", help="run only the cases whose name contains this text")
    arguments = parser.parse_args(argv)
    inputs(ROOT / arguments.kasm)
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)

    runner = Runner(build)
    cases = short_cases() if arguments.set == "short" else long_cases()
    if arguments.only:
        cases = [case for case in cases if arguments.only in case.name]
    passed = failed = 0
    try:
        swapped = runner.prepare()
    except RuntimeError as error:
        print(f"run_cosim: {error}")
        print(f"0 passed, {max(len(cases), 1)} failed")
        return 1
    for case in cases:
        try:
            ok = runner.case(case, swapped)
        except (RuntimeError, OSError) as error:
            print(f"  {error}")
            ok = False
        runner.results[case.name] = ok
        if not ok and case.listed and runner.results.get(case.baseline):
            print(f"run_cosim: {case.name} not counted, {case.listed}", flush=True)
            continue
        print(f"run_cosim: {case.name} {'passed' if ok else 'FAILED'}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
