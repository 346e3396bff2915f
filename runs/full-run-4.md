# Full-length run 4, mixed traffic on the release 2.0 RTL

`make test-top-full TOP_TB_FULL_CHAINS=7` ran on a clean clone of commit
d65f0cd, whose RTL is that of commit 340e003, the RTL of release 2.0.0, as
seven chains of segments side by side, with place and route of both grades
and the forwarded-flow run sharing the machine, so the wall times are long.
It runs one simulated second of minimum-size frames on all eight ports as
twenty segments of 50 ms, each from power-up, with the local reference
100 ppm slow and the receive clocks up to 100 ppm fast (port 6 at 100 ppm for
the whole segment), so an ingress port runs up to 200 ppm faster than its
egress partner. The mix is that of the earlier runs: established and opening
flows, stateless UDP, ARP and refused services on every port. Every verdict is
compared with the model, every frame must leave or be dropped by its verdict,
and every latency must stay below 4 us, measured from the taken verdict as
the latency rule of the budgets section states.

## Result

```
run_top: 20 of 20 segments passed, 11904880 frames, 5160760 forwarded, 6743960 dropped by verdict, 0 refused
run_top: worst latency 2.740 us at p4#59265 (stateless udp, 64 bytes) leaving port 5 at 39866.241 us
run_top: a segment takes 2397 to 4617 s
run_top: 43.3500 % of the frames forwarded
run_top: 5160600 transmit gaps, 0 below 12 bytes, shortest 12 bytes
run_top: port 0 carried 779815 frames in all, 708305 dropped by verdict, 52.404 % of line rate on port 1
run_top: port 1 carried 746492 frames in all, 741568 dropped by verdict, 50.164 % of line rate on port 0
run_top: port 2 carried 655251 frames in all, 832909 dropped by verdict, 44.033 % of line rate on port 3
run_top: port 3 carried 621414 frames in all, 866606 dropped by verdict, 41.759 % of line rate on port 2
run_top: port 4 carried 656560 frames in all, 831620 dropped by verdict, 44.121 % of line rate on port 5
run_top: port 5 carried 623500 frames in all, 864480 dropped by verdict, 41.899 % of line rate on port 4
run_top: port 6 carried 554598 frames in all, 933642 dropped by verdict, 37.269 % of line rate on port 7
run_top: port 7 carried 523130 frames in all, 964830 dropped by verdict, 35.154 % of line rate on port 6
11904880 passed, 0 failed
```

Every frame was forwarded or dropped by its verdict, each verdict equal to the
model's, apart from 160 frames, eight a segment, one a port, that the
generator sends in the first 2 us after the domains leave reset, the window
in which a receive FIFO that is still reopening may refuse a frame; the
testbench allows them there. The worst latency is 2.740 us. No
transmit gap was shorter than 12 bytes: with 43 % of the frames forwarded no
egress runs at line rate, so no backlog of four frames builds behind a port.

