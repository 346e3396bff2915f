# Packet buffer and dispatch out of context, run 1

Place and route 4 named the unregistered ring block RAM output (DOB) into
dispatch as the limit of core_clk. This run moves the ring reads to the DP16KD
output register and then works through the paths that it exposed, with one
link's `port_pair` out of context at 167 MHz, a third above core_clk.
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --out-of-context`,
seeds 1 to 3 side by side, now `make ooc-port`.

## Causes and fixes

The bare array has a clock to output of 4.26 ns, and the route to dispatch and
the egress queue took the rest of the cycle. The ring is now eight DP16KD
instances with REGMODE_B OUTREG (0.70 ns), and the block select follows the
read. Dispatch first used the output register in place of its own ring word
register, which kept its cycle count, but the descriptor size adder and the
header checksum adder then hung off the block RAM route (7.6 ns). The sizes
were moved a cycle after the descriptor, and dispatch registers the word again,
which costs one cycle per frame.

That exposed the read port arbitration. Each request was decoded from state
and each grant fed an adder, across three units. The read count became an
enable on the grant, more_reads is cleared outside READ so that it is the
request itself, and egress decides its next data read a cycle ahead
(`send_ready`). The header checksum test now compares the low half with the
complement of the carries, which is the same test as the two folding adders
(checked for all 2^21 sums). Egress looks up the head's verdict a cycle ahead
and keeps `push_valid` in a flop.

```
clk-to-q  4.26  4.26 Source port[1].buffer.lanes[0].ring.0.1.DOB3
routing   2.02  6.28 Net port[1].buffer.lanes[0].ring.0.0_DOB3[0] (40,22) -> (53,6)
setup     0.00  7.30 Source dispatch.port_word_TRELLIS_FF_Q_4.M
```

```
clk-to-q  0.40  0.40 Source port[1].egress.state_TRELLIS_FF_Q_2.Q
routing   1.51  2.98 Net port[1].egress.send_ready_LUT4_D_Z[3] (67,12) -> (56,21)
routing   1.49  4.65 Net egress_grant[1] (56,21) -> (66,11)
setup     0.00  6.49 Source port[1].egress.send_ready_TRELLIS_FF_Q.DI
```

The first block is the old limit, seed 3. The second is the limit of seed 1
now: the egress request goes to the arbiter beside the block RAMs and the
grant comes back, 3 ns of routing.

## Figures

| Step | Seeds 1, 2, 3 (MHz) | Limiting path |
|---|---|---|
| Before (commit b32ef64 RTL) | 145.65, 145.84, 137.06 | Ring DOB to dispatch and the egress queue |
| Output register, no dispatch word register | 129.47, 131.53, 131.27 | Output register to descriptor size adder |
| Descriptor sizes a cycle later | 126.61, 145.84, 142.43 | Arbitration, ring word to checksum adder |
| Dispatch word register back | 133.28, 140.53, 134.32 | Dispatch state through both grants to the read count adder |
| Read count on the grant as enable | 146.86, 144.24, 151.58 | Grant to read pointer enable, checksum fold |
| Checksum test without adder, request is more_reads | 162.50, 162.13, 155.09 | Egress verdict lookup, queue pop, egress request |
| Egress request, verdict and push_valid in flops | 175.19, 168.52, 174.49 | Dispatch parse control |
| Committed RTL (`make ooc-port`) | 154.01, 167.95, 171.56 | Egress request round trip (seed 1), commit to outstanding |

| Figure | Before | After |
|---|---|---|
| LUT4 (yosys) | 1,665 | 1,733 |
| TRELLIS_COMB (nextpnr) | 2,817 | 2,843 |
| TRELLIS_FF | 1,452 | 1,471 |
| DP16KD | 16 | 16 |
| Hold violations, three seeds | not checked | none |
| test-port, 17 cases | all pass | all pass |
| Frame end to descriptor, most (seed 1 of the testbench) | 81 cycles | 82 cycles |
| Free to go to first byte, most | 32 cycles | 34 cycles |
| Frame end to first byte, most | 343 cycles | 348 cycles |

## What failed

The committed RTL misses 167 MHz on seed 1. The last two rows of the step
table differ only in where a few lines sit in `header_dispatch.sv` (the mutant
table fixes one of its line numbers), and that alone moved seed 1 from 175 to
154 MHz. Seeds 4 to 6 of the step before gave 171.23, 159.08 and 177.12 MHz.
The remaining paths, dispatch commit and parse control and the egress request
through the arbiter, all sit near 6 ns, so placement decides which one limits.
Two tries were not kept. Each unit forming its own copy of the grant removed
the round trip but gave 168.66, 167.59 and 162.63 MHz (158.73, 157.90, 174.06
on seeds 4 to 6). The egress queue in distributed RAM saved 205 LUTs and 264
flip-flops per link and gave 166.72, 177.02 and 172.62 MHz.

The testbench at its seeds 2 and 4 reaches 84 cycles from frame end to
descriptor, which is its own limit, against the 86 cycles now derived in the
specification. Grade 7 and the whole image were not run.
