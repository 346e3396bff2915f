# kenema-acl

kenema-acl is an eight-port gigabit packet classifier for an inline industrial
firewall. It is one SystemVerilog image for an LFE5U-85F in CABGA554, speed
grade 8 first and grade 7 later with the same pins, clocks, rates and latency
bound. Four links pass through it, each a pair of RGMII ports. Four
hardware-threaded microcode engines, sixteen contexts each, run the
classification program and decide whether each frame is forwarded to the
partner port or dropped.

Release 2.0.2 is the RTL of commit 28703b4, one RTL for both speed grades,
with the flow, tests and documents of the commit that adds this paragraph.
The release notes in `doc/release_notes.rst` say what each release changed,
and the records in `runs/` how each change was found and checked. The status
below gives every figure with the commit that made it. Grade 8 meets every
clock on four of four seeds. Grade 7 meets every clock on one seed of four,
with 1.2 % in hand on core_clk, and that seed gives the grade-7 bitstream
(known issues).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its budgets, every unit, the resets, the clock crossings, the interface timing budgets, the assembler and the reference model |
| `doc/interface.rst` | Top-level ports, host SPI protocol, register map, and the outcome wherever requests meet |
| `doc/pin_plan.rst` | Pins, banks and I/O standards, with the contradictions for the board owners |
| `doc/clock_reset_plan.rst` | Clocks, PLL settings, resets of each domain |
| `doc/floorplan.rst` | Where each unit sits on the committed seed |
| `doc/build_guide.rst` | How to build and load the image and how to replace the program |
| `doc/verification.rst` | The test plan, the testbenches, coverage and the gate-level run |
| `doc/design_review.rst` | Faults found in the plan and the specification, with their fixes and tests |
| `doc/release_notes.rst` | What each release contains |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Synthesizable RTL, with vendor primitive wrappers in rtl/ecp5/ |
| sim/models/ | Simulation models of the vendor primitive wrappers |
| constraints/ | The LPF constraint file |
| ucode/ | The classification program |
| tools/ | Assembler, rule compiler, pin check, flow scripts, coverage scripts, planted faults |
| model/ | The bit-exact reference model of the classification program |
| tb/ | Unit testbenches, the engine testbench, the top-level testbench and the gate-level testbench |
| formal/murphi/ | Murphi models of the flow-lock protocol |
| tests/cases/ | Test inputs written by the project |
| runs/ | Records of timing, place-and-route, coverage and full-length runs |

## Building and testing

You need yosys (with read_slang), nextpnr-ecp5, the Trellis tools, Verilator 5,
Icarus Verilog 13, g++ and Python 3.11. `.ci/run` installs the Debian packages
it needs and then runs the test command:

    make ci

It checks the documents, lints the RTL with Verilator and Icarus, runs the unit
tests of every unit (MACs, clock crossings, ports with the transmit gap
testbench, engine, centre, rule counters and policers, host port and register
blocks, PHY management and watchdog), the assembler, the rule compiler, the
reference model, the forged-flow tests of the model, the flow, coverage,
utilisation and interface budget scripts, compares the program with the model
on 10,000 frames, runs the engine with the real program against the model,
runs the twenty-nine short top-level scenarios, one scenario on the image
with the power-up SRAM clear, and the planted faults of the testbench and of
the design, runs the four-state check, synthesizes the whole image, checks
that no latch is inferred, packs it for the device, checks the
pins against the device database and the I/O cells of a placed pin harness on
both grades, and runs the planted-fault table. Synthesis runs beside the
tests. Each stage's log is in `build/ci/`, and the run ends with a count of
passed and failed stages. A failing test that is listed in
`tests/known_misses.txt` is run and reported as a known miss.

To build the bitstream with the program in it, run `make image SEED=3
SPEED=8`, or `make image SEED=4 SPEED=7` for grade 7 (`doc/build_guide.rst`). Full-size runs are separate
targets and are not part of CI. `make release` runs all of those that a
release needs, one after the other.

