# kenema-acl

kenema-acl is an eight-port gigabit packet classifier for an inline industrial
firewall. It is one SystemVerilog image for an LFE5U-85F in CABGA554, speed
grade 8 first and grade 7 later with the same pins, clocks, rates and latency
bound. Four links pass through it, each a pair of RGMII ports. Four
hardware-threaded microcode engines, sixteen contexts each, run the
classification program and decide whether each frame is forwarded to the
partner port or dropped.

Release 2.0.0 is the image of commit @@REL@@, built from one RTL for both speed
grades; release 1.0.0 was the grade-8 image at commit 5dbe388. The release
notes are in `doc/release_notes.rst`, and the status below gives every figure
with the commit that made it. Grade 7 does not meet every clock yet (known
issues).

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
runs the twenty-four short top-level scenarios and the planted faults of the
testbench and of the design, runs the four-state check, synthesizes the whole
image, checks that no latch is inferred, packs it for the device, checks the
pins against the device database and the I/O cells of a placed pin harness on
both grades, and runs the planted-fault table. Synthesis runs beside the
tests. Each stage's log is in `build/ci/`, and the run ends with a count of
passed and failed stages. A failing test that is listed in
`tests/known_misses.txt` is run and reported as a known miss.

To build the bitstream with the program in it, run `make image SEED=3
SPEED=8` or `SPEED=7` (`doc/build_guide.rst`). Full-size runs are separate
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

Release 1.0.0 is commit 5dbe388. Figures come from the commit named in each
row. Commits after 9b63819 change no synthesized logic: they remove a module
that nothing instantiated and change scripts, tests and documents, so the
netlist of 9b63819 is the netlist of the release. CI figures are from a run of
`.ci/run` on a fresh clone on this machine.

