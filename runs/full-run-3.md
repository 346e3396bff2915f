# Full-length run 3, forwarded flows on the release 2.0 RTL

`make test-top-full MIX=forward` ran on a clean clone of commit a33dd8f,
whose RTL is that of commit 340e003, the RTL of release 2.0.0, as twenty
chains of one segment each (`TOP_TB_FULL_CHAINS=20`), with the coverage run,
utilisation and place and route sharing the machine. It runs one simulated
second of minimum-size frames on all eight ports as twenty segments of 50 ms,
each from power-up, with the local reference 100 ppm slow and the receive
clocks up to 100 ppm fast (port 6 at 100 ppm for the whole segment), so an
ingress port runs up to 200 ppm faster than its egress partner. This is the
first full-length run with exact clocks in the testbench, so the clock offsets
build a real backlog, and the first with the transmit gap of this release
(12 bytes, 8 only while four or more frames wait behind the port).

Sixteen flows a link open from 5 us after power-up (three in four TCP with a
full handshake, one in four UDP), 4 us apart, and then carry data in both
directions at line rate on every port. Every verdict is compared with the
model, every frame must leave or be dropped by its verdict, and every latency
must stay below 4 us, measured from the taken verdict as the latency rule of
the budgets section states.

## Result

The run's summary lines, as `run_top` printed them:

```
run_top: 20 of 20 segments passed, 11904880 frames, 11904720 forwarded, 0 dropped by verdict, 0 refused
run_top: worst latency 2.664 us at p7#12 (tcp syn, 64 bytes) leaving port 6 at 50.859 us
run_top: a segment takes 3807 to 3886 s
run_top: 11904560 transmit gaps, 20762 below 12 bytes, shortest 8 bytes
```

| Figure | Value | Bar |
|---|---|---|
| Segments passed | 20 of 20 | all |
| Frames sent | 11,904,880 | |
| Forwarded | 11,904,720 | every frame not dropped by verdict |
| Dropped by verdict | 0 | |
| Refused by a MAC | 0 | |
| Worst latency | 2.664 us, p7#12 (TCP SYN, 64 bytes) leaving port 6 at 50.859 us | below 4 us |
| Short transmit gaps | 20,762 of 11,904,560 (0.174 %) | at most 1 % of frames |
| Ring peak | 85 words; 68 to 85 words in the first fifth of a segment, 85 in the last fifth | flat within a segment |

The 160 frames that were neither forwarded nor dropped, eight a segment, one a
port, are the frames that the generator sends in the first 2 us after the
domains leave reset, the window in which a receive FIFO that is still
reopening may refuse a frame; the testbench allows them there.

The short gaps are 0.174 % of all gaps. The budgets section expects 0.42 % on
a port whose ingress runs 200 ppm faster than its egress and fewer on the
ports with a smaller offset; in run 2, with the old transmitter that
shortened the gap whenever a second frame waited and with clocks at nominal,
9,703,699 of 11,904,480 gaps (81.5 %) were short. The ring peak of 85 words
is the backlog that the gap rule holds behind a port: the same in the last
fifth of every segment as at its peak in the first, so the backlog does not
grow within a segment.

## What was kept and what was not

The four summary lines above and the ring peaks were read from the run's
output when it ended. The per-segment logs were written to the run's build
folder, which was lost with the machine before this record was written, so
this record gives no per-segment table; per-port counts of short gaps were
not taken.

## Not run

Each segment starts from power-up; no run lasts one second without a reset.
Frames are minimum size only, and the mix includes no resets or bypass
switches. The mixed-traffic run on the release RTL is recorded separately.
