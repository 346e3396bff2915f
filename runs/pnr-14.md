# Place and route 14, the mended RTL on both grades

`make release-pnr PNR_RECORD_FAILING=1` on commit d4d6307, the RTL with the
four mends of runs/reset-faults-1.md: seeds 1 to 4 on grades 7 and 8, eight
nextpnr-ecp5 0.11.1 runs side by side (heap placer, router1), beside a
full-length run of six chains. The eight runs took 34 minutes together.
`PNR_RECORD_FAILING=1` lets nextpnr finish a run that misses a clock so that it
can be recorded; the flow's timing summary still fails such a run, and the
grade-8 runs met every clock, so nextpnr would have passed them without it.
Seed 3 of grade 8 was routed again without the option by `make image SEED=3
SPEED=8` (below), and gave the same figures.

The RTL change against release 2.0.0 (340e003) is small in logic: the verdict
FIFOs grow from 25 to 36 bits, each link gets a 16-entry count FIFO from
core_clk to engine_clk, dispatch gains the count registers, and the MDC,
PHY reset and SRAM clear changes are a few flip-flops. Synthesis gives
35,665 LUT4 against 35,361 and 32,992 flip-flops against 32,409.

## Timing

Maximum frequency in MHz from nextpnr's report, seeds 1, 2, 3 and 4:

| Clock (target) | Grade 7 | Grade 8 |
|---|---|---|
| core_clk (125) | 116.48, 122.71, 116.10, 122.25 | 146.01, 137.51, 142.59, 131.56 |
| engine_clk (80) | 82.77, 78.70, 88.29, 78.90 | 93.27, 96.22, 91.27, 91.88 |
| sram_domain_clk (100) | 105.94, 117.92, 108.37, 115.31 | 119.79, 114.90, 127.63, 140.13 |
| host_clk (50) | 95.98, 93.57, 87.90, 98.75 | 108.58, 102.26, 107.60, 104.67 |
| rgmii_rxc, slowest of eight (125) | 147.65, 152.56, 147.75, 141.20 | 169.69, 169.87, 166.11, 172.18 |
| osc_clk (2.42) | 185.77, 166.67, 175.38, 182.35 | 195.05, 199.84, 197.63, 191.61 |
| Clocks met | 13, 12, 13, 12 of 14 | 14 of 14 on every seed |
| core_clk endpoints over 8 ns | 40, 2, 26, 4 | 0 |
| engine_clk endpoints over 12.5 ns | 0, 1, 0, 1 | 0 |

Grade 8 meets every clock on all four seeds. On the committed seed 3 core_clk
has 14.1 % in hand and engine_clk 14.1 % (release 2.0.0: 9.9 % and 17.4 %).
Grade 7 misses core_clk on all four seeds, by 0.149 to 0.613 ns, and
engine_clk on seeds 2 and 4, by 0.207 and 0.174 ns. Seed 1 stays the committed
grade-7 seed: it meets every clock but core_clk, as in run 13.

| Clock | Grade 7, run 14 | Grade 7, run 13 (340e003) |
|---|---|---|
| core_clk | 116.48, 122.71, 116.10, 122.25 | 123.70, 119.75, 118.11, 123.49 |
| engine_clk | 82.77, 78.70, 88.29, 78.90 | 84.15, 80.48, 84.94, 84.50 |

## Hold and crossings

The flow's hold check found no hold violation in any of the eight logs. The
crossing check matched all 275 crossings (1,752 captured bits, 12 dual-clock
block RAMs) to a kind and found each within its bound on every seed of both
grades; the 28 new ones are the seven of each link's count FIFO. On grade 8
both checks ran inside `make pnr`. On grade 7 the flow stops at the timing
summary, so both were run by hand with the commands of the flow:

```
hold: no hold violation reported after routing in build/pnr/7-2-heap-router1/nextpnr.log
cdc: 1752 captured bits in 275 crossings, 12 dual-clock block RAMs
cdc: 43 paths between clocks in the nextpnr report agree with the SDF within 0.000 ns
cdc: every crossing matched and within its bound
```

Seed 1 of grade 7 was routed again with the same command after `make image
SEED=1 SPEED=7` (below) had reused its folder, and gave the same figures; its
hold and crossing checks:

```
hold: no hold violation reported after routing in build/pnr/7-1-heap-router1/nextpnr.log
cdc: every crossing matched and within its bound
```

## What limits grade 7

The core_clk misses are the path of run 13 and of the earlier grade-7 runs:
a transmitter's words_held through the egress queue pop to egress's verdict
and resolved registers, seven levels with 76 to 78 % of the delay in routing.
On seed 2 one dispatch path from the ring also misses by 73 ps. The two
engine_clk misses start at an engine reset copy or a table queue count and
run through the rule tables' grant to an engine's table queue count, eight or
nine levels with 82 to 83 % routing; run 13's attempt with flip-flop frame
ends met the same endpoints on all four seeds. None of the failing paths
passes through the logic that this RTL change added.