| Item | Result | Commit |
|---|---|---|
| CI | all 28 stages pass in 16 min 35 s on 15 cores (the planted-fault table takes 7.9 min and synthesis 7.4 min, beside the tests) | 931ee3a |
| Top-level testbench, short | 21 of 21 scenarios pass with 27,092 checks; 27 of 27 planted testbench faults and 13 of 13 planted design faults caught | 931ee3a |
| Latency in the short scenarios | at most 3.348 us against 4 us (rxc_stop); after the 30.65 us engine reset of reset_engine at line rate, 273 frames after the stated point (99.08 us after the release) at most 2.588 us, and 466 frames in the drain up to 6.104 us | 931ee3a |
| Full-length run, mixed traffic | 20 segments of 50 ms, 11,904,800 minimum-size frames on eight ports, 5,165,356 forwarded and 6,739,284 dropped by verdict, every verdict equal to the model, no drop other than by verdict, worst latency 2.742 us (a TCP SYN leaving port 6); every port's ring peaked at 68 words in every segment, the same in the first and last fifth (runs/full-run-2.md) | 9b63819 |
| Full-length run, forwarded flows | 20 segments of 50 ms, 11,904,800 minimum-size frames, 99.9987 % forwarded and every egress at 99.999 % of line rate, every verdict equal to the model, no drop by verdict or by a MAC, worst latency 1.240 us (a TCP SYN leaving port 5 while the flows open); 9,703,699 of 11,904,480 transmit gaps below 12 bytes, the shortest 8 bytes; every port's ring peaked at 68 words in every segment, the same in the first and last fifth (runs/full-run-2.md) | 9b63819 |
| Place and route, grade 8, four seeds | every clock met on seeds 1 to 4 with no allow-fail option: core_clk 136.11, 140.51, 132.22 and 131.56 MHz, engine_clk 84.39, 83.19, 90.41 and 94.14 MHz; on the committed seed 3 core_clk has 5.8 % and engine_clk 13 % in hand; no hold violation on any seed (runs/pnr-10-grade8.md) | 9b63819 |
| Clock crossings | 247 crossings (1,513 bits) and 12 dual-clock block RAMs of the synthesized image, each matched to a kind of the clock-crossing section; on every seed each multibit crossing is within its bound in the routed delays, on seed 3 the closest a gray pointer at 1.73 ns against 8 ns; the check fails on a planted unsynchronized bus | 9b63819 |
| Hold analysis | nextpnr-ecp5 0.11.1 analyses hold after routing and prints a violation count only when there are violations; the flow's hold check fails on such a line, on a missing timing section or on a clock derived through logic, and was seen to fail on a planted design (runs/hold-check.md) | 56dd858 |
| Interface timing | every budget of the interface timing section closes: RGMII receive 0.38 ns and transmit 0.30 ns on assumed device figures, SRAM read setup 0.98 ns (grade 8), SPI and MDIO tens of ns; every RGMII receive pin has its input delay cell, and every SPI pin and every SRAM and MDIO data, address, clock and control pin sits in an I/O register, with the SRAM and MDIO drive enables in the fabric (runs/io-cells-1.md) | 1a9e6df |
| Line coverage | every unit at 90 % or more, the lowest the rule counters with policers at 92.8 %; 43 uncovered lines, each with its reason; every register written and read at the top level (runs/coverage-2.md) | 43e835a |
| Gate-level run | the synthesized netlist with the program and the SRAM data pads in their I/O cells: SRAM clear of all 524,288 words, 631 mixed frames on eight ports, every verdict, 80 rule counters, the MAC counters and every SRAM word equal to the model; in Icarus no unknown output on 1,250 sample edges after reset (runs/gate-3.md) | 340e003 |
| Floorplan | each unit placed against its pins and block RAM columns on seed 3 (doc/floorplan.rst); two-half regions tightened the placement but gained on no clock on all four seeds and missed engine_clk on seed 4, so they are not used | 9b63819 |
| Relay times at the top level, oscillator 15 % slow | core PLL lock loss and stopped ref_clk 3.5 oscillator periods (2 us) to the relay drive; stalled context and stalled direction 1.416 ms (2,909.6 and 2,903.9 periods, window 2,048 to 3,076); the assumed 5 ms relay release comes on top | 931ee3a |
| Forged flow matches | both constructions that matched an open flow whatever the key now fail, in the model under three keys and at the top level; random forged frames against full tables match within the 99.9 % bound of c f 2^-16 (417 to 476 matches in 14 x 2^20 frames) | 931ee3a |
| Issued instructions per frame | 8 for an established IPv4 flow, 12 for an opening SYN, 15 or 16 for an established IPv6 flow, 19 or 20 for IPv6 flow creation, 23 at most for tagged IPv6, 3 or 4 for ARP with policing | 931ee3a |
| Four-state Icarus run | no unknown top-level output after reset (32 checks) | 931ee3a |
| Program against reference model | 10,000 mixed frames with ARP floods, the final SRAM and the policers agree | 931ee3a |
| Engine with the real program | 10 cases with the key written through its port and POLICE answered from the model, every frame matches | 931ee3a |
| Synthesis | 34,323 LUT4, 4,235 CCU2C, 1,286 TRELLIS_DPR16X4, 31,086 flip-flops, 132 DP16KD, 40 DELAYG, no multiplier, no latch | 931ee3a |
| Pins and packing | every pin passes the pin check; 15 global clocks, no packing warning; the I/O cells of a placed pin harness checked on grades 8 and 7 | 931ee3a |
| Planted faults | 8 rows, 7 planted and caught, one of them in the constraint file; M6 is planted on its realigned line; M7 is listed as equivalent and not run | 931ee3a |
| Engine out of context, grade 8 | 126.6, 133.3, 132.2 MHz on three seeds against 107 MHz (runs/engine-ooc-9.md) | 3595ee1 |
| Engine out of context, grade 7 | 108.4, 112.8, 114.8 MHz against 107 MHz | 3595ee1 |
| Packet buffer and dispatch out of context, grade 8 | 162.42, 162.84, 172.09 MHz against 167 MHz, missed on two of three seeds (runs/port-ooc-2.md) | 9b63819 |
| Rule counters and policers out of context, grade 8 | counters 108.9, 110.7, 107.3 MHz, rule tables with policers 114.0, 114.0, 109.6 MHz against 107 MHz | 0bcb731 |
| Flow-lock Murphi models | both pass in under 40 s, 14 seeded faults caught | 27c8964 |
| FIFO reset handshake Murphi model | passes, two seeded variants fail as expected | 3ab13d5 |
| Utilisation per unit | see the table below | 39bc28c |
| Image and program swap | `make image SEED=3 SPEED=8` packs the routed seed 3 and swaps the program into all 16 control store block RAMs, checked by unpacking the bitstream (doc/build_guide.rst) | 712ddfe |

Utilisation per unit from `make utilisation` on commit 39bc28c, whose netlist
is that of 9b63819 (runs/utilisation-2.md; LUTs count a CCU2C as two and a
distributed RAM as six LUT sites). It is the baseline for grade 7, where no
unit may grow by more than a tenth:

| Unit | LUTs | Share | DP16KD | Grade-7 limit |
|---|---|---|---|---|
| RGMII MAC with FIFOs and counters (8) | 11,384 | 16,000 | 8 | 12,522 |
| Packet buffer and header dispatch (8) | 7,210 | 4,800 | 64 | 7,931 |
| Microcode engine (4), with the link FIFOs | 22,532 | 18,000 | 12 | 24,785 |
| Control store (2) | 22 | 800 | 16 | 24 |
| Rule tables, lookup, SRAM controller | 2,171 | 2,500 | 16 | 2,388 |
| Rule counters and policers | 3,110 | 3,000 | 16 | 3,421 |
| Verdict, bypass, egress (4) | 3,144 | 3,200 | 0 | 3,458 |
| Host register bus and loader | 1,842 | 1,500 | 0 | 2,026 |
| Clocks, resets and watchdog | 1,088 | | 0 | 1,196 |

## Known issues

Each item says what is missing or wrong and why.

