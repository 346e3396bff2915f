# Place and route 15, MDC at host_clk / 22

`make release-pnr PNR_RECORD_FAILING=1` on commit 28703b4, the RTL of release
2.0.1 with MDC at host_clk / 22 (runs/mdc-period-1.md): seeds 1 to 4 on
grades 7 and 8, eight nextpnr-ecp5 0.11.1 runs side by side (heap placer,
router1). The RTL change is the compare constants of the two MDC dividers.
Synthesis gives 35,768 LUT4 against 35,665 for d4d6307, 4,394 CCU2C against
4,390 and the same 32,992 flip-flops, so the netlist differs little, but the
placer starts from a different netlist and every seed lands differently.

Grade-7 seed 2 stopped in placement:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'clocks.sram_domain.request_sync_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts
```

nextpnr means to allow max(10000, cells^2 / 8) attempts per cell, but it
forms the product in a 32-bit int, which overflows above 46,340 cells. The
image has 51,406, so the limit fell to 10,000. The limit only ends a run and
does not steer the search, so commit 43e1d04 lifts it for the whole image
(`--placer-heap-cell-placement-timeout 0`), and seed 2 was placed and routed
again with it. The other seven runs never reached the limit, and the grade-8
image run of seed 3 with the option gave the figures of its release run
(below).

## Timing

Maximum frequency in MHz from nextpnr's report, seeds 1, 2, 3 and 4:

| Clock (target) | Grade 7 | Grade 8 |
|---|---|---|
| core_clk (125) | 121.62, 119.46, 128.60, 126.50 | 138.62, 143.88, 138.45, 139.10 |
| engine_clk (80) | 77.92, 79.97, 78.05, 85.19 | 97.40, 92.76, 92.50, 94.92 |
| sram_domain_clk (100) | 119.65, 125.98, 109.79, 113.06 | 125.94, 124.46, 137.10, 136.59 |
| host_clk (50) | 96.08, 106.06, 96.95, 90.55 | 107.42, 111.54, 99.08, 111.40 |
| rgmii_rxc, slowest of eight (125) | 147.47, 144.22, 144.09, 152.09 | 167.76, 158.68, 169.55, 155.52 |
| osc_clk (2.4) | 177.97, 165.34, 165.65, 186.08 | 212.40, 212.13, 196.08, 197.78 |
| Clocks met | 12, 12, 13, 14 of 14 | 14 of 14 on every seed |
| core_clk endpoints over 8 ns | 9, 10, 0, 0 | 0 |
| engine_clk endpoints over 12.5 ns | 39, 1, 21, 0 | 0 |

Grade 8 meets every clock on all four seeds. On the committed seed 3
core_clk has 10.8 % in hand and engine_clk 15.6 % (run 14: 14.1 % on each).
Grade 7 meets every clock on seed 4, with 1.2 % in hand on core_clk and 6.5 %
on engine_clk. No earlier grade-7 run in runs/ met every clock. Seed 4
becomes the committed grade-7 seed. Seeds 1 and 2 miss
core_clk and engine_clk, seed 3 engine_clk.

| Clock | Grade 7, run 15 | Grade 7, run 14 (d4d6307) |
|---|---|---|
| core_clk | 121.62, 119.46, 128.60, 126.50 | 116.48, 122.71, 116.10, 122.25 |
| engine_clk | 77.92, 79.97, 78.05, 85.19 | 82.77, 78.70, 88.29, 78.90 |

The failing paths are those of run 14. core_clk misses on a transmitter's
frame count from its last-word flag (seed 2, eight levels, 69 % routing) and
on the egress verdict and result registers from the egress queue or a
transmitter's held-word count (seed 1, six or seven levels, 76 to 79 %
routing). engine_clk misses on the table queue count of an engine and the
SRAM state of the engine register bus, both from an engine reset copy (six
to eight levels, 83 to 87 % routing), and on seed 2 by 4 ps on a policer
refill from the rule table's host lookup. None of these paths passes through
the MDC divider.

```
core_clk   7-1  -0.222  link[3].ports.port[1].egress.verdict.0 <- link[3].ports.port[1].egress.queue[1][32]  7 levels 77 % routing
core_clk   7-2  -0.371  port[1].mac_tx.frames_held[5].DI <- port[1].mac_tx.word_last                          8 levels 69 % routing
engine_clk 7-1  -0.333  link[2].engine.table_queue.count[1].CE <- reset_copy[2].engine_running                7 levels 85 % routing
engine_clk 7-1  -0.310  engine_bus.sram_state[2].CE <- reset_copy[2].engine_running                           6 levels 87 % routing
engine_clk 7-2  -0.004  rule_memory.policer_bank.coarse_refill[16].LSR <- rule_memory.lookup_policer_host    8 levels 70 % routing
engine_clk 7-3  -0.313  link[2].engine.table_queue.count[0].CE <- reset_copy[1].engine_running                8 levels 83 % routing
```

## Hold and crossings

The flow's hold check found no hold violation in any of the eight logs. The
crossing check matched all 275 crossings (1,752 captured bits, 12 dual-clock
block RAMs) to a kind and found each within its bound on every seed of both
grades. On the seeds that met every clock both checks ran inside `make pnr`;
on grade-7 seeds 1 to 3 the flow stops at the timing summary, and both were
run by hand with the commands of the flow:

```
hold: no hold violation reported after routing in build/release/run15/7-2/nextpnr.log
cdc: 1752 captured bits in 275 crossings, 12 dual-clock block RAMs
cdc: 43 paths between clocks in the nextpnr report agree with the SDF within 0.000 ns
cdc: every crossing matched and within its bound
```

## Interface budgets

`tools/pins/io_budget.py` on the SDF of the four routed seeds of each grade,
with the script of 8158d9c that takes every period with the reference 100 ppm
off in the worse direction, derives the MDIO figures from the 22-cycle MDC
and checks the SRAM part's cycle time: 21 of 21 close on each grade. The
least margins are those of run 14 to within 1 ps: on grade 7 the RGMII
receive setup at the IDDRX1F (0.299 ns), the RGMII transmit setup and hold
(0.300 ns) and the SRAM read data setup (0.468 ns), on grade 8 the RGMII
transmit (0.300 ns), the RGMII receive (0.380 ns) and the SRAM read data
setup (0.976 ns). The MDIO enable reaches its pad in 2.96 to 4.34 ns on
grade 8 and 3.58 to 5.77 ns on grade 7.

```
  ok   MDIO            MDIO setup at the PHY                     185.980 ns
  ok   MDIO            MDIO hold at the PHY                      225.976 ns
  ok   MDIO            read data setup at the input register      91.642 ns
  ok   MDIO            master released before the PHY drives     194.211 ns
  ok   SRAM            clock period over the cycle time            3.999 ns
  ok   SPI             spi_miso hold at the host                  29.996 ns