| Target | Run |
|---|---|
| make image SEED=n SPEED=8 | Place and route, timing, hold, crossing, path and floorplan checks, bitstream with the program swapped in; SPEED=7 for grade 7 |
| make release-pnr | Place and route of seeds 1 to 4 on both grades side by side |
| make io-budget SPEED=g | Interface timing budgets from the routed seeds of grade g |
| make pnr SEED=n SPEED=8 PNR_REGIONS=1 | Place and route with the two link halves in regions |
| make test-top-full | One second of minimum-size frames on all eight ports in 20 segments, the mixed traffic |
| make test-top-full MIX=forward | The same with every frame on an established flow, every egress at line rate |
| make test-top-clear-all | The three resets during the power-up SRAM clear, on the image as delivered |
| make coverage | Line coverage per unit over the unit tests and the short scenarios |
| make test-gate-pad | The SRAM data pad on its gate-level cells against the pad model, in Icarus and Verilator |
| make test-gate | The synthesized netlist in Verilator with mixed traffic and host accesses |
| make test-gate-four-state | The synthesized netlist in Icarus after reset, no unknown output |
| make utilisation | Synthesis with the hierarchy kept, utilisation per unit against its share |
| make ooc-engine | Out-of-context timing of two engines on one control store, grades 8 and 7, three seeds |
| make ooc-port | Out-of-context packet buffer and dispatch timing, three seeds (PORT_OOC_SPEED=7 for grade 7) |
| make model | Murphi models of the flow locks (rumur) |
| make model-cdc | Murphi model of the FIFO reset handshake |
| make test-engine-program-long | The engine testbench on all four engine numbers |

## Status

Release 2.0.2 is the RTL of commit 28703b4. The commits after it change
the flow, scripts, testbenches and documents only. Each figure names the
commit it comes from; a figure of an earlier commit is kept where the RTL
change, the MDC divider of the PHY management, does not touch what it
measures. Place and route, coverage, the gate-level run and the utilisation
ran in checkouts of the commits named, side by side on 15 cores. CI figures
are from a run of `.ci/run` on a fresh clone on this machine.

