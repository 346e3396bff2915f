# Place and route 12, grade 7, two rounds of core_clk and engine_clk changes

Run 11 (the release 1.0 netlist on grade 7) missed core_clk on every seed and
engine_clk on every seed, on long wires into logic rather than deep logic.
Run 12 is two rounds of changes made from the full list of failing endpoints
that `tools/flow/path_report.py` now writes into `paths.txt` of every run, each
round routed on seeds 1 to 4 side by side with `make pnr SPEED=7 SEED=n
PNR_RECORD_FAILING=1` (nextpnr-ecp5 0.11.1, heap placer, router1). These runs
carry the timing changes alone, on the engine of release 1.0, and were made
before the reorganized engine was merged. The changes landed in c415e99.

## Changes

Round 1 made the MAC compute the frame-end length test a cycle ahead and pass
it to the packet buffer, so the ring write enable follows registers only;
registered dispatch's next-frame choice, its read requests and its type tests
in cycles it already had; moved the policer stamp write a stage later with
forwarding; and gave each link's engine-state synchronizer its own reset copy,
which yosys had merged into one chain across the die. Round 2 added a
registered copy of the SRAM-domain reset beside the controller, took the
counter arbiter off the reset and moved the IPv4 header sum and the arrival
stamp extension a cycle. Every cycle count of the latency budget is
unchanged, and the port testbench's output, cycle counts included, is the
same as before.

## Timing

| Clock (target) | Run 11 | Round 1 | Round 2 |
|---|---|---|---|
| core_clk (125 MHz) | 109.15, 109.60, 116.02, 116.99 | 122.67, 119.82, 120.42, 115.79 | 120.24, 121.21, 123.02, 119.53 |
| engine_clk (80 MHz) | 78.19, 71.37, 74.53, 75.83 | 77.94, 80.79, 79.71, 79.18 | 79.11, 82.56, 84.40, 81.60 |
| sram_clk (100 MHz) | 108.20, 107.57, 97.03, 104.28 | 102.51, 114.03, 92.47, 101.49 | 110.22, 116.97, 110.06, 107.46 |

Figures are for seeds 1, 2, 3 and 4. The failing core_clk endpoints fell from
51, 57, 18 and 12 to 13, 13, 4 and 5, and the failing engine_clk endpoints
from 19, 43, 51 and 28 to 1, 0, 0 and 0. No run had a hold violation. On round
2, seed 2, all 247 crossings matched a kind and were within their bounds.

## What limits round 2

Every seed's core_clk is limited in egress and the transmitter, from the
transmitter's words_held through the egress queue pop to resolved, the release
pointer and the verdict memory (8.13 to 8.37 ns against 8 ns). engine_clk on
seed 1 is limited by the lock table's key match (12.64 ns).

```
core_clk seed 3  8.13 ns  egress.queue_read -> egress verdict memory
core_clk seed 4  8.37 ns  port[4].mac_tx.words_held -> egress.resolved
engine_clk seed 1 12.64 ns  link[2].engine.locks match
```

Out of context the packet buffer with dispatch (`make ooc-port`) now meets its
167 MHz bar on all three grade-8 seeds (179.15, 173.97 and 172.89 MHz, against
162.42, 162.84 and 172.09 MHz for release 1.0) and reaches 140.83, 145.01 and
154.77 MHz on grade 7 with `PORT_OOC_SPEED=7`.

## Also tried: the static placer

The static placer was tried on the image with the reorganized engine (merge
of the transmit gap, before these changes) on grade 7, seeds 1 and 3, because
it had used less wire on a 45,000-LUT design. On seed 1 it used about 16 %
less wire during placement but routed to 106.29 MHz core_clk and 76.56 MHz
engine_clk, against 111.97 and 81.53 MHz with the heap placer on the same
netlist. On seed 3 its legalization did not converge, with 18.2 % block RAM
overlap after 3,369 iterations, and the run was stopped. The heap placer is
kept.
