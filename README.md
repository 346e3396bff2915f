# kenema-acl

kenema-acl is an eight-port gigabit packet classifier for an inline industrial
firewall. It is one SystemVerilog image for an LFE5U-85F in CABGA554, speed
grade 8 first and grade 7 later with the same pins, clocks, rates and latency
bound. Four links pass through it, each a pair of RGMII ports. Four
hardware-threaded microcode engines, sixteen contexts each, run the
classification program and decide whether each frame is forwarded to the
partner port or dropped.

The design is described in `doc/specification.rst`. Pins and banks are in
`doc/pin_plan.rst`, clocks and resets in `doc/clock_reset_plan.rst`, the
top-level ports, host protocol and register map in `doc/interface.rst`, the
test plan in `doc/verification.rst`, and the review of the plan in
`doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Synthesizable RTL, with vendor primitive wrappers in rtl/ecp5/ |
| sim/models/ | Simulation models of the vendor primitive wrappers |
| constraints/ | The LPF constraint file |
| ucode/ | The classification program |
| tools/ | Assembler, rule compiler, pin check, flow scripts, planted faults |
| model/ | The bit-exact reference model of the classification program |
| tb/ | Unit testbenches, the engine testbench and the top-level testbench |
| formal/murphi/ | Murphi models of the flow-lock protocol |
| tests/cases/ | Test inputs written by the project |
| runs/ | Records of timing, place-and-route and model runs |

## Building and testing

You need yosys (with read_slang), nextpnr-ecp5, the Trellis tools, Verilator 5,
Icarus Verilog 13, g++ and Python 3.11. `.ci/run` installs the Debian packages
it needs and then runs the test command:

    make ci

It checks the documents, lints the RTL with Verilator and Icarus, runs the unit
tests of every unit (MACs, clock crossings, ports, engine, centre, rule
counters and policers, host port and register blocks, PHY management and
watchdog), the assembler, the rule compiler, the reference model and the
utilisation script, compares the program with the model on 10,000 frames, runs
the engine with the real program against the model, runs the seventeen short
top-level scenarios and the testbench's own planted faults, synthesizes the
whole image, checks that no latch is inferred, packs it for the device, checks
the pins against the device database and runs the planted-fault table.
Synthesis runs beside the tests. Each stage's log is in `build/ci/`, and the
run ends with a count of passed and failed stages. A failing test that is
listed in `tests/known_misses.txt` is run and reported as a known miss.

Full-size runs are separate targets and are not part of CI:

| Target | Run |
|---|---|
| make model | Murphi models of the flow locks (rumur) |
| make model-cdc | Murphi model of the FIFO reset handshake |
| make pnr SEED=n SPEED=8 | Place and route of the whole image, then the timing and hold checks |
| make ooc-engine | Out-of-context engine timing, grades 8 and 7, three seeds |
| make ooc-port | Out-of-context packet buffer and dispatch timing, grade 8, three seeds |
| make utilisation | Synthesis with the hierarchy kept, utilisation per unit against its share |
| make test-top-full | One second of minimum-size frames on all eight ports, in 20 segments |
| make test-engine-program-long | The engine testbench on all four engine numbers |
| make program-swap KASM_ROUTED=config | Swap a new program into a routed image |

## Status

Figures come from the commit named in each row. CI figures are from a run of
`.ci/run` on a fresh clone on this machine.

| Item | Result | Commit |
|---|---|---|
| CI | all 25 stages pass in 15 min 4 s on 15 cores (the planted-fault table takes 6.9 min and synthesis about 7 min, beside the tests) | 02631e4 |
| Top-level testbench, short | 17 of 17 scenarios pass, 27 of 27 planted testbench faults caught | d243cb4 |
| Latency in the short scenarios | at most 3.17 us against 4 us, except 3.992 us after the 30 us engine reset of reset_engine | dec4774 |
| Relay times at the top level, oscillator 15 % slow | core PLL lock loss and stopped ref_clk 3.5 oscillator periods (2 us) to the relay drive; stalled context and stalled direction 1.416 ms (2,910 and 2,904 periods, window 2,048 to 3,076); the assumed 5 ms relay release comes on top | b4ce573 |
| Rule counters at the top level | every counter equal to the model by hierarchical read and through the host port; same-rule updates seen at every distance 1 to 8 cycles; single-bit error corrected and counted, double-bit error latched with its interrupt | b4ce573 |
| Receive clocks 3 % fast, line rate | every ring bounded at 51 words, the same in both halves of the run | b4ce573 |
| Unit tests of the new units | counters and policers 116,598 checks, host port and register blocks 27,555, PHY management and watchdog 447 at three oscillator speeds, all passing | b4ce573 |
| Full-length run | 20 segments of 50 ms, 11,904,800 minimum-size frames on eight ports, every verdict equal to the model, no drop other than by verdict, worst latency 2.728 us (a UDP frame leaving port 4); every port's ring peaked at 68 words in every segment, the same in the first and last fifth (runs/full-run-1.md); the same on b4ce573 with 2.726 us | dec4774 |
| Four-state Icarus run | no unknown top-level output after reset (32 checks), on the image with every unit | f74fd25 |
| Program against reference model | 10,000 mixed frames with ARP floods, the final SRAM and the policers agree | a447555 |
| Engine with the real program | 10 cases with the key written through its port and POLICE answered from the model, every frame matches | a447555 |
| Engine out of context, grade 8 | 126.6, 133.3, 132.2 MHz on three seeds against 107 MHz (runs/engine-ooc-9.md) | 3595ee1 |
| Engine out of context, grade 7 | 108.4, 112.8, 114.8 MHz against 107 MHz | 3595ee1 |
| Packet buffer and dispatch out of context, grade 8 | 154.0, 168.0, 171.6 MHz against 167 MHz (runs/port-ooc-1.md) | 56dd858 |
| Rule counters and policers out of context, grade 8 | counters 108.9, 110.7, 107.3 MHz, rule tables with policers 114.0, 114.0, 109.6 MHz against 107 MHz | 0bcb731 |
| Issued instructions per frame | 8 for an established IPv4 flow, 12 for an opening SYN, 18 for IPv6 flow creation, 3 or 4 for ARP with policing | a447555 |
| Flow-lock Murphi models | both pass in under 40 s, 14 seeded faults caught | 27c8964 |
| FIFO reset handshake Murphi model | passes, two seeded variants fail as expected | 3ab13d5 |
| Synthesis | 34,353 LUT4, 4,295 CCU2C, 1,278 TRELLIS_DPR16X4, 31,018 flip-flops, 132 DP16KD, no multiplier, no latch | dec4774 |
| Utilisation per unit | see the table below | dec4774 |
| Pins and packing | 178 pins pass the pin check; 15 global clocks, no packing warning | 49ca6fc |
| Planted faults | 7 of 7 caught, one of them in the constraint file; M7 is listed as equivalent and not run | 49ca6fc |
| Hold analysis | nextpnr-ecp5 0.11.1 analyses hold after routing and prints a violation count only when there are violations; the flow's hold check fails on such a line, on a missing timing section or on a clock derived through logic, and was seen to fail on a planted design (runs/hold-check.md) | 56dd858 |
| Place and route, grade 8, whole image with every unit | seeds 1, 3 (the default) and 4 meet every clock with no allow-fail option: core_clk 125.61, 125.33 and 125.34 MHz, engine_clk 95.32, 92.20 and 88.42, sram_clk from 120.26, host_clk from 112.35, receive clocks from 157.7; tx_shift_clk has no register path; seed 2 misses core_clk at 114.89 MHz; no hold violation on any seed (runs/pnr-7-grade8.md) | dec4774 |

Utilisation per unit from `make utilisation` on commit dec4774
(runs/utilisation-1.md; LUTs count a CCU2C as two and a distributed RAM as six
LUT sites; the grade-7 limit is one tenth above the measured figure):

| Unit | LUTs | Share | DP16KD | Grade-7 limit |
|---|---|---|---|---|
| RGMII MAC with FIFOs and counters (8) | 11,408 | 16,000 | 8 | 12,548 |
| Packet buffer and header dispatch (8) | 7,197 | 4,800 | 64 | 7,916 |
| Microcode engine (4), with the link FIFOs | 22,543 | 18,000 | 12 | 24,797 |
| Control store (2) | 22 | 800 | 16 | 24 |
| Rule tables, lookup, SRAM controller | 2,176 | 2,500 | 16 | 2,393 |
| Rule counters and policers | 3,111 | 3,000 | 16 | 3,422 |
| Verdict, bypass, egress (4) | 3,275 | 3,200 | 0 | 3,602 |
| Host register bus and loader | 1,847 | 1,500 | 0 | 2,031 |
| Clocks, resets and watchdog | 1,079 | | 0 | 1,186 |

## Known issues

Each item says what is missing or wrong and why.

- A frame whose verdict the engine traced but dispatch had not yet taken when
  an engine or core reset began may be faulted and dropped. The testbench
  allows it, and this case has occurred once, in relay_context on its CI
  seed. The testbench counts a verdict as taken at dispatch's handshake even
  if dispatch then discards it as stale, and it excuses a policer update of a
  frame ended by a reset by port and sequence number, not by the frame.
- The latency bound is not designed to hold while the rings drain after a
  long engine reset. In reset_engine, where the reset takes 30 us through
  CONTROL bit 13 at 95 % load, one frame that arrived 8 us after the reset
  waited 3.992 us on commit dec4774 and 4.032 us on b4ce573.
- Resources over their share (table above): the packet buffers with dispatch
  by 50 %, the engines by 25 % (the keyed hash tables alone take about 490
  LUT sites per engine), the host bus by 23 %, the counters with policers by
  4 % and egress by 2 %. The routed image takes 53,191 LUTs against the 49,800
  of the resource table, and all 132 block RAMs of its share.
- Packet buffer and dispatch reach a third above 125 MHz out of context on
  two of three seeds only (154.0 MHz on seed 1). In the whole image core_clk
  meets 125 MHz by 0.3 to 0.5 % on seeds 1, 3 and 4 and misses it on seed 2
  (114.89 MHz). The limit is dispatch's slot check, from its distributed RAM
  tables through the sequence compare (runs/pnr-7-grade8.md).
- Coverage and the gate-level smoke test have not been run, nor the SRAM and
  RGMII interface budgets from routed delays. The clock-crossing paths have
  not been compared with their bounds in the routed delays.
- The hold check sees only what nextpnr reports: no skew on global clocks,
  no fast corner or minimum routing delays, no crossings between unrelated
  clocks and no I/O timing (runs/hold-check.md).
- The control store's block RAM output still feeds the header RAM address
  without a register. engine_clk has 10 to 19 % in hand on the routed seeds,
  and a register there would add a cycle to every pass, which the grade-7
  locked-section margin of less than two cycles cannot take.
- The access in the first cycle after a reset is exact at the top level only
  for the host domain. For the core and engine domains the testbench reads
  back to back across the release, so the first access lands within one SPI
  transfer of it, and the SRAM domain is checked at its pins only. PHY
  management is tested in its unit testbench only, not at the top level.
- Grade 7 is not met. The grade-8 image routed on grade 7 misses core_clk on
  every seed (105.9 to 112.1 MHz) and engine_clk on two of four (78.8 and
  79.4 MHz), with no hold violation (runs/pnr-8-grade7.md). The engine has
  not been reorganized for grade 7. The
  grade-7 grant-to-grant time of one flow has less than two cycles in hand
  against the 336 ns between frames.
- The flow hash is keyed, but the default key is public until the host
  writes its own, two IPv6 addresses that fold to the same 32 bits still hash
  alike under every key, and because the first hash step takes the address
  and the protocol through their xor, a UDP flow from an address that differs
  from a TCP flow's by 6 xor 17 hashes like it. The host table is
  direct-mapped and blocks only the source of opening frames. Stamps of
  frames that wait more than 16.7 ms in a ring alias.
- Tagged IPv6 flow creation issues 20 instructions and two other tagged IPv6
  paths 19, above the 18 budgeted for a minimum frame. Such frames are at least
  82 bytes long, which gives 32 issue slots.
- The watchdog cannot see a core domain held in reset through CONTROL, and
  halting an engine while its link is inline trips the link. Nothing watches
  osc_clk itself. The MDIO read margin is 60 ns less pad and board delays,
  and the turnaround bit is not checked.
- The engine faults FLOCK and SWRITE misuse but not a TABLE or POLICE inside a
  locked section, which only the assembler rejects.
- A policer idle for 2^31 stamp ticks (17.2 s) gets no refill until the stamp
  counter comes round.
- The engine testbench's seeded fault that calls the model at frame end instead
  of at the lock grant is not detected, because with the current program the
  two orders are the same. Planted fault M7 (the reset value of the stall
  monitor's previous toggle) is equivalent, because the primed flag masks it.
- The Murphi models leave out cycle counts, other engines, host-table writes
  and drain timeouts, as the flow lock section states.