21 passed, 0 failed
```

## Images and the program swap

`make image SEED=3 SPEED=8` and `make image SEED=4 SPEED=7` placed and
routed the committed seeds again without `--timing-allow-fail` and with the
lifted placement limit. Each wrote an SDF byte for byte equal to that of its
release run, met 14 of 14 clocks with the figures above, passed the hold and
crossing checks, packed the bitstream and swapped the program in, checked by
unpacking:

```
timing: 14 of 14 clocks meet their target
hold: no hold violation reported after routing in build/pnr/7-4-heap-router1/nextpnr.log
cdc: every crossing matched and within its bound
bramcheck: placeholder found in 16 block RAMs of build/pnr/7-4-heap-router1/kenema_acl.config
bramcheck: 16 block RAMs of 2 stores hold the program in build/image/7-4/kenema_acl.unpacked.config (576 bit slices)
image: build/image/7-4/kenema_acl.bit, speed 7, seed 4
bramcheck: 16 block RAMs of 2 stores hold the program in build/image/8-3/kenema_acl.unpacked.config (576 bit slices)
image: build/image/8-3/kenema_acl.bit, speed 8, seed 3
```

The grade-7 bitstream is the first of the project. Its core_clk margin is
1.2 %, so any change of RTL or constraints that needs a new place and route
may lose it.

## Placement

![Grade 8, seed 3](pictures/pnr-15-grade8-seed3.png)
![Grade 7, seed 4](pictures/pnr-15-grade7-seed4.png)

Grade 8, seed 3, and grade 7, seed 4, the committed seeds, whose unit table
the Floorplan document gives for grade 7: MACs magenta, buffers and dispatch
red, engines purple, control stores blue, rule tables and SRAM controller
olive, rule counters brown, host port cyan, egress and monitors orange,
clocks and resets green.

## Not checked

The hold check and the crossing check see only what nextpnr reports
(runs/hold-check.md). The units out of context were not run again, because
the change is in the host unit, which is in neither: their figures stay
those of run 14. Grade 7 meets every clock on one seed of four, and with
1.2 % in hand on core_clk it does not reach the 3 % bar for the committed
grade-7 seed.