| Item | Result | Commit |
|---|---|---|
| CI | 31 of 31 stages pass in 10 min 17 s (`.ci/run` on a clean clone, empty HOME, nothing else running), with the 29 short scenarios in 75 s and test-top-clear in 91 s beside synthesis | 83a9d95 |
| Top-level testbench, short | 29 of 29 scenarios pass with 71,467 checks, every clock within 0.01 ppm of its request; with the reference 100 ppm fast (mdio_fast_reference) the shortest MDC period at the pins is 439.956 ns and the shortest phase 219.978 ns against the 400 and 160 ns of clause 22 (runs/mdc-period-1.md); 27 of 27 planted testbench faults and 18 of 18 planted design faults caught | 138263f (RTL of 28703b4) |
| Top-level testbench with the SRAM clear | the image as delivered (SRAM_CLEAR = 1) with the SRAM model random: an SRAM reset through CONTROL, a board reset and a ref_clk stop 0.8 ms into the clear each start it again, STATUS bit 4 stays 1 until every one of the 524,288 words is zero with good parity, and an SRAM reset after the clear keeps the tables; 3 of 3 with 2,578 checks (`make test-top-clear-all`), clear_control in CI | 138263f (RTL of 28703b4) |
| Latency in the short scenarios | at most 3.904 us against 4 us (latency_pair, the worst case of the budget); the others at most 3.459 us (registers); after the 30.65 us engine reset of reset_engine at line rate every frame after the stated point at most 2.704 us, and 495 frames in the drain up to 21.5 us | 138263f (RTL of 28703b4) |
| Latency budget, worst case | 3.963 us on both grades for a tagged IPv6 SYN behind a three-pass lock holder of its own flow with both ports ending together; latency_pair measures 3.861 to 3.893 us on seeds 1 to 6 (runs/latency-pair-2.md) | 2dd26ad |
| Flow-lock hand-off | 23 engine cycles (287.5 ns), 24 when the section ends with END, against 336 ns between two frames of one engine; engine case lock_handoff, top-level one_flow and flow_states | 2dd26ad |
| Full-length run, forwarded flows | 20 of 20 segments, 11,904,880 frames, 11,904,720 forwarded, none dropped by verdict or refused, every verdict equal to the model and all 4,096 rule counters equal to the applied verdicts at the end of every segment; worst latency 2.664 us; 20,766 of 11,904,560 transmit gaps short (0.174 %, bar 1 %); every port and every segment's worst latency equal to run 5 on d4d6307 (runs/full-run-8.md) | 020b77d (RTL of 28703b4) |
| Full-length run, mixed traffic | 20 of 20 segments, 11,904,880 frames, 5,190,216 forwarded and 6,714,504 dropped by verdict, none refused, every verdict equal to the model and all 4,096 rule counters equal to the applied verdicts at the end of every segment; worst latency 2.746 us; no short transmit gap; every ring peak 68 words, the same in the first and last fifth; every segment equal to run 6 on d4d6307 (runs/full-run-7.md) | bb68b80 (RTL of 28703b4) |
| Place and route, grade 8 | every clock met on seeds 1 to 4, no hold violation, all 275 crossings matched and within their bounds; core_clk 138.62, 143.88, 138.45 and 139.10 MHz, engine_clk 97.40, 92.76, 92.50 and 94.92 MHz; on the committed seed 3, 10.8 % in hand on core_clk and 15.6 % on engine_clk (runs/pnr-15.md) | 28703b4 |
| Place and route, grade 7 | every clock met on seed 4 (core_clk 126.50 MHz, 1.2 % in hand; engine_clk 85.19 MHz, 6.5 %), the committed grade-7 seed; core_clk missed on seeds 1 and 2 (121.62 and 119.46 MHz, 9 and 10 endpoints) and met on seed 3 (128.60 MHz); engine_clk missed on seeds 1 to 3 (77.92, 79.97 and 78.05 MHz; 39, 1 and 21 endpoints); every other clock met; no hold violation, all crossings matched and within their bounds on every seed (runs/pnr-15.md) | 28703b4 |
| Hold analysis | nextpnr-ecp5 0.11.1 analyses hold after routing and prints a violation count only when there are violations; the flow's hold check fails on such a line, on a missing timing section or on a clock derived through logic (runs/hold-check.md) | 56dd858 |
| Interface timing budgets | close on both grades over the SDF of routed seeds 1 to 4, 21 of 21 each (`make io-budget`), every period taken with the reference 100 ppm off in the worse direction; least in hand on grade 7 the RGMII receive setup at the IDDRX1F (0.299 ns), the RGMII transmit setup and hold (0.300 ns) and the SRAM read data setup (0.468 ns), on grade 8 the RGMII transmit (0.300 ns), the RGMII receive (0.380 ns) and the SRAM read data setup (0.976 ns); MDIO setup and hold at the PHY 185.98 and 225.98 ns; the DDR cell, SRAM part and board figures are assumed (runs/pnr-15.md) | 28703b4 (script of 8158d9c) |
| Line coverage | every unit at 90 % or more, the lowest the rule counters with policers at 92.9 %, the engine at 98.2 %; 43 uncovered lines, each with its reason; every register written and read at the top level; the build with the SRAM clear is not instrumented (runs/coverage-6.md) | 138263f (RTL of 28703b4) |
| Gate-level run | the synthesized netlist with the program and the SRAM data pads in their I/O cells: SRAM clear of all 524,288 words, 631 mixed frames on eight ports, every verdict, 80 rule counters, the MAC counters and every SRAM word equal to the model, 1,726 checks, the figures of release 2.0.1; in Icarus no unknown output on 1,250 sample edges after reset (runs/gate-6.md) | b7856a7 (RTL of 28703b4) |
| Relay times at the top level, oscillator 15 % slow | core PLL lock loss and stopped ref_clk 3.5 oscillator periods (2 us) to the relay drive; stalled context and stalled direction 1.416 ms (2,909.3 and 2,904.0 periods, window 2,048 to 3,076); the assumed 5 ms relay release comes on top | 138263f (RTL of 28703b4) |
| Forged flow matches | both constructions that matched an open flow whatever the key fail, in the model under three keys and at the top level; random forged frames within the 99.9 % bound of c f 2^-16 | 53ef765 |
| Issued instructions per frame | 8 for an established IPv4 flow, 12 for an opening SYN, 23 at most for tagged IPv6, from the assembler's path analysis (473 words, 61,053 paths, locked sections at most 3 issues) | 53ef765 |
| Four-state Icarus run | no unknown top-level output after reset (32 checks in CI); on the synthesized netlist 20 checks over 1,250 sample edges (runs/gate-6.md) | 83a9d95 (netlist: b7856a7, RTL of 28703b4) |
| Program against reference model | 10,000 mixed frames with ARP floods, the final SRAM and the policers agree | 83a9d95 |
| Engine with the real program | 10 cases with the key written through its port and POLICE answered from the model, every frame matches | 83a9d95 |
| Synthesis | 35,768 LUT4, 4,394 CCU2C, 1,358 TRELLIS_DPR16X4, 32,992 flip-flops, 132 DP16KD, 40 DELAYG, 36 TRELLIS_IO, no multiplier, no latch | 28703b4 |
| Pins and packing | every pin passes the pin check; 15 global clocks, no packing warning; the I/O cells of a placed pin harness checked on grades 8 and 7 (55 checks each); the constraint file is that of release 1.0 | 83a9d95 |
| Engine out of context | two engines on one control store, `make ooc-engine`: grade 7 109.02, 107.72, 112.75 MHz and grade 8 129.12, 130.34, 128.02 MHz on seeds 1 to 3 against 107 MHz; limited by the write-back condition into the table queue and the lock table (runs/pnr-14.md); the engine is unchanged in 28703b4 | d4d6307 |
| Packet buffer and dispatch out of context | grade 8 174.28, 174.64, 174.70 MHz against 167 MHz; grade 7 150.13, 152.37, 155.76 MHz (runs/pnr-14.md); unchanged in 28703b4 | d4d6307 |
| SRAM controller out of context | sram_clk 156.81 to 167.56 MHz on grade 7 and 180.67 to 186.85 MHz on grade 8, seeds 1 to 4, run by hand with the yosys line of ooc-centre (doc/spec/sram.rst) | d2b6467 |
| Flow-lock Murphi models | both pass with the state counts of before (2,735,737 and 5,346,580), 14 seeded faults caught | 2dd26ad |
| Utilisation per unit | see the table below | b7856a7 (RTL of 28703b4) |
| Images and the program swap | `make image SEED=3 SPEED=8` and `make image SEED=4 SPEED=7` placed and routed without an allow-fail option, each with the SDF of its release run byte for byte, met every clock, checked hold and crossings, packed the bitstream and swapped the program into all 16 control store block RAMs, checked by unpacking it (runs/pnr-15.md) | b7856a7 (RTL of 28703b4) |

