# Full-length run 6, mixed traffic on the mended RTL

`make test-top-full TOP_TB_FULL_CHAINS=10` ran on a clean clone of commit
cc4f7ef, whose RTL is that of d4d6307 with the four mends of
runs/reset-faults-1.md, as ten chains of segments side by side, with place
and route, the gate-level run and coverage sharing the machine. The scenario,
clock offsets, traffic mix and checks are those of full-length run 4
(runs/full-run-4.md): one simulated second of minimum-size frames on all
eight ports as twenty segments of 50 ms, each from power-up, every verdict
compared with the model, every frame left or dropped by its verdict, every
latency below 4 us. New in this bench, each segment ends by comparing all
4,096 rule counters with the verdicts that dispatch applied. The run took 32
minutes.

## Result

```
run_top: 20 of 20 segments passed, 11904880 frames, 5190216 forwarded, 6714504 dropped by verdict, 0 refused
run_top: worst latency 2.746 us at p7#36909 (tcp syn, 64 bytes) leaving port 6 at 24847.939 us
run_top: a segment takes 840 to 1047 s
run_top: 43.5974 % of the frames forwarded
run_top: 5190056 transmit gaps, 0 below 12 bytes, shortest 12 bytes
run_top: port 0 carried 785943 frames in all, 702177 dropped by verdict, 52.815 % of line rate on port 1
run_top: port 1 carried 751094 frames in all, 736966 dropped by verdict, 50.474 % of line rate on port 0
run_top: port 2 carried 661060 frames in all, 827100 dropped by verdict, 44.423 % of line rate on port 3
run_top: port 3 carried 626089 frames in all, 861931 dropped by verdict, 42.073 % of line rate on port 2
run_top: port 4 carried 660401 frames in all, 827779 dropped by verdict, 44.379 % of line rate on port 5
run_top: port 5 carried 626378 frames in all, 861602 dropped by verdict, 42.093 % of line rate on port 4
run_top: port 6 carried 556134 frames in all, 932106 dropped by verdict, 37.372 % of line rate on port 7
run_top: port 7 carried 523117 frames in all, 964843 dropped by verdict, 35.153 % of line rate on port 6
11904880 passed, 0 failed
```

| Figure | Value | Bar |
|---|---|---|
| Segments passed | 20 of 20 | all |
| Frames sent | 11,904,880 | |
| Forwarded, dropped by verdict | 5,190,216 and 6,714,504 | every frame one or the other |
| Refused | 0 | |
| Worst latency | 2.746 us, p7#36909 (TCP SYN, 64 bytes) leaving port 6 at 24.848 ms | below 4 us |
| Short transmit gaps | 0 of 5,190,056 | at most 1 % of frames |
| Ring peak | 68 words on every port in every segment, first and last fifth alike | flat within a segment |
| Rule counters against applied verdicts | 595,236 verdicts applied and 4,096 counters equal in each of the 20 segments | every counter |

The forwarded and dropped split differs from run 4 in segments 2 to 5, 8 to
11 and 14 to 17 only. A segment starts from the SRAM contents that the
segment before it in its chain left, and with ten chains of two segments
those segments follow another segment than with run 4's seven chains of
three. Segments 0, 1, 6, 7, 12, 13, 18 and 19 have the same place in their
chains in both runs and give the same frames, forwarded and dropped counts,
short gaps and worst latency as run 4. Every verdict equals the model in both
runs.

