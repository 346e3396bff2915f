# Full-length run 1, every unit in

`make test-top-full` runs one simulated second of minimum-size frames on all
eight ports as twenty segments of 50 ms, each from power-up, with the local
reference 100 ppm slow and the receive clocks up to 100 ppm fast, so an
ingress port runs up to 200 ppm faster than its egress partner. Every verdict
is compared with the model, every frame must leave or be dropped by its
verdict, and every latency must stay below 4 us. The segments ran as seven
chains side by side (segments 0 to 2, 3 to 5 and so on), each chain from the
initial SRAM image.

## Run on commit b4ce573

Every unit in, before the verdict register and the statistics registers of
dec4774. 20 of 20 segments passed.

```
run_top: 20 of 20 segments passed, 11904800 frames, 5167683 forwarded, 6736957 dropped by verdict, 0 refused
run_top: worst latency 2.726 us at p7#5286 (tcp syn, 64 bytes) leaving port 6 at 3595.030 us
11904800 passed, 0 failed
```

| Port | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Frames carried | 780,362 | 749,044 | 657,094 | 623,382 | 656,441 | 622,734 | 555,819 | 522,807 |

Each port received 1,488,100 frames. The rest were dropped by their verdicts,
which the model agreed with frame by frame. No frame was refused by a MAC.

| Segment | Frames | Worst latency | Where | Ring peak, first / last fifth, every port | Wall time |
|---|---|---|---|---|---|
| 0 | 595,240 | 2.707 us | p3#31806 (udp open) to port 2 at 21.4 ms | 68 words, 68 / 68 | 651 s |
| 1 | 595,240 | 2.723 us | p3#65124 (stateless udp) to port 2 at 43.8 ms | 68 words, 68 / 68 | 1094 s |
| 2 | 595,240 | 2.726 us | p7#5286 (tcp syn) to port 6 at 3.6 ms | 68 words, 68 / 68 | 1618 s |
| 3 | 595,240 | 2.707 us | p3#53187 (stateless udp) to port 2 at 35.8 ms | 68 words, 68 / 68 | 649 s |
| 4 | 595,240 | 2.699 us | p3#9722 (stateless udp) to port 2 at 6.6 ms | 68 words, 68 / 68 | 1106 s |
| 5 | 595,240 | 2.710 us | p7#21666 (stateless udp) to port 6 at 14.6 ms | 68 words, 68 / 68 | 1608 s |
| 6 | 595,240 | 2.702 us | p0#31900 (stateless udp) to port 1 at 21.5 ms | 68 words, 68 / 68 | 670 s |
| 7 | 595,240 | 2.704 us | p5#51580 (stateless udp) to port 4 at 34.7 ms | 68 words, 68 / 68 | 1075 s |
| 8 | 595,240 | 2.707 us | p3#44419 (tcp syn) to port 2 at 29.9 ms | 68 words, 68 / 68 | 1581 s |
| 9 | 595,240 | 2.707 us | p3#16664 (stateless udp) to port 2 at 11.2 ms | 68 words, 68 / 68 | 672 s |
| 10 | 595,240 | 2.702 us | p7#29105 (stateless udp) to port 6 at 19.6 ms | 68 words, 68 / 68 | 1061 s |
| 11 | 595,240 | 2.715 us | p3#68306 (tcp syn) to port 2 at 45.9 ms | 68 words, 68 / 68 | 1587 s |
| 12 | 595,240 | 2.699 us | p3#31041 (stateless udp) to port 2 at 20.9 ms | 68 words, 68 / 68 | 693 s |
| 13 | 595,240 | 2.702 us | p7#63035 (stateless udp) to port 6 at 42.4 ms | 68 words, 68 / 68 | 1105 s |
| 14 | 595,240 | 2.696 us | p5#15629 (stateless udp) to port 4 at 10.5 ms | 68 words, 68 / 68 | 1640 s |
| 15 | 595,240 | 2.715 us | p3#37335 (stateless udp) to port 2 at 25.1 ms | 68 words, 68 / 68 | 678 s |
| 16 | 595,240 | 2.707 us | p3#6024 (stateless udp) to port 2 at 4.1 ms | 68 words, 68 / 68 | 1097 s |
| 17 | 595,240 | 2.707 us | p3#47716 (tcp syn) to port 2 at 32.1 ms | 68 words, 68 / 68 | 1612 s |
| 18 | 595,240 | 2.715 us | p3#23129 (tcp syn) to port 2 at 15.6 ms | 68 words, 68 / 68 | 683 s |
| 19 | 595,240 | 2.696 us | p5#8758 (stateless udp) to port 4 at 5.9 ms | 68 words, 68 / 68 | 1091 s |

