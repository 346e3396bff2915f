# Place and route 5, whole image with every unit, grade 8

Run 5 is the first place and route of the image with every unit in: rule
counters and policers, the host port with its register blocks and loader, PHY
management, the watchdog, the keyed flow hash and the registered ring outputs.
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer heap
--router router1`, without `--timing-allow-fail`, so a seed that misses a clock
ends with an error after routing. Two netlists were routed: 5a is the RTL of
commit 8eaff2c, 5b adds the policer stamp reset and the hash key write gate.
Seeds 2 and 4 of both were stopped before routing ended, once the cause below
was clear, so only their placement estimates exist.

## Timing

| Clock | Target | 5a seed 3 | 5b seed 1 |
|---|---|---|---|
| core_clk | 125 MHz | 119.80 (fail) | 121.02 (fail) |
| engine_clk | 80 MHz | 91.50 | 87.90 |
| sram_clk | 100 MHz | 127.68 | 121.18 |
| host_clk | 50 MHz | 102.82 | 96.83 |
| rgmii_rxc[0..7] | 125 MHz | 177.7 to 210.0 | 162.9 to 179.8 |

Utilisation on 5a: 52,822 TRELLIS_COMB (63 %), 30,017 TRELLIS_FF, 132 of 208
DP16KD, no multiplier.

## Paths

On both netlists the core_clk worst path starts at a link's synchronized
engine reset and runs through the verdict FIFO's read side into its empty
flag, seven LUTs deep behind the reader's ready:

```
clk-to-q  0.40  0.40 Source link[0].engine_in_reset_TRELLIS_FF_Q.Q
routing   1.70  2.10 Net link[0].engine_in_reset (62,50) -> (37,47)
...
setup     0.00  8.35 Source link[0].verdict_fifo.stored_TRELLIS_FF_Q.DI
2.38 ns logic, 5.97 ns routing
```

On 5a the engine_clk worst path starts at the one engine reset copy of the
centre, which now drives the rule tables, the counters' neighbours, the engine
register block, the host bridge and the SRAM controller's request FIFOs in the
far corner:

```
clk-to-q  0.40  0.40 Source engine_reset_centre_TRELLIS_FF_Q.Q
routing   4.40  4.79 Net engine_reset_centre (63,48) -> (7,4)
```

## Fix

The FIFO's empty flag is now formed from three flops (both pointer tests and
fetch registered, the choice made after them), which is the same function one
cycle on. Each centre unit gets its own engine reset copy. Both are in commit
f9dd7f2, routed as run 6.

## Not checked

Hold was checked only by the flow's hold check on seed 1 of 5b, which found
no violation line. Grade 7 was not run.
