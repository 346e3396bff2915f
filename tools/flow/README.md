# Synthesis and place-and-route flow

You run the flow from the top of the checkout with make. Every stage writes
into `build/` and records a hash of the content of its inputs, so a stage is
redone when an input changes and skipped otherwise, whatever the file dates.

| Target | What it does | Products |
|---|---|---|
| `make synth` | yosys (read_slang, `synth_ecp5 -nowidelut`), then the latch check | `build/synth/kenema_acl.json`, `yosys.log`, `utilisation.txt` |
| `make pack-check` | nextpnr-ecp5 `--pack-only` on the netlist with the constraint file, and a count of global clocks | `build/flow/pack/pack.log` |
| `make pnr SEED=n SPEED=8` | full place and route (`--placer heap --router router1`), then the path report, the timing summary, the hold check, the clock-crossing check and the floorplan summary | `build/pnr/<speed>-<seed>-<placer>-<router>/kenema_acl.config`, `report.json`, `nextpnr.log`, `kenema_acl.sdf`, `paths.txt`, `cdc.txt`, `routed.json`, `floorplan.rst`, `floorplan.png` |
| `make bitstream SEED=n SPEED=8` | ecppack of the routed configuration | `build/pnr/<speed>-<seed>/kenema_acl.bit` |
| `make test-clock-reset` | clock and reset unit testbench in Icarus and Verilator | `build/flow/clock_reset/` |
| `make ooc-port` | packet buffer and dispatch of one link out of context at 167 MHz, three seeds side by side; `PORT_OOC_SPEED=7` places it on grade 7 | `build/port/ooc/nextpnr-<seed>.log`, `report-<seed>.json`, on grade 7 under `build/port/ooc/grade7/` |
| `make test-flow` | tests of the latch check, timing summary, hold check, clock-crossing check, path report and stamps | |

SEED defaults to 3 and SPEED to 8. The device is the LFE5U-85F in CABGA554.

## Source sets

Every `.sv` under `rtl/` except `rtl/ecp5/` is portable RTL. Synthesis reads
the packages first (`rtl/common/*_pkg.sv`, then any other `*_pkg.sv`), then the
portable RTL and `rtl/ecp5/`. Simulation uses `sim/models/` in place of
`rtl/ecp5/`. `mk/flow.mk` exports the two lists as `SYNTH_SOURCES` and
`SIM_SOURCES`. Synthesis defines `SYNTHESIS` and takes the ECP5 cell
declarations from the installed yosys (`cells_bb.v`, and `cells_sim.v` for
DP16KD), so no vendor file is kept here. A unit that instantiates a primitive
outside `rtl/ecp5/`, as the packet buffer does with its block RAMs, keeps a
behavioural model of it under `ifndef SYNTHESIS`.

## Memory initialisation

The flow defines the macro `KENEMA_MEM_DIR` as a quoted absolute path, by
default `build/mem` in the checkout (make variable `MEM_DIR`). A unit that
reads a file with `$readmemh` takes its name from an `INIT_FILE` parameter,
and the top level builds that name from the macro, for example
``{`KENEMA_MEM_DIR, "/control_store.hex"}``. In a simulation you pass the same
macro yourself, with `+define+$(MEM_DEFINE)` for Verilator or `-D$(MEM_DEFINE)`
for Icarus. The `.hex` files in `MEM_DIR` are inputs of the synthesis stamp.

## Checks

`check_latches.py` fails when the yosys log shows a latch cell, a "Latch
inferred" message, a latch warning or a logic loop, which is what yosys-slang
makes of an `always_comb` that leaves a path unassigned. It also fails when the
log is missing, unfinished or has no statistics.

`timing_summary.py` prints each clock's Fmax against its target and fails when
a clock misses its target, when a clock has no constraint from the constraint
file and none derived by nextpnr (nextpnr then times it at 12 MHz without a
word), or when the report or the constraint step of the log is missing.
nextpnr derives the PLL output and OSCG constraints itself from the FREQUENCY
of ref_clk. The flow passes `--timing-allow-fail` only under
`PNR_RECORD_FAILING=1`, to record a run that misses a clock, whose timing
summary still fails. It never passes `--lpf-allow-unconstrained`.

`hold_check.py` reads a nextpnr log and fails when nextpnr reports a hold
violation, when the log has no timing report after routing, or when a path
runs between two clocks derived from each other through logic. nextpnr-ecp5
0.11.1 checks hold on every register pair of one clock and prints
`N Hold/min time violations` only when N is not zero, so the check first
makes sure that the routed report is there. For clocks derived through logic
it applies the delay between the clocks with the wrong sign, which hides a
real violation and invents a false one, so such a design is refused. The
check runs after `make pnr` and for each seed of `make ooc-port`, and
`runs/hold-check.md` records what it does and does not cover.

`cdc_check.py` lists every register path between two clocks in the netlist
of `make synth`, matches each with a crossing kind of the specification
(Clock-crossing library, Crossings of the image) and bounds the routed delay
of each from the SDF of `make pnr`. It fails on a crossing of no known kind, a
clock made in logic, a bound exceeded, a cell type it does not know, or a
missing netlist, SDF or clock period. It writes the full list into `cdc.txt`
in the run folder, and `--update-doc doc/spec/cdc.rst` rewrites the generated
table of the specification. `runs/cdc-1.md` records its first run on the
image.

`path_report.py` lists the register-to-register paths of every clock of a
routed design, because the nextpnr report gives one path per clock. It takes
the netlist of `make synth`, the SDF, the log and the JSON report of `make
pnr`, and reuses the netlist and SDF readers of `cdc_check.py`. For each clock
it prints the endpoints longer than the period with the units they belong to,
then the worst endpoints (`--top`, 50 in `make pnr`), each with its slack, its
launch register, its logic levels (carry steps not counted), its share of
routing and its unit, and the worst path step by step. `--margin 3` counts an
endpoint as failing unless the clock keeps 3 % of its frequency in hand, and
`--trace REGEX` prints the path into every endpoint whose name matches. The
worst path of each clock must agree with the nextpnr report within 0.05 ns.
It fails on a disagreement, a clock that one side has and the other lacks, a
clock without a period, an SDF line it does not parse, or a missing input,
but not on a missed target, which the timing summary reports. `make pnr`
writes its output into `paths.txt` in the run folder, before the timing
summary so that a failing run keeps it.

`ooc_summary.py` prints each out-of-context seed's Fmax, cells and worst path,
runs the hold check on its log, and fails when a seed misses the target or a
log is missing or unfinished.