```
core_clk   7-1  -0.585  link[0].ports.port[0].egress.verdict.0 (data register) <- port[1].mac_tx.words_held[3]  7 levels 78 % routing
core_clk   7-2  -0.149  link[0].ports.port[0].egress.resolved[2].DI <- port[1].mac_tx.words_held[3]            7 levels 76 % routing
core_clk   7-2  -0.073  link[3].ports.dispatch.port_type[3].DI <- link[3].ports.port[0].buffer ring            6 levels 74 % routing
core_clk   7-3  -0.613  link[0].ports.port[0].egress.verdict.0 (data register) <- port[1].mac_tx.words_held[2]  7 levels 78 % routing
core_clk   7-4  -0.180  link[0].ports.port[0].egress.verdict.0 (data register) <- port[1].mac_tx.words_held[1]  7 levels 77 % routing
engine_clk 7-2  -0.207  link[2].engine.table_queue.count[1].CE <- reset_copy[1].engine_running                8 levels 83 % routing
engine_clk 7-4  -0.174  link[3].engine.table_queue.count[0].CE <- link[0].engine.table_queue.count[2]          9 levels 82 % routing
```

## Units out of context

`make ooc-port` (PORT_OOC_SPEED 8 and 7) and `make ooc-engine` on the same
commit, seeds 1 to 3, in MHz:

| Unit (bar) | Grade 8 | Grade 7 | Release 2.0.0, grade 8 and grade 7 |
|---|---|---|---|
| Packet buffer and dispatch (167) | 174.28, 174.64, 174.70 | 150.13, 152.37, 155.76 | 179.15, 173.97, 172.89 and 140.83, 145.01, 154.77 |
| Two engines on one control store (107) | 129.12, 130.34, 128.02 | 109.02, 107.72, 112.75 | 129.40, 126.39, 134.61 and 117.45, 112.49, 115.86 |

The packet buffer with dispatch meets its bar on grade 8 and misses it on
grade 7 on all three seeds, as before; its worst grade-7 paths are dispatch's
checksum start, its read count from egress and the ring to the port type,
none of them through the count registers. The engines meet 107 MHz on both
grades, on grade 7 with less in hand than before (0.7 % on seed 2); their
worst paths run from the write-back condition to the table queue count or
the lock table's own entry and, on grade-7 seed 2, from the fill flag to a
context's ready flag, not through the verdict queue whose output grew to 36
bits.

## Interface budgets

`make io-budget SPEED=8` and `SPEED=7` over the SDF of the four routed seeds
of each grade: 20 of 20 close on each grade, with the same least margins as
run 13. On grade 7 the RGMII receive setup at the IDDRX1F has 0.299 ns, the
RGMII transmit setup and hold 0.300 ns and the SRAM read data setup
0.469 ns; on grade 8 the RGMII transmit 0.300 ns, the RGMII receive 0.380 ns
and the SRAM read data setup 0.977 ns. The DDR cell, SRAM part and board
figures are assumed, as the interface timing section marks them.

## Grade-8 image and the program swap on grade 7

`make image SEED=3 SPEED=8` placed and routed seed 3 again without
`--timing-allow-fail` and got the figures above (core_clk 142.59 MHz,
engine_clk 91.27 MHz, 14 of 14 clocks met, the path report identical), passed
the hold and crossing checks, packed the bitstream and swapped the program
in, checked by unpacking:

```
hold: no hold violation reported after routing in build/pnr/8-3-heap-router1/nextpnr.log
cdc: every crossing matched and within its bound
bramcheck: placeholder found in 16 block RAMs of build/pnr/8-3-heap-router1/kenema_acl.config
bramcheck: 16 block RAMs of 2 stores hold the program in build/image/8-3/kenema_acl.unpacked.config (576 bit slices)
image: build/image/8-3/kenema_acl.bit, speed 8, seed 3
```

`make image SEED=1 SPEED=7`, the build guide's grade-7 command, placed and
routed seed 1 without the option and stopped at the timing check with the
figure of the release run and no bitstream:

```
ERROR: Max frequency for clock                   '$glbnet$core_clk': 116.48 MHz (FAIL at 125.00 MHz)
0 warnings, 1 error
make: *** [mk/flow.mk:99: pnr] Error 1
```

The swap itself was run on the routed grade-7 configuration of seed 1 with
`make -f mk/kasm.mk program-swap KASM_ROUTED=build/pnr/7-1-heap-router1/kenema_acl.config`,
which packed it, unpacked the bitstream and found the program in all 16
control store block RAMs. That bitstream is not timing closed and is not for a
board.

```
bramcheck: placeholder found in 16 block RAMs of build/pnr/7-1-heap-router1/kenema_acl.config
bramcheck: 16 block RAMs of 2 stores hold the program in build/swapcheck/7-1/kenema_acl.unpacked.config (576 bit slices)
```

## Placement

![Grade 8, seed 3](pictures/pnr-14-grade8-seed3.png)
![Grade 7, seed 1](pictures/pnr-14-grade7-seed1.png)

Grade 8, seed 3, the committed seed of the grade-8 image, and grade 7, seed
1, the committed grade-7 seed, whose unit table the Floorplan document
gives: MACs magenta, buffers and dispatch red, engines purple, control stores
blue, rule tables and SRAM controller olive, rule counters brown, host port
cyan, egress and monitors orange, clocks and resets green.

## Not checked

The hold check and the crossing check see only what nextpnr reports
(runs/hold-check.md). Grade 7 does not meet core_clk, so the 3 % bar on the
committed grade-7 seed is not met either.
