# Latency pair 2, the seven-cycle pass

The scenario `latency_pair` missed the 4 us bound with a SYN of 4.213 us (run
latency-pair-1). Two changes in the engine shorten the longest path. An
instruction that waits for no answer and does not end its frame for certain
now sets its context's ready bit from execute, so the context can be picked in
the instruction's own write back cycle and the pass is seven cycles. The early
flag comes from the side, endcond and fault, which are registered before
execute, so neither timing loop grows. An END with endcond 1 or 2 uses it too,
and a pick made in the write back cycle of an END that does end the frame is
dropped in the address stage. The lock table now reads the requester's own
fields as it takes an SREAD or SWRITE, which need no match cycle, and applies
them in the next cycle. That takes one cycle off every host entry read and
every lock hand-off by an SWRITE.

Each form was run alone with `tb/top/run_top.py` and one job on commit 2dd26ad
(the early-ready change; e059459 for the eight-cycle pass). The simulation does not depend on the speed grade.

## Result

```
top_tb: pair on ports 0 and 1: 296 pairs, 265 rst and 296 syn frames forwarded, 125 offsets, shortest verdict to transmit 0.255 us (rst) and 0.255 us (syn)
top_tb: pair worst rst: net 3.134 us in pair 61 at offset -15 ns (raw 3.134 us), worst raw 3.134 us, worst as the bench measures 2.750 us
top_tb: pair worst syn: net 3.861 us in pair 181 at offset +33 ns (raw 3.861 us), worst raw 3.861 us, worst as the bench measures 3.461 us
top_tb: pair worst syn: last byte to lock grant 3.323 us, grant to verdict 0.275 us, verdict to transmit 0.263 us, the rst was granted -1.050 us from it
4422 passed, 0 failed
```

| Worst SYN, net | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| Eight-cycle pass (commit e059459) | 4.213 us | 4.109 us | 4.133 us | 4.269 us | 4.173 us | 4.109 us |
| Early ready only | 3.933 us | | | | | |
| Early ready, conditional END, SREAD, SWRITE and END without a match cycle | 3.941 us | 3.909 us | 3.893 us | 3.933 us | 3.853 us | 3.869 us |
| Final, END with its match cycle | 3.861 us | 3.893 us | 3.869 us | 3.893 us | 3.885 us | 3.885 us |

In `make test-top TOP_TB_JOBS=5`, where the scenario gets seed 24, the worst
SYN is 3.861 us (4.157 us in latency-pair-1).

The early ready bit took 0.28 us off the worst SYN of seed 1. The second change
did not move that figure at first, and the END's return to a match cycle, which
was needed for timing (runs/engine-ooc-11.md) and does not touch this path,
moved it by 80 ns. The worst SYN depends on the phases at which the clock
domains meet and on the load that the other links put on the SRAM controller
and the rule tables, so a single figure moves by up to about 0.1 us with small
changes. Over the 32 offsets at which the SYN ends 0 to 248 ns after the RST,
where the SYN waits for the lock, the mean of the worst SYN per offset was
3.735 us with the eight-cycle pass, 3.676 us with both changes and 3.694 us in
the final form. The lock hand-off of the engine unit testbench fell from 26
cycles to 25 with the early ready bit and to 23 with both changes.

The budget for this path is now 3.963 us (Budgets, Latency), 37 ns below the
bound. The worst measured SYN over six seeds leaves 107 ns.

## Not run

Other periods than 1 us, more than seven ready contexts on link 0 and forced
egress reads during the dispatch copy were not run. The grant-to-grant time of
the hand-off is checked only in the engine unit testbench.