Peak ring occupancy is the most words that a port's ring held at once, with
the peak of the first and the last fifth of the segment. It was 68 words on
every port in every segment and the same at the start and the end, so no
backlog builds up within a segment. A segment took 11 to 27 minutes of wall
time, depending on how many other runs shared the machine.

## Earlier run on commit 122d7b8

The main path alone, before the new units, ran the same target with one
chain. It was stopped after 13 of 20 segments, all passing, 7,738,120 frames,
worst latency 2.69 us, because the machine was needed for the run above.

## Run on commit dec4774

The image routed as place and route 7, with the verdict register and the
statistics registers. 20 of 20 segments passed, with the same frames carried
per port as the run above.

```
run_top: 20 of 20 segments passed, 11904800 frames, 5167683 forwarded, 6736957 dropped by verdict, 0 refused
run_top: worst latency 2.728 us at p5#16010 (stateless udp, 64 bytes) leaving port 4 at 10801.558 us
11904800 passed, 0 failed
```

| Segment | Frames | Worst latency | Where | Ring peak, first / last fifth, every port | Wall time |
|---|---|---|---|---|---|
| 0 | 595,240 | 2.728 us | p5#16010 (stateless udp) to port 4 at 10.8 ms | 68 words, 68 / 68 | 615 s |
| 1 | 595,240 | 2.704 us | p5#57964 (tcp syn) to port 4 at 39.0 ms | 68 words, 68 / 68 | 1193 s |
| 2 | 595,240 | 2.702 us | p7#27019 (tcp syn) to port 6 at 18.2 ms | 68 words, 68 / 68 | 1600 s |
| 3 | 595,240 | 2.710 us | p7#12592 (stateless udp) to port 6 at 8.5 ms | 68 words, 68 / 68 | 607 s |
| 4 | 595,240 | 2.712 us | p5#46186 (stateless udp) to port 4 at 31.1 ms | 68 words, 68 / 68 | 1200 s |
| 5 | 595,240 | 2.707 us | p3#23664 (stateless udp) to port 2 at 15.9 ms | 68 words, 68 / 68 | 1580 s |
| 6 | 595,240 | 2.715 us | p3#13063 (tcp syn) to port 2 at 8.8 ms | 68 words, 68 / 68 | 581 s |
| 7 | 595,240 | 2.723 us | p3#21622 (stateless udp) to port 2 at 14.6 ms | 68 words, 68 / 68 | 1141 s |
| 8 | 595,240 | 2.707 us | p3#14513 (stateless udp) to port 2 at 9.8 ms | 68 words, 68 / 68 | 1617 s |
| 9 | 595,240 | 2.718 us | p7#47569 (stateless udp) to port 6 at 32.0 ms | 68 words, 68 / 68 | 588 s |
| 10 | 595,240 | 2.715 us | p3#46924 (udp open) to port 2 at 31.6 ms | 68 words, 68 / 68 | 1260 s |
| 11 | 595,240 | 2.707 us | p3#36797 (tcp syn) to port 2 at 24.8 ms | 68 words, 68 / 68 | 1567 s |
| 12 | 595,240 | 2.715 us | p3#1628 (stateless udp) to port 2 at 1.1 ms | 68 words, 68 / 68 | 577 s |
| 13 | 595,240 | 2.704 us | p5#45855 (stateless udp) to port 4 at 30.9 ms | 68 words, 68 / 68 | 1190 s |
| 14 | 595,240 | 2.720 us | p5#14725 (stateless udp) to port 4 at 9.9 ms | 68 words, 68 / 68 | 1625 s |
| 15 | 595,240 | 2.704 us | p5#9728 (stateless udp) to port 4 at 6.6 ms | 68 words, 68 / 68 | 582 s |
| 16 | 595,240 | 2.696 us | p5#13978 (tcp syn) to port 4 at 9.4 ms | 68 words, 68 / 68 | 1200 s |
| 17 | 595,240 | 2.699 us | p3#31783 (stateless udp) to port 2 at 21.4 ms | 68 words, 68 / 68 | 1609 s |
| 18 | 595,240 | 2.707 us | p3#23129 (tcp syn) to port 2 at 15.6 ms | 68 words, 68 / 68 | 585 s |
| 19 | 595,240 | 2.715 us | p3#60654 (tcp syn) to port 2 at 40.8 ms | 68 words, 68 / 68 | 1167 s |

The worst latency rose by 2 ns against the run on b4ce573, within the 8 ns
that the verdict register adds. Wall times grew from the first to the third
segment of each chain because a CI run and other simulations shared the
machine.

## Not checked

Both runs start every segment from power-up, so one segment never runs longer
than 50 ms. A backlog that grew by 200 ppm would need seconds to show, which
is why the peak occupancy of the first and last fifth is compared, and why the
short rx_offset scenario runs the receive clocks 3 % fast. Only the traffic
mix of the full-length scenario was run (tests/cases/top/full.scn), with one
seed per segment.
