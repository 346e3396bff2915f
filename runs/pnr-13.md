# Place and route 13, the release 2.0 RTL on both grades

`make release-pnr PNR_RECORD_FAILING=1` on a clean clone of commit d65f0cd,
whose RTL is that of commit 340e003, the RTL of release 2.0.0: seeds 1 to 4
on grades 7 and 8, eight nextpnr-ecp5 0.11.1 runs side by side (heap placer,
router1), beside the mixed-traffic full-length run. Each run took 60 to 95
minutes. `PNR_RECORD_FAILING=1` lets nextpnr finish a run that misses a clock
so that it can be recorded; the flow's timing summary still fails such a run,
and for the grade-8 runs, which met every clock, nextpnr would have passed
them without it. Seed 3 of grade 8 was routed again without the option by
`make image SEED=3 SPEED=8` (below).

## Timing

Maximum frequency in MHz from nextpnr's report, seeds 1, 2, 3 and 4:

| Clock (target) | Grade 7 | Grade 8 |
|---|---|---|
| core_clk (125) | 123.70, 119.75, 118.11, 123.49 | 146.65, 132.22, 137.38, 140.85 |
| engine_clk (80) | 84.15, 80.48, 84.94, 84.50 | 92.32, 101.68, 93.96, 96.91 |
| sram_domain_clk (100) | 105.27, 116.84, 122.17, 114.64 | 128.60, 125.34, 130.40, 129.68 |
| host_clk (50) | 86.33, 81.41, 87.49, 86.18 | 109.94, 108.73, 110.75, 109.87 |
| rgmii_rxc, slowest of eight (125) | 144.28, 141.44, 142.71, 138.39 | 162.87, 167.53, 172.35, 161.58 |
| osc_clk (2.42) | 162.18, 172.74, 168.46, 174.55 | 181.19, 204.67, 189.07, 205.38 |
| Clocks met | 13 of 14 on every seed | 14 of 14 on every seed |
| core_clk endpoints over 8 ns | 1, 17, 42, 2 | 0 |

Grade 8 meets every clock on all four seeds. On the committed seed 3 core_clk
has 9.9 % in hand and engine_clk 17.4 %. Grade 7 meets every clock but
core_clk on all four seeds; core_clk misses by 0.084, 0.351, 0.467 and
0.098 ns. The best grade-7 seed is seed 1, one endpoint 84 ps over, and it is
the committed grade-7 seed; engine_clk on seed 1 has 5.2 % in hand.

## Hold and crossings

The flow's hold check found no hold violation in any of the eight logs. The
crossing check matched all 247 crossings (1,516 captured bits, 12 dual-clock
block RAMs) to a kind and found each within its bound on every seed of both
grades. On grade 8 both checks ran inside `make pnr`; on grade 7 the flow
stops at the timing summary, so both were run by hand on each grade-7 run
with the commands of the flow:

```
hold: no hold violation reported after routing in build/pnr/7-1-heap-router1/nextpnr.log
cdc: every crossing matched and within its bound
```

## What limits grade 7

Every grade-7 core_clk miss is in a port's egress or the transmitter that it
feeds: the transmitter's words_held through the egress queue pop to the
egress state, resolved and release registers, six or seven levels with 76 to
80 % of the delay in routing, and on seeds 2 and 3 also dispatch's read
pointer enable from egress's send_ready (0.180 and 0.373 ns over).

```
core_clk 7-1  -0.084  link[2].ports.port[1].egress.state[3].DI <- port[4].mac_tx.words_held[3]       6 levels 79 % routing
core_clk 7-2  -0.351  link[0].ports.port[1].egress.resolved[3].DI <- port[0].mac_tx.words_held[3]    7 levels 77 % routing
core_clk 7-3  -0.467  link[0].ports.port[0].egress.resolved[12].DI <- port[1].mac_tx.words_held[3]   6 levels 80 % routing
core_clk 7-3  -0.373  link[3].ports.dispatch.read_pointer[8].CE <- link[3].ports.port[1].egress.send_ready  5 levels 82 % routing
core_clk 7-4  -0.098  link[3].ports.port[0].egress.state[3].DI <- port[7].mac_tx.words_held[3]       6 levels 79 % routing
```

The same path is also the longest core_clk path of grade-8 seeds 3 and 4
(7.28 and 7.10 ns).

## Also tried: deciding egress's frame end from flip-flops

A change to egress, the transmitter and dispatch was routed on grade 7, seeds
1 to 4, on the same commit: egress decided the end of a frame and the
transmitter its ready from flip-flops, and dispatch split its tag test and
result load over two cycles. Out of context the packet buffer with dispatch
reached 158.5, 160.0 and 164.2 MHz on grade 7 with it, against 140.83, 145.01
and 154.77 MHz without. In the whole image it gave:

| Clock | Grade 7, seeds 1 to 4, with the change | Without (above) |
|---|---|---|
| core_clk | 123.23, 125.66, 121.33, 121.94 | 123.70, 119.75, 118.11, 123.49 |
| engine_clk | 74.10, 78.61, 76.55, 76.40 | 84.15, 80.48, 84.94, 84.50 |

The egress paths left the list, but core_clk then missed on three seeds in
dispatch (the descriptor and outstanding registers, 0.115 to 0.242 ns over)
and engine_clk missed on all four, on the table queue's count and the rule
memory (0.037 to 0.995 ns over). Its placement was not examined further. The change was not merged, and the release keeps the RTL of
340e003.

## Interface budgets