| Segment | Frames | Carried | Dropped by verdict | Short gaps | Worst latency | Where | Ring peak, first / last fifth (highest port) | Wall time |
|---|---|---|---|---|---|---|---|---|
| 0 | 595,244 | 255,817 | 339,419 | 0 of 255,809 | 2.724 us | p2#33053 (tcp syn, 64 bytes) to port 3 at 22253.447 us | 68 words, 68 / 68 | 876 s |
| 1 | 595,244 | 263,782 | 331,454 | 0 of 263,774 | 2.738 us | p2#22194 (tcp syn, 64 bytes) to port 3 at 14956.542 us | 68 words, 68 / 68 | 1038 s |
| 2 | 595,244 | 254,678 | 340,558 | 0 of 254,670 | 2.722 us | p4#37071 (stateless udp, 64 bytes) to port 5 at 24952.861 us | 68 words, 68 / 68 | 860 s |
| 3 | 595,244 | 263,835 | 331,401 | 0 of 263,827 | 2.730 us | p7#108 (stateless udp, 64 bytes) to port 6 at 115.426 us | 68 words, 68 / 68 | 1031 s |
| 4 | 595,244 | 256,172 | 339,064 | 0 of 256,164 | 2.718 us | p1#67387 (stateless udp, 64 bytes) to port 0 at 45327.907 us | 68 words, 68 / 68 | 853 s |
| 5 | 595,244 | 263,705 | 331,531 | 0 of 263,697 | 2.730 us | p0#66092 (udp open, 64 bytes) to port 1 at 44455.668 us | 68 words, 68 / 68 | 1047 s |
| 6 | 595,244 | 254,988 | 340,248 | 0 of 254,980 | 2.728 us | p5#7503 (tcp syn, 64 bytes) to port 4 at 5085.195 us | 68 words, 68 / 68 | 859 s |
| 7 | 595,244 | 262,415 | 332,821 | 0 of 262,407 | 2.725 us | p1#401 (tcp syn, 64 bytes) to port 0 at 312.309 us | 68 words, 68 / 68 | 1038 s |
| 8 | 595,244 | 255,319 | 339,917 | 0 of 255,311 | 2.696 us | p5#37150 (stateless udp, 64 bytes) to port 4 at 25009.291 us | 68 words, 68 / 68 | 842 s |
| 9 | 595,244 | 263,784 | 331,452 | 0 of 263,776 | 2.731 us | p4#7450 (stateless udp, 64 bytes) to port 5 at 5048.903 us | 68 words, 68 / 68 | 1036 s |
| 10 | 595,244 | 255,495 | 339,741 | 0 of 255,487 | 2.717 us | p0#66701 (stateless udp, 64 bytes) to port 1 at 44864.892 us | 68 words, 68 / 68 | 840 s |
| 11 | 595,244 | 263,228 | 332,008 | 0 of 263,220 | 2.717 us | p4#66594 (udp open, 64 bytes) to port 5 at 44790.973 us | 68 words, 68 / 68 | 1031 s |
| 12 | 595,244 | 254,077 | 341,159 | 0 of 254,069 | 2.722 us | p0#44407 (tcp syn, 64 bytes) to port 1 at 29883.666 us | 68 words, 68 / 68 | 848 s |
| 13 | 595,244 | 262,671 | 332,565 | 0 of 262,663 | 2.731 us | p4#66506 (tcp syn, 64 bytes) to port 5 at 44731.855 us | 68 words, 68 / 68 | 1025 s |
| 14 | 595,244 | 256,552 | 338,684 | 0 of 256,544 | 2.714 us | p6#31307 (stateless udp, 64 bytes) to port 7 at 21079.026 us | 68 words, 68 / 68 | 856 s |
| 15 | 595,244 | 264,044 | 331,192 | 0 of 264,036 | 2.746 us | p7#36909 (tcp syn, 64 bytes) to port 6 at 24847.939 us | 68 words, 68 / 68 | 1041 s |
| 16 | 595,244 | 256,830 | 338,406 | 0 of 256,822 | 2.722 us | p3#66760 (tcp syn, 64 bytes) to port 2 at 44907.569 us | 68 words, 68 / 68 | 862 s |
| 17 | 595,244 | 262,802 | 332,434 | 0 of 262,794 | 2.739 us | p1#361 (udp open, 64 bytes) to port 0 at 285.443 us | 68 words, 68 / 68 | 1031 s |
| 18 | 595,244 | 256,654 | 338,582 | 0 of 256,646 | 2.733 us | p3#55587 (stateless udp, 64 bytes) to port 2 at 37398.986 us | 68 words, 68 / 68 | 860 s |
| 19 | 595,244 | 263,368 | 331,868 | 0 of 263,360 | 2.740 us | p4#59265 (stateless udp, 64 bytes) to port 5 at 39866.241 us | 68 words, 68 / 68 | 1034 s |

## Not checked

Each segment starts from power-up, so the run is one second of traffic but not
one unbroken second.