Utilisation per unit from `make utilisation` on the release RTL (28703b4),
against the grade-7 limit of each unit, release 1.0 plus one tenth (LUTs
count a CCU2C as two and a distributed RAM as six LUT sites). Every unit is
within its limit:

| Unit | LUTs | Share | Grade-7 LUT limit | DP16KD | Grade-7 DP16KD limit |
|---|---|---|---|---|---|
| RGMII MAC with FIFOs and counters (8) | 11,784 | 16,000 | 12,522 | 8 | 8 |
| Packet buffer and header dispatch (8) | 7,241 | 4,800 | 7,931 | 64 | 70 |
| Microcode engine (4), with the link FIFOs | 24,202 | 18,000 | 24,785 | 12 | 13 |
| Control store (2) | 22 | 800 | 24 | 16 | 17 |
| Rule tables, lookup, SRAM controller | 2,184 | 2,500 | 2,388 | 16 | 17 |
| Rule counters and policers | 3,125 | 3,000 | 3,421 | 16 | 17 |
| Verdict, bypass, egress (4) | 3,112 | 3,200 | 3,458 | 0 | 0 |
| Host register bus and loader | 1,867 | 1,500 | 2,026 | 0 | 0 |
| Clocks, resets and watchdog | 1,101 | | 1,196 | 0 | 0 |

