# Engine out of context, run 11: seven-cycle pass

An instruction that waits for no answer and does not end its frame for certain
now sets its context's ready bit from execute, so the context can be picked in
the instruction's write back cycle and the pass is seven cycles. An END with
endcond 1 or 2 does the same, and a pick made in the write back cycle of an END
that ends its frame is dropped in the address stage. The lock table reads the
requester's own fields as it takes an SREAD or SWRITE and applies them in the
next cycle. The latency pair needed both (runs/latency-pair-2.md).

Every run is `make -f mk/engine.mk ooc-engine` on commit 2dd26ad, two engines on one control store, `synth_ecp5 -nowidelut`,
`nextpnr-ecp5 --out-of-context --placer static --freq 107`. The grade-7 seeds
ran with `ENGINE_SPEEDS=7` and grade 8 with `ENGINE_SPEEDS=8` in a build
folder of its own, because each call clears the logs of the folder.

## Cause and fix

The first complete form set the ready bit in the per-context loop behind the
existing priorities. Grade 7, seed 3 reached only 101.77 MHz, on the wake-up
from the lock table, with 7.91 ns of its 9.83 ns in routing:

```
    7    3  101.77  10495  392  5854   14  missed
              9.83 ns  pair[0].unit.locks.own_entry_TRELLIS_FF_Q_2.Q
                       -> pair[0].unit.ready_TRELLIS_FF_Q_14.DI
```

The ready bit is now written as `(ready & ~clear) | set`, since no context is
set and cleared in the same cycle, and the lock table registered the state
valid flag of the holder's entry at the take instead of selecting it in the
apply. That run missed on seed 2 (95.90 MHz) through the install flag, whose
load includes every descriptor field write and which was placed across the
die (8.93 ns of routing in 10.43 ns). The descriptor fields are now written in
the cycle after the install. The next run then missed on seeds 2 and 3
(105.94 and 102.97 MHz), both on the new read of the state valid flag at the
take, from the operation queue through the requester's entry number and the
17-way flag multiplexer. An END therefore keeps its match cycle and reads the
flag there, from the registered requester. Only SREAD and SWRITE skip the
match.

| Form | Grade 7, seeds 1, 2, 3 (MHz) | Grade 8, seed 1 (MHz) | Worst path, grade 7 |
|---|---|---|---|
| Run 10, eight-cycle pass | 112.88, 116.21, 113.01 | 129.82 | 8.86 ns, pick |
| Ready bit in the per-context loop | 110.53, 113.88, 101.77 | not run | 9.83 ns, wake-up |
| Ready as set and clear masks, flag at the take | 113.38, 95.90, 111.78 | 131.11 | 10.43 ns, install |
| Descriptor write after the install | 112.20, 105.94, 102.97 | 123.49 | 9.71 ns, flag at the take |
| END with its match cycle (final) | 117.45, 112.49, 115.86 | 129.40 | 8.89 ns, pick |

## Final figures

```
grade seed     MHz    LUT  RAM    FF BRAM  result
    7    1  117.45  10518  396  5866   14  met
              8.51 ns  pair[0].unit.lock_owned_TRELLIS_FF_Q_6.Q
                       -> pair[0].unit.address_context_TRELLIS_FF_Q_2.DI
    7    2  112.49  10518  396  5866   14  met
              8.89 ns  pair[0].unit.lock_owned_TRELLIS_FF_Q_2.Q
                       -> pair[0].unit.address_context_TRELLIS_FF_Q.DI
    7    3  115.86  10518  396  5866   14  met
              8.63 ns  pair[1].unit.operand_word_TRELLIS_FF_Q_14.Q
                       -> pair[1].unit.execute_index_TRELLIS_FF_Q_2.DI
engine: every run meets 107.0 MHz
    8    1  129.40  10518  396  5866   14  met
              7.73 ns  pair[0].unit.lock_owned_TRELLIS_FF_Q_2.Q
                       -> pair[0].unit.address_context_TRELLIS_FF_Q.DI
engine: every run meets 107.0 MHz
    8    2  126.39  10518  396  5866   14  met
              7.91 ns  pair[0].unit.lock_owned_TRELLIS_FF_Q_3.Q
                       -> pair[0].unit.address_context_TRELLIS_FF_Q_2.DI
    8    3  134.61  10518  396  5866   14  met
              7.43 ns  pair[1].unit.lock_owned_TRELLIS_FF_Q_1.Q
                       -> pair[1].unit.address_context_TRELLIS_FF_Q_2.DI
engine: every run meets 107.0 MHz
```

Five of the six runs are limited by the pick, from the lock owned flags
through the lock holders' search to the picked context number. The other is
limited by the multiway index in the operand stage. Neither path changed. The
two engines take 203 more LUTs and 18 more flip-flops than in run 10, and four
more distributed RAMs, because the lock table now reads the requesters' entry
and next waiter at two addresses, the taken operation's and the registered
one's.

`make utilisation` on the whole image passes. The four engines take 23,497
LUTs (23,048 in run 10, grade-7 limit 24,785) and 12,980 flip-flops, with 960
distributed RAMs and 12 DP16KD. Synthesis of the flattened image infers no
latch.

## Not run

Hold was not analysed, and the image has not been placed and routed with this
RTL. The intermediate forms were run on grade 8 with seed 1 only, and the
first form's grade-8 run was not made.
