# Full-length run 5, forwarded flows on the mended RTL

`make test-top-full MIX=forward TOP_TB_FULL_CHAINS=6` ran in a clean worktree
of commit d4d6307, the RTL with the four mends of runs/reset-faults-1.md, as
six chains of segments side by side, with place and route of both grades,
the short scenarios and CI sharing the machine. The scenario, clock offsets
and checks are those of full-length run 3 (runs/full-run-3.md): one simulated
second of minimum-size frames on all eight ports as twenty segments of 50 ms,
each from power-up, sixteen flows a link opened and then carrying data in
both directions at line rate, every verdict compared with the model, every
frame left or dropped by its verdict, every latency below 4 us. The bench is
that of d4d6307, without the end-of-run rule count check added after it. The
run took 60 minutes.

## Result

```
run_top: 20 of 20 segments passed, 11904880 frames, 11904720 forwarded, 0 dropped by verdict, 0 refused
run_top: worst latency 2.664 us at p7#12 (tcp syn, 64 bytes) leaving port 6 at 50.859 us
run_top: a segment takes 744 to 1119 s
run_top: 99.9987 % of the frames forwarded
run_top: 11904560 transmit gaps, 20766 below 12 bytes, shortest 8 bytes
run_top: port 0 carried 1488120 frames in all, 0 dropped by verdict, 100.002 % of line rate on port 1
run_top: port 1 carried 1488060 frames in all, 0 dropped by verdict, 99.998 % of line rate on port 0
run_top: port 2 carried 1488160 frames in all, 0 dropped by verdict, 100.004 % of line rate on port 3
run_top: port 3 carried 1488020 frames in all, 0 dropped by verdict, 99.995 % of line rate on port 2
run_top: port 4 carried 1488180 frames in all, 0 dropped by verdict, 100.006 % of line rate on port 5
run_top: port 5 carried 1487980 frames in all, 0 dropped by verdict, 99.992 % of line rate on port 4
run_top: port 6 carried 1488240 frames in all, 0 dropped by verdict, 100.010 % of line rate on port 7
run_top: port 7 carried 1487960 frames in all, 0 dropped by verdict, 99.991 % of line rate on port 6
11904880 passed, 0 failed
```

| Figure | Value | Bar |
|---|---|---|
| Segments passed | 20 of 20 | all |
| Frames sent | 11,904,880 | |
| Forwarded | 11,904,720 | every frame not dropped by verdict |
| Dropped by verdict, refused | 0, 0 | |
| Worst latency | 2.664 us, p7#12 (TCP SYN, 64 bytes) leaving port 6 at 50.859 us | below 4 us |
| Short transmit gaps | 20,766 of 11,904,560 (0.174 %) | at most 1 % of frames |
| Ring peak | 85 words on ports 0, 1, 2, 4 and 6 and on port 3 in 18 segments, 68 words on ports 5 and 7 | flat within a segment |

Every figure but the wall times equals run 3 on the release 2.0.0 RTL, segment
by segment: the mends move when a rule counts a frame, not what is forwarded
or when. The 160 frames neither forwarded nor dropped are the frames sent in
the first 2 us after the domains leave reset, as in run 3.

| Segment | Frames | Carried | Dropped by verdict | Short gaps | Worst latency | Where | Ring peak, first / last fifth (highest port) | Wall time |
|---|---|---|---|---|---|---|---|---|
| 0 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1117 s |
| 1 | 595,244 | 595,236 | 0 | 1,034 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 781 s |
| 2 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 856 s |
| 3 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 744 s |
| 4 | 595,244 | 595,236 | 0 | 1,038 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1114 s |
| 5 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 781 s |
| 6 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 877 s |
| 7 | 595,244 | 595,236 | 0 | 1,041 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 759 s |
| 8 | 595,244 | 595,236 | 0 | 1,034 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1119 s |
| 9 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 780 s |
| 10 | 595,244 | 595,236 | 0 | 1,042 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 860 s |
| 11 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 761 s |
| 12 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1109 s |
| 13 | 595,244 | 595,236 | 0 | 1,036 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 796 s |
| 14 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 880 s |
| 15 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 744 s |
| 16 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1104 s |
| 17 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 802 s |
| 18 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 866 s |
| 19 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 754 s |

## Not checked

The run does not compare the rule counters with the frames at the end of a
segment; the short scenarios do that since the commit after d4d6307. Each
segment starts from power-up, so the run is one second of traffic but not one
unbroken second.