## Known issues

Each item says what is missing or wrong and why.

- Grade 7 meets every clock on one seed of four (seed 4 of run 15, core_clk
  126.50 MHz, engine_clk 85.19 MHz, runs/pnr-15.md), which is the committed
  grade-7 seed and gives the grade-7 bitstream. Its 1.2 % on core_clk misses
  the 3 % margin bar on the committed grade-7 seed, and a change that needs a
  new place and route may lose it. Seeds 1 to 3 miss core_clk (121.62 and
  119.46 MHz on seeds 1 and 2), engine_clk (77.92, 79.97 and 78.05 MHz) or
  both; run 14 on d4d6307 met core_clk on no seed (116.10 to 122.71 MHz).
  The core_clk misses are the path from a transmitter's held-word count or
  the egress queue through the queue pop to the egress verdict and result
  registers, and a transmitter's frame count from its last-word flag, six to
  eight levels with 69 to 79 % of the delay in routing. The engine_clk misses
  run from an engine reset copy into the table queue count and the engine
  register bus, 83 to 87 % routing. Grade 8 meets every clock on all four
  seeds. Four attempts at the core_clk path have been routed on grade 7: two
  rounds of register changes from the full list of failing endpoints
  (runs/pnr-12-grade7.md; core_clk from 109.15 to 116.99 MHz to 119.53 to
  123.02 MHz), the static placer (worse, runs/pnr-12-grade7.md), and a change
  that decided egress's frame end and the transmitter's ready from
  flip-flops, which moved the misses into dispatch and engine_clk and was not
  merged (runs/pnr-13.md).
- On grade 7 the packet buffer with dispatch misses its 167 MHz
  out-of-context bar on all three seeds (150.13, 152.37 and 155.76 MHz, run
  14, commit d4d6307); on grade 8 it meets it on all three (174.28, 174.64
  and 174.70 MHz). The whole image needs 128.75 MHz of it on grade 7. The two
  engines out of context meet 107 MHz on grade 7 with 0.7 % in hand on seed 2
  (107.72 MHz).
- The latency budget of the longest path (a tagged IPv6 SYN on the 23-issue
  path behind a three-pass lock holder of its own flow, both ports ending
  together) is 3.963 us, 37 ns under the 4 us bound, which is less than the
  run-to-run spread of the measured worst case; latency_pair measures 3.861 to
  3.893 us on seeds 1 to 6 (runs/latency-pair-2.md). The budget counts passes
  of seven and eight cycles; more than seven ready contexts in one engine
  lengthen a pass, and egress reading the same ring during the dispatch copy
  can add up to 0.35 us, which the scenario meets but does not force.
- One flow's lock passes from frame to frame in 23 cycles (24 when the
  section ends with END) against the 26.88 cycles between two frames of one
  engine at line rate. Operations of other frames that the lock table takes
  first add three or four cycles each and are absorbed only because most
  frames hold the lock for two passes, a property of the program that a
  replaced program need not keep.
- Resources over their share (table above): the packet buffers with dispatch
  by 51 %, the engines with the link FIFOs by 34 %, the host bus by 24 % and
  the counters with policers by 4 %. Every unit is within its grade-7 limit
  of release 1.0 plus one tenth, the engines by 583 LUTs (2.4 %) since each
  link's count FIFO is counted with them.