| Segment | Frames | Carried | Dropped by verdict | Short gaps | Worst latency | Where | Ring peak, first / last fifth (highest port) | Wall time |
|---|---|---|---|---|---|---|---|---|
| 0 | 595,244 | 255,817 | 339,419 | 0 of 255,809 | 2.724 us | p2#33053 (tcp syn, 64 bytes) to port 3 at 22.3 ms | 68 words, 68 / 68 | 2442 s |
| 1 | 595,244 | 263,782 | 331,454 | 0 of 263,774 | 2.738 us | p2#22194 (tcp syn, 64 bytes) to port 3 at 15.0 ms | 68 words, 68 / 68 | 2988 s |
| 2 | 595,244 | 255,743 | 339,493 | 0 of 255,735 | 2.730 us | p5#7577 (stateless udp, 64 bytes) to port 4 at 5.1 ms | 68 words, 68 / 68 | 4493 s |
| 3 | 595,244 | 254,150 | 341,086 | 0 of 254,142 | 2.719 us | p0#44279 (stateless udp, 64 bytes) to port 1 at 29.8 ms | 68 words, 68 / 68 | 2480 s |
| 4 | 595,244 | 263,370 | 331,866 | 0 of 263,362 | 2.729 us | p6#73624 (tcp syn, 64 bytes) to port 7 at 49.5 ms | 68 words, 68 / 68 | 2970 s |
| 5 | 595,244 | 255,832 | 339,404 | 0 of 255,824 | 2.714 us | p0#22154 (stateless udp, 64 bytes) to port 1 at 14.9 ms | 68 words, 68 / 68 | 4548 s |
| 6 | 595,244 | 254,988 | 340,248 | 0 of 254,980 | 2.728 us | p5#7503 (tcp syn, 64 bytes) to port 4 at 5.1 ms | 68 words, 68 / 68 | 2452 s |
| 7 | 595,244 | 262,415 | 332,821 | 0 of 262,407 | 2.725 us | p1#401 (tcp syn, 64 bytes) to port 0 at 0.3 ms | 68 words, 68 / 68 | 2989 s |
| 8 | 595,244 | 256,053 | 339,183 | 0 of 256,045 | 2.737 us | p4#66701 (stateless udp, 64 bytes) to port 5 at 44.9 ms | 68 words, 68 / 68 | 4617 s |
| 9 | 595,244 | 254,879 | 340,357 | 0 of 254,871 | 2.724 us | p6#47389 (stateless udp, 64 bytes) to port 7 at 31.9 ms | 68 words, 68 / 68 | 2473 s |
| 10 | 595,244 | 263,161 | 332,075 | 0 of 263,153 | 2.715 us | p3#44501 (stateless udp, 64 bytes) to port 2 at 29.9 ms | 68 words, 68 / 68 | 2965 s |
| 11 | 595,244 | 255,249 | 339,987 | 0 of 255,241 | 2.721 us | p1#67120 (stateless udp, 64 bytes) to port 0 at 45.1 ms | 68 words, 68 / 68 | 4546 s |
| 12 | 595,244 | 254,077 | 341,159 | 0 of 254,069 | 2.722 us | p0#44407 (tcp syn, 64 bytes) to port 1 at 29.9 ms | 68 words, 68 / 68 | 2397 s |
| 13 | 595,244 | 262,671 | 332,565 | 0 of 262,663 | 2.731 us | p4#66506 (tcp syn, 64 bytes) to port 5 at 44.7 ms | 68 words, 68 / 68 | 2971 s |
| 14 | 595,244 | 254,800 | 340,436 | 0 of 254,792 | 2.722 us | p3#326 (stateless udp, 64 bytes) to port 2 at 0.3 ms | 68 words, 68 / 68 | 4565 s |
| 15 | 595,244 | 255,755 | 339,481 | 0 of 255,747 | 2.739 us | p0#66783 (stateless udp, 64 bytes) to port 1 at 44.9 ms | 68 words, 68 / 68 | 2553 s |
| 16 | 595,244 | 262,569 | 332,667 | 0 of 262,561 | 2.731 us | p4#7435 (stateless udp, 64 bytes) to port 5 at 5.0 ms | 68 words, 68 / 68 | 2924 s |
| 17 | 595,244 | 255,427 | 339,809 | 0 of 255,419 | 2.720 us | p3#44623 (tcp syn, 64 bytes) to port 2 at 30.0 ms | 68 words, 68 / 68 | 4535 s |
| 18 | 595,244 | 256,654 | 338,582 | 0 of 256,646 | 2.733 us | p3#55587 (stateless udp, 64 bytes) to port 2 at 37.4 ms | 68 words, 68 / 68 | 2477 s |
| 19 | 595,244 | 263,368 | 331,868 | 0 of 263,360 | 2.740 us | p4#59265 (stateless udp, 64 bytes) to port 5 at 39.9 ms | 68 words, 68 / 68 | 2935 s |

Ring peaks are the highest of the eight ports; every port peaked at 68 words
in every segment, the same in the first and the last fifth, so no backlog
builds up within a segment. The wall time is that of each segment alone.

## Not run

Each segment starts from power-up; no run lasts one second without a reset.
Frames are minimum size only, and the mix includes no resets or bypass
switches.