`make io-budget SPEED=7` and `SPEED=8` took the enable and pad paths of the
SRAM and MDIO buses from the SDF of the four routed seeds of each grade
(the device figures for DDR inputs and outputs and the SRAM part and board
figures are assumed, as the interface timing section marks them). Both close:

```
io_budget: margins on grade 7, enable paths over 4 routed design(s)
  ok   RGMII receive   setup at the IDDRX1F                        0.299 ns
  ok   RGMII receive   hold at the IDDRX1F                         0.329 ns
  ok   RGMII transmit  setup at the FPGA pins                      0.300 ns
  ok   RGMII transmit  hold at the FPGA pins                       0.300 ns
  ok   SRAM            setup at the SRAM                           1.922 ns
  ok   SRAM            hold at the SRAM                            3.414 ns
  ok   SRAM            read data setup at the FPGA                 0.469 ns
  ok   SRAM            read data hold at the FPGA                  5.635 ns
  ok   SRAM            bus enable before write data                1.733 ns
  ok   SRAM            bus free, read then write, at the FPGA      9.808 ns
  ok   SRAM            bus free, write then read, at the SRAM      4.833 ns
  ok   SPI             spi_mosi setup at the input register       24.523 ns
  ok   SPI             spi_mosi hold at the input register         4.238 ns
  ok   SPI             spi_miso setup at the host                 83.000 ns
  ok   SPI             spi_miso hold at the host                  30.000 ns
  ok   MDIO            MDIO setup at the PHY                     166.000 ns
  ok   MDIO            MDIO hold at the PHY                      206.000 ns
  ok   MDIO            read data setup at the input register      51.682 ns
  ok   MDIO            read data hold at the input register       41.715 ns
  ok   MDIO            master released before the PHY drives     174.445 ns
20 passed, 0 failed
```

```
io_budget: margins on grade 8, enable paths over 4 routed design(s)
  ok   RGMII receive   setup at the IDDRX1F                        0.380 ns
  ok   RGMII receive   hold at the IDDRX1F                         0.380 ns
  ok   RGMII transmit  setup at the FPGA pins                      0.300 ns
  ok   RGMII transmit  hold at the FPGA pins                       0.300 ns
  ok   SRAM            setup at the SRAM                           2.047 ns
  ok   SRAM            hold at the SRAM                            3.601 ns
  ok   SRAM            read data setup at the FPGA                 0.977 ns
  ok   SRAM            read data hold at the FPGA                  5.421 ns
  ok   SRAM            bus enable before write data                1.903 ns
  ok   SRAM            bus free, read then write, at the FPGA      9.990 ns
  ok   SRAM            bus free, write then read, at the SRAM      5.003 ns
  ok   SPI             spi_mosi setup at the input register       24.634 ns
  ok   SPI             spi_mosi hold at the input register         4.376 ns
  ok   SPI             spi_miso setup at the host                 83.000 ns
  ok   SPI             spi_miso hold at the host                  30.000 ns
  ok   MDIO            MDIO setup at the PHY                     166.000 ns
  ok   MDIO            MDIO hold at the PHY                      206.000 ns
  ok   MDIO            read data setup at the input register      51.807 ns
  ok   MDIO            read data hold at the input register       41.742 ns
  ok   MDIO            master released before the PHY drives     174.656 ns
20 passed, 0 failed
```

## Grade-8 image and the program swap on grade 7

`make image SEED=3 SPEED=8` placed and routed seed 3 again without
`--timing-allow-fail` and got the same figures (core_clk 137.38 MHz,
engine_clk 93.96 MHz, 14 of 14 clocks met), passed the hold and crossing
checks, packed the bitstream and swapped the program in, checked by
unpacking:

```
bramcheck: placeholder found in 16 block RAMs of build/pnr/8-3-heap-router1/kenema_acl.config
bramcheck: 16 block RAMs of 2 stores hold the program in build/image/8-3/kenema_acl.unpacked.config (576 bit slices)
image: build/image/8-3/kenema_acl.bit, speed 8, seed 3
```
 The grade-7 image cannot be built, because `make
image` stops when a clock misses. The swap itself was run on the routed
grade-7 configuration of seed 1 with `make -f mk/kasm.mk program-swap
KASM_ROUTED=build/pnr/7-1-heap-router1/kenema_acl.config`, which packed it,
unpacked the bitstream and found the program in all 16 control store block
RAMs:

```
bramcheck: placeholder found in 16 block RAMs of build/pnr/7-1-heap-router1/kenema_acl.config
bramcheck: 16 block RAMs of 2 stores hold the program in build/swapcheck/7-1/kenema_acl.unpacked.config (576 bit slices)
```

That bitstream is not timing closed and is not for a board.

`make image SEED=1 SPEED=7`, run in the same clone as the build guide tells
a new user, placed and routed seed 1 again without the option and stopped as
the guide says, with the figure of the release run and no bitstream:

```
ERROR: Max frequency for clock                   '$glbnet$core_clk': 123.70 MHz (FAIL at 125.00 MHz)
0 warnings, 1 error
make: *** [mk/flow.mk:99: pnr] Error 1
```

## Placement

![Grade 7, seed 1](pictures/pnr-13-grade7-seed1.png)

Grade 7, seed 1: MACs magenta, buffers and dispatch red, engines purple,
control stores blue, rule tables and SRAM controller olive, rule counters
brown, host port cyan, egress and monitors orange, clocks and resets green.
The Floorplan document gives the unit table of this seed.

## Not checked

The hold check and the crossing check see only what nextpnr reports
(runs/hold-check.md). Grade 7 does not meet core_clk, so the 3 % bar on the committed
grade-7 seed is not met either.