- The interface budgets close on both grades, but the device figures for
  DDR inputs and outputs could not be read from the data sheet and are marked
  assumed, as are the SRAM part, board and pad figures; the grade-7 RGMII
  figures are the grade-8 ones raised by the change in the Trellis cell
  delays. nextpnr models the global clock networks with zero delay, gives
  every pad the same fixed delay on both grades and does not time paths to
  pads, so the receive clock insertion delay and the skew at the transmit
  cells are not from a routed run.
- The hold check sees only what nextpnr reports: no skew on global clocks,
  no fast corner or minimum routing delays, no crossings between unrelated
  clocks and no I/O timing (runs/hold-check.md). The clock-crossing check
  takes its delays from the same model and leaves out the write-to-output
  time of distributed RAM, block RAM crossings (no routed path) and paths
  from pins and PLL lock outputs. The header RAM, written in core_clk and
  read in engine_clk, is accepted by instance path; its order is asserted in
  every top-level scenario against the four engine_clk edges that the
  descriptor FIFO guarantees, while every run shows at least eight, so a slot
  handed over up to about four edges early would still pass. The check does
  not prove that the bits of a multibit two-flop synchronizer are
  independent.
- The path report reads only the synthesized netlist, not an out-of-context
  one, and like nextpnr's SDF treats every edge as rising.
- The gate-level run has no delays. Through the netlist the SRAM clear
  writes zero words, which a pad that never drives would also give, so only
  the flow writes after the clear and the final comparison of every SRAM
  word show that the pads drive. Its frame counts differ from
  gate-level run 2 on the same seed, and the cause was not examined.
- Nine lines have no test (runs/coverage-3.md): entry 16 of the lock table,
  claimed only when entries 0 to 15 all hold flows (five lines); a host-table
  read answered with an error, which needs an SRAM reset during the read; a
  frame start leaving a receive FIFO while the core side still marks the
  clock lost (two lines), which rxc_stop and reset_rx do not produce; and the
  simulation message for a descriptor naming a busy slot. Branch arms are
  reported but not held to the bar; the MAC's are at 89.4 %.
- After an engine reset of length t, frames that arrive before 3.2 t + 1 us
  after the release are not held to the latency bound. In reset_engine a
  30.7 us reset at line rate gave up to 12.3 us for frames in the drain on
  its CI seed, by the latency rule of this release, and at most 2.59 us after
  the stated point.
- The top-level runs before this release did not apply their clock offsets:
  every delay was rounded to 1 ps and Verilator cast the simulation time to
  whole nanoseconds inside an expression, so the full-length runs of release
  1.0 ran every clock at nominal and never built a backlog from a clock
  offset. They also measured latency from the end of the previous frame on
  the port.
- A frame dropped by a receive FIFO while the core domain is in reset, or
  within three cycles after it, is not counted in rx_fifo_drops (MAC
  section), and the testbench checks that counter only against an upper
  limit.
- A frame whose verdict the engine traced but dispatch had not yet taken when
  an engine or core reset began may be faulted and dropped. The testbench
  allows it. The testbench counts a verdict as taken at dispatch's handshake
  even if dispatch then discards it as stale, and it excuses a policer update
  of a frame ended by a reset by port and sequence number, not by the frame.
  At the end of a run each rule counter is compared with the verdicts that
  dispatch passed to egress, but a counter may hold either value for an
  applied fault verdict, for a result inside a reset window that the sweep
  could also have given, for a verdict taken whose result never appeared,
  and for a count less than 2 us before a power-level reset or the final
  read.
