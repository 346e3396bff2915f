# Engine out of context, run 10: word stage and two engines on one store

Every earlier run was limited by the register file and header RAM addresses
formed from the control store output, and those runs placed one engine beside
its store. In the image each store port serves one of two engines. The
control store output is now registered in a word register of each engine, and
the addresses are formed from that register in a new word stage, so a pass is
eight cycles on both grades. To keep one flow at line rate within the 336 ns
between frames, write back hands a lock operation straight to the lock table
when its queue is empty, the ready bit of an answered context is set with the
answer register, and ready lock holders are picked first.

The out-of-context top now holds two engines on ports A and B of one
control_store, as in the image. `make -f mk/engine.mk ooc-engine`, seeds 1 to
3 on both grades, `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context
--placer static --freq 107`. The target now fails unless every run meets
107 MHz.

```
grade seed     MHz    LUT  RAM    FF BRAM  result
    8    1  129.82  10315  392  5848   14  met
              7.70 ns  pair[1].unit.operand_header_TRELLIS_FF_Q_30.Q
                       -> pair[1].unit.execute_index_TRELLIS_FF_Q_1.DI
    8    2  126.07  10315  392  5848   14  met
              7.93 ns  pair[1].unit.locks.own_entry_TRELLIS_FF_Q_2.Q
                       -> pair[1].unit.ready_TRELLIS_FF_Q_15.DI
    8    3  132.01  10315  392  5848   14  met
              7.57 ns  pair[1].unit.ready_TRELLIS_FF_Q_2.Q
                       -> pair[1].unit.address_context_TRELLIS_FF_Q_2.DI
    7    1  112.88  10315  392  5848   14  met
              8.86 ns  pair[1].unit.ready_TRELLIS_FF_Q_2.Q
                       -> pair[1].unit.address_context_TRELLIS_FF_Q_1.DI
    7    2  116.21  10315  392  5848   14  met
              8.60 ns  pair[1].unit.locks.own_entry_TRELLIS_FF_Q_1.Q
                       -> pair[1].unit.ready_TRELLIS_FF_Q_6.DI
    7    3  113.01  10315  392  5848   14  met
              8.85 ns  pair[1].unit.locks.current_value_TRELLIS_FF_Q_14.Q
                       -> pair[1].unit.locks.match_index_LUT4_Z_1_D_LUT4_D_Z_TRELLIS_FF_DI.DI
engine: every run meets 107.0 MHz
```

No path from the control store limits any run. Three limits are new or
longer: the pick (ready mask through two 32-bit carry chains and the holder
multiplexer to the context number), the wake-up (the lock table's own entry
through the 17-way state_valid multiplexer to a ready bit, seven LUT levels)
and, unchanged from before, the seventeen key comparators of the lock table.
The grade-7 runs were made once before the target was run, with identical
figures.

| Figure | Run 9, one engine, seven stages | Run 10, two engines, eight stages |
|---|---|---|
| Grade 8, seeds 1, 2, 3 (MHz) | 126.63, 133.26, 132.17 | 129.82, 126.07, 132.01 |
| Grade 7, seeds 1, 2, 3 (MHz) | 108.37, 112.80, 114.77 | 112.88, 116.21, 113.01 |
| Worst path, grade 7 (ns) | 9.23, store to header RAM address | 8.86, pick |
| LUTs (TRELLIS_COMB) per engine | 5,046 | about 5,152 |
| Flip-flops per engine | 2,738 | 2,924 |

The summary was checked to fail on a copy of the logs with one run removed and
one cut off after its critical path report, and on a target raised to
115 MHz. Hold was not analysed, and the image has not been placed with this
RTL.

`make utilisation UTILISATION_BASELINE=runs/utilisation-baseline.json` on the
whole image passes. The four engines take 23,048 LUTs (22,532 in the release
baseline, grade-7 limit 24,785) and 12,944 flip-flops (12,184), with 952
distributed RAMs and 12 DP16KD unchanged. The two control stores take 22 LUTs
and 16 DP16KD, as before. The flattened image grows from 50,509 to 50,971 LUTs
and from 31,086 to 31,846 flip-flops, and synthesis infers no latch.
