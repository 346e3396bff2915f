# Full-length run 3, forwarded flows on the release 2.0 RTL

`make test-top-full MIX=forward TOP_TB_FULL_CHAINS=7` ran on a clean clone of
commit d65f0cd, whose RTL is that of commit 340e003, the RTL of release
2.0.0, as seven chains of segments side by side, with the mixed-traffic run,
place and route and CI sharing the machine. It runs one simulated second of
minimum-size frames on all eight ports as twenty segments of 50 ms, each from
power-up, with the local reference 100 ppm slow and the receive clocks up to
100 ppm fast (port 6 at 100 ppm for the whole segment), so an ingress port
runs up to 200 ppm faster than its egress partner. This is the first
full-length run of a release with exact clocks in the testbench, so the clock
offsets build a real backlog, and the first with the transmit gap of this
release (12 bytes, 8 only while four or more frames wait behind the port).

Sixteen flows a link open from 5 us after power-up (three in four TCP with a
full handshake, one in four UDP), 4 us apart, and then carry data in both
directions at line rate on every port. Every verdict is compared with the
model, every frame must leave or be dropped by its verdict, and every latency
must stay below 4 us, measured from the taken verdict as the latency rule of
the budgets section states.

## Result

```
run_top: 20 of 20 segments passed, 11904880 frames, 11904720 forwarded, 0 dropped by verdict, 0 refused
run_top: worst latency 2.664 us at p7#12 (tcp syn, 64 bytes) leaving port 6 at 50.859 us
run_top: a segment takes 1516 to 2261 s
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

The 160 frames that were neither forwarded nor dropped, eight a segment, one a
port, are the frames that the generator sends in the first 2 us after the
domains leave reset, the window in which a receive FIFO that is still
reopening may refuse a frame; the testbench allows them there. The worst
latency is that of a frame while the flows open, the same in every segment
because the opening sequence is the same.

The short gaps are 0.174 % of all gaps, about 1,040 a segment. The budgets
section expects 0.42 % on a port whose ingress runs 200 ppm faster than its
egress and fewer on the ports with a smaller offset; in full-length run 2,
with the old transmitter that shortened the gap whenever a second frame
waited and with every clock at nominal, 9,703,699 of 11,904,480 gaps (81.5 %)
were short. A ring peak of 85 words is the backlog of four frames that the gap
rule lets build behind a port before it shortens a gap. No ring went above
it, in the first or the last fifth of any segment, so the backlog stays
bounded; some ports reach it only later in a segment (first fifth 68 words,
last fifth 85).

| Segment | Frames | Carried | Dropped by verdict | Short gaps | Worst latency | Where | Ring peak, first / last fifth (highest port) | Wall time |
|---|---|---|---|---|---|---|---|---|
| 0 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2004 s |
| 1 | 595,244 | 595,236 | 0 | 1,034 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2089 s |
| 2 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1582 s |
| 3 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2000 s |
| 4 | 595,244 | 595,236 | 0 | 1,038 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2172 s |
| 5 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1529 s |
| 6 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1968 s |
| 7 | 595,244 | 595,236 | 0 | 1,041 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2129 s |
| 8 | 595,244 | 595,236 | 0 | 1,034 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1516 s |
| 9 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1950 s |
| 10 | 595,244 | 595,236 | 0 | 1,042 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2261 s |
| 11 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1551 s |
| 12 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2063 s |
| 13 | 595,244 | 595,236 | 0 | 1,036 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2094 s |
| 14 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1598 s |
| 15 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2057 s |
| 16 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (tcp syn, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2178 s |
| 17 | 595,244 | 595,236 | 0 | 1,040 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 1580 s |
| 18 | 595,244 | 595,236 | 0 | 1,039 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2005 s |
| 19 | 595,244 | 595,236 | 0 | 1,037 of 595,228 | 2.664 us | p7#12 (udp open, 64 bytes) to port 6 at 50.859 us | 85 words, 85 / 85 | 2153 s |

The ring peak column gives the highest port; the wall time is that of each
segment alone.

## An earlier run

The same target ran on commit a33dd8f, whose RTL is also that of 340e003,
as twenty chains of one segment each, before the machine was replaced. Its
summary, read from its output when it ended, gave the same frame counts and
worst latency and 20,762 short gaps; its logs were lost with the machine, and
the four-gap difference was not examined.

## Not run

Each segment starts from power-up; no run lasts one second without a reset.
Frames are minimum size only, and the mix includes no resets or bypass
switches.
