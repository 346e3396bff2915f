# Place and route 8, whole image with every unit, grade 7

Run 8 routes the same netlist as run 7 (commit dec4774) on grade 7, with the
same flow and without `--timing-allow-fail`. It measures how far the image as
built for grade 8 is from the grade-7 targets. The engine has not been
reorganized for grade 7, which the requirements expect to be needed.

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 MHz | 107.07 (fail) | 105.91 (fail) | 112.06 (fail) | 106.92 (fail) |
| engine_clk | 80 MHz | 79.43 (fail) | 81.77 | 81.87 | 78.81 (fail) |
| sram_clk | 100 MHz | 121.17 | 116.33 | 111.10 | 110.31 |
| host_clk | 50 MHz | 100.25 | 99.69 | 110.02 | 105.50 |
| rgmii_rxc[0..7] | 125 MHz | 144.2 to 158.6 | 141.6 to 158.1 | 136.7 to 157.3 | 144.8 to 159.1 |

No seed meets core_clk, which misses by 10 to 15 %. engine_clk meets 80 MHz
on seeds 2 and 3 with 2 % in hand and misses by 0.7 and 1.5 % on seeds 1 and
4. The hold check found no violation line on any seed.

## Paths

On seeds 1 and 2 the core_clk worst path starts at a link's reset copy and
ends at the descriptor FIFO's full flag (9.34 ns, 7.22 ns of it routing). On
seed 3 it is dispatch's slot check, the same logic that limits grade 8
(8.92 ns). On seed 1 engine_clk ends in the policers' refill arithmetic.

```
clk-to-q  0.46  0.46 Source reset_copy[0].core_running_TRELLIS_FF_Q.Q
setup     0.00  9.34 Source link[0].descriptor_fifo.full_TRELLIS_FF_Q.DI
2.12 ns logic, 7.22 ns routing
```

## What follows

Grade 7 needs, beyond the engine reorganization, a core_clk design with about
15 % more margin: more reset copies per link, dispatch's slot check split over
two cycles, and the descriptor FIFO's write side registered. None of this was
tried here. The one-tenth growth limit per unit is in runs/utilisation-1.md.