- At seeds other than the CI seed some short scenarios fail, the scenario and
  seed varying with the RTL and the bench. On 28703b4 with the bench of
  83a9d95, `make test-top` at seed 3 fails reset_core ("core_clk register
  bridge 0: no transfer was offered in the first cycle after the core
  reset"), not examined, and at seed 7 relay_direction ("engine 3 gives no
  verdict after the core reset"); the other 28 scenarios pass at both seeds.
  On d4d6307 and on release 2.0.0 both scenarios failed at seeds 3 and 7
  (runs/reset-faults-1.md). relay_direction runs mixed traffic at 10 % load,
  so a link may classify no frame between the end of the reset window and the
  end of the run; that is read from the logs, not shown.
- The host resets of mdio_resets set CONTROL bit 15 in the register itself,
  because a write through the SPI port takes 9.3 us and cannot come 1.0 us
  after the last; the engine and core resets of the verdict sweeps are
  written through the port, so their ACKs are 20 us apart. The stand-in has
  no PHY management or count FIFO and reports those checks as not run.
- The first-cycle checks after a reset cannot offer a transfer to a port
  whose sender is reset with it (verdict into dispatch, egress, descriptor
  write after a core reset, SRAM request after an engine reset), and after a
  core reset through CONTROL the offers are only reported, because a host
  read cannot be held at the port across that release; the forced core reset
  of reset_core offers one at every port. The descriptor check counts a
  transfer as offered whenever a ring holds a frame not yet sent, which is
  looser than a committed frame waiting for dispatch; relay_context holds its
  reset until such a frame waits.
- The flow hash is keyed, but the default key is public until the host
  writes its own, and tabulation hashing is not a pseudorandom function, so
  a sender that sees which of its frames pass can learn relations between
  key words. The forged-match bound is c f x 2^-16 per frame with c up to
  12 for IPv6 frames. The host table is direct-mapped and blocks only the
  source of opening frames. Stamps of frames that wait more than 16.7 ms in
  a ring alias.
- Tagged IPv6 frames issue up to 23 instructions, above the 18 budgeted for a
  minimum frame, within the 28.8 issue slots of the shortest such frame
  (budgets section).
- The watchdog cannot see a core domain held in reset through CONTROL, and
  halting an engine while its link is inline trips the link. Nothing watches
  osc_clk itself.
- The engine faults FLOCK and SWRITE misuse but not a TABLE or POLICE inside a
  locked section, which only the assembler rejects.
- A policer idle for 2^31 stamp ticks (17.2 s) gets no refill until the stamp
  counter comes round.
- The engine testbench's seeded fault that calls the model at frame end instead
  of at the lock grant is not detected, because with the current program the
  two orders are the same. Planted fault M7 (the reset value of the stall
  monitor's previous toggle) is equivalent, because the primed flag masks it.
- Verilator 5.046 computes a wide indexed part-select before a non-inlined
  function in its start index has run, and casts $realtime to an integer
  inside an expression. The rule counter bench avoids the first pattern and
  the top-level bench copies the time into a variable before scaling it.
- The utilisation counts the 36 SRAM enable flip-flops, which sit in the I/O
  cells, as fabric flip-flops, and the interface budget script finds the data
  pads by their instance name.
- nextpnr 0.11.1 computes the heap placer's limit of attempts per cell in a
  32-bit int, which overflows for this design and left 10,000 attempts, too
  few for grade-7 seed 2 of place and route 15. The flow lifts the limit for
  the whole image, so a placement that can never be made legal would run on
  instead of stopping with an error.
- The PLL's period jitter is in no testbench. With the reference 100 ppm
  fast MDC keeps about 40 ns above the 400 ns period of clause 22 for it.
- The unit and top-level testbench builds still follow file dates, so a
  checkout laid anew builds them again, which takes a few minutes; the
  synthesis, place-and-route, gate-level and coverage builds follow the
  content of their inputs.
- The Murphi models leave out cycle counts, other engines, host-table writes
  and drain timeouts, as the flow lock section states.
- The gate-level testbench repeats about twenty lines of the top-level
  testbench's transmit decoding and its clock and pin set-up instead of
  sharing them, the forged-flow frames are built twice, once for the model
  test and once for the top-level scenario, and the transmit gap testbench
  declares the packet buffer's signals again instead of sharing them with
  the port testbench.