- Grade 7 is not met. The grade-8 image of dec4774 routed on grade 7 missed
  core_clk on every seed (105.9 to 112.1 MHz) and engine_clk on two of four
  (78.8 and 79.4 MHz), with no hold violation (runs/pnr-8-grade7.md). The
  release commit has not been routed on grade 7, and the engine has not been
  reorganized for it. The grade-7 grant-to-grant time of one flow has less
  than two cycles in hand against the 336 ns between frames.
- The packet buffer with dispatch out of context misses its 167 MHz bar on
  two of three seeds: 162.42, 162.84 and 172.09 MHz on the release RTL
  (runs/port-ooc-2.md). Three attempts were made: the verdict register
  before dispatch (154.0, 168.0, 171.6 MHz), the two-cycle slot check
  (171.5, 177.5, 177.1 MHz) and the release RTL with the equality frame-end
  test and the registered bypass select. The limit is the ring's frame-end
  test, from the MAC's frame length through eight LUTs to the ring write
  enable. In the whole image every seed meets core_clk with 5 to 12 % in
  hand (runs/pnr-10-grade8.md).
- Resources over their share (table above): the packet buffers with dispatch
  by 50 %, the engines by 25 % (the keyed hash tables alone take about 490
  LUT sites per engine), the host bus by 23 % and the counters with policers
  by 4 %. The routed image takes 53,033 LUTs against the 49,800 of the
  resource table, and all 132 block RAMs of its share.
- The interface timing budgets close, but the device figures for DDR inputs
  and outputs could not be read from the data sheet and are marked assumed
  (receive setup and hold 0.52 ns, transmit skew 0.30 ns), as are the SRAM
  part, board and pad figures. nextpnr models the global clock networks
  with zero delay and does not time paths to pads, so the receive clock
  insertion delay and the skew between core_clk and tx_shift_clk at the
  transmit cells are not from a routed run. The RGMII margins are 0.38 ns
  on receive and 0.30 ns on transmit.
- The hold check sees only what nextpnr reports: no skew on global clocks,
  no fast corner or minimum routing delays, no crossings between unrelated
  clocks and no I/O timing (runs/hold-check.md). The clock-crossing check
  takes its delays from the same model and leaves out the write-to-output
  time of distributed RAM, block RAM crossings (no routed path) and paths
  from pins and PLL lock outputs. It accepts the engine header RAM, written
  in core_clk and read in engine_clk, by instance path, on the argument that
  dispatch writes the last word before the descriptor enters its FIFO; the
  check does not prove that order. It does not check that the bits of a
  multibit two-flop synchronizer are independent.
- The gate-level run does not fit in CI (about 30 minutes for the Verilator
  run and as long for the Icarus run). The routed netlist was not
  simulated, because Yosys has no models of TRELLIS_RAMW, IOLOGIC and
  SIOLOGIC. The DP16KD model of the gate-level run is the project's own and
  is checked only through these runs. The gate-level testbench calls the
  model in arrival order, sets policer 0 so that every ARP frame passes, and
  exercises no reset, bypass or program load.
- Coverage: 9 uncovered lines have no test: the lock table's entry 16, which
  is claimed only when the other sixteen entries hold flows, a host-table read
  answered with an error, a frame start read from a receive FIFO while its
  clock is marked lost, and the engine's message for a descriptor that names
  a busy slot (runs/coverage-2.md). Toggle coverage is not measured, and
  branch arms are reported but not held to a bar.
- After an engine reset of length t, frames that arrive before 3.2 t + 1 us
  after the release are not held to the latency bound. In reset_engine a
  30.7 us reset at line rate gave up to 6.2 us on its CI seed and 8.7 us on
  other seeds for frames in the drain, and at most 2.66 us after the stated
  point.
- A frame whose verdict the engine traced but dispatch had not yet taken when
  an engine or core reset began may be faulted and dropped. The testbench
  allows it. The testbench counts a verdict as taken at dispatch's handshake
  even if dispatch then discards it as stale, and it excuses a policer update
  of a frame ended by a reset by port and sequence number, not by the frame.
- The first-cycle checks after a reset cannot offer a transfer to a port
  whose sender is reset with it (verdict into dispatch, egress, descriptor
  write after a core reset, SRAM request after an engine reset), and after a
  core reset through CONTROL the offers are only reported, because a host
  read cannot be held at the port across that release; the forced core reset
  of reset_core offers one at every port.
- The control store's block RAM output still feeds the header RAM address
  without a register. A register there would add a cycle to every pass,
  which the grade-7 locked-section margin of less than two cycles cannot
  take.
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
  function in its start index has run. The rule counter bench avoids the
  pattern, and no other bench or RTL file uses it.
- The coverage and gate-level make rules rebuild by file date, not by
  content, unlike the synthesis and place-and-route stages.
- The Murphi models leave out cycle counts, other engines, host-table writes
  and drain timeouts, as the flow lock section states.
- The gate-level testbench repeats about twenty lines of the top-level
  testbench's transmit decoding and its clock and pin set-up instead of
  sharing them, and the forged-flow frames are built twice, once for the
  model test and once for the top-level scenario.
