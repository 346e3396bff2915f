# Place and route 7, whole image with every unit, grade 8

Run 7 routes the RTL of commit dec4774: every unit in, verdicts registered in
a skid buffer before dispatch, the statistics selects and values registered at
every port and link, and separate copies of the power-level engine reset.
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer heap
--router router1`, four seeds side by side, without `--timing-allow-fail`, so
a seed that misses a clock ends with an error after routing and its
configuration is not written. The flow then runs the timing summary and the
hold check on each log.

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 (default) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 MHz | 125.61 | 114.89 (fail) | 125.33 | 125.34 |
| engine_clk | 80 MHz | 95.32 | 96.59 | 92.20 | 88.42 |
| sram_clk | 100 MHz | 135.94 | 133.74 | 120.26 | 132.12 |
| host_clk | 50 MHz | 131.87 | 128.02 | 112.35 | 117.80 |
| rgmii_rxc[0..7] | 125 MHz | 165.3 to 185.8 | 166.9 to 181.0 | 157.7 to 187.7 | 161.1 to 184.4 |
| osc_clk | 2.42 MHz | 202.96 | 184.16 | 187.44 | 194.06 |
| tx_shift_clk | 125 MHz | no register path | no register path | no register path | no register path |

Seeds 1, 3 and 4 meet every clock, so the committed seed and two others meet
timing. core_clk passes on them by 0.3 to 0.5 %, and seed 2 misses it by 8 %. tx_shift_clk is constrained at
125 MHz by the PLL, but it clocks only the eight TXC output cells, so nextpnr
finds no path to time:

```
Info:     Derived frequency constraint of 125.0 MHz for net tx_shift_clk
Info: Clock '$glbnet$tx_shift_clk' has no interior paths
```

Seed 3 summary lines:

```
timing: 47 cross-domain path groups, longest 5.75 ns (posedge $glbnet$sram_domain_clk -> <async>)
timing: 14 of 14 clocks meet their target
hold: no hold violation reported after routing in build/integ3/pnr/8-3-heap-router1/nextpnr.log
```

## Hold

nextpnr-ecp5 0.11.1 analyses hold after routing and prints a count of
violations only when there are some (runs/hold-check.md). The hold check found
no violation line on any of the four seeds. On seed 2 the flow stopped at the
core_clk error before its own hold check, so that log was checked by hand with
the same script, with the same result. What the check leaves out is listed in
runs/hold-check.md: skew on global clocks, minimum routing delays, crossings
between unrelated clocks and I/O timing.

## Paths

core_clk is now limited inside dispatch, from the slot tables in distributed
RAM through the sequence compare to the resolve and fault-count registers:

```
clk-to-q  0.40  0.40 Source link[2].ports.dispatch.slot_port[15]_LUT4_C_Z_TRELLIS_FF_Q.Q
logic     0.18  1.52 Source link[2].ports.dispatch.slot_seq.0.1$DPRAM_COMB1.F
setup     0.00  7.98 Source link[2].ports.dispatch.resolve_seq_TRELLIS_FF_Q_2.DI
2.02 ns logic, 5.96 ns routing
```

On seed 2 the same logic ends at the fault counter's clock enable, 8.70 ns with
6.69 ns of routing. engine_clk on seed 3 ends at the engine's descriptor input
register (10.85 ns).

## Utilisation

53,191 TRELLIS_COMB (63 %), 1,278 TRELLIS_RAMW, 30,925 TRELLIS_FF, 132 of 208
DP16KD, 15 of 56 DCCA, no multiplier. The per-unit figures are in the README.
The placement picture of seed 3 is `pictures/pnr-7-grade8-seed3.png`.

## Before and after

| Figure | Run 4 (main path only) | Run 5 | Run 6 | Run 7, seed 3 |
|---|---|---|---|---|
| core_clk | 131.18 | 119.80 | 122.82 | 125.33 |
| engine_clk | 97.91 | 91.50 | 87.40 | 92.20 |
| TRELLIS_COMB | 38,704 | 52,822 | | 53,191 |

## Not checked

Grade 7 was not run. The 47 clock-crossing path groups were not compared with
their bounds, and the SRAM and RGMII interface budgets were not computed from
these delays.
