# Latency pair 1, the worst case of the latency budget

The scenario `latency_pair` of the top-level testbench ends frames of one
tagged IPv6 TCP flow on both ports of link 0 with a swept offset. Port 0 sends
RST frames that clear the entry in three locked passes, and port 1 sends SYN
frames on the 23-issue path, one every microsecond on each port, while every
other port receives minimum frames at line rate. It ran on the RTL of commit
a7bebb8 with seed 1, alone as `tb/top/run_top.py` with one job. The simulation
does not depend on the speed grade.

## Result

The SYN misses the 4 us bound in 13 of 296 pairs, all with the SYN ending 17 to
145 ns after an RST. The RST frames stay below 3.41 us.

```
top_tb: pair on link 0 every 1.000 us, offset -0.496 to +0.496 us in 125 steps, host entry 10caf = 713b2040
top_tb: ERROR at 347.301 us: pair 66: syn of port 1, +25 ns from the other end, net latency 4.213 us
top_tb: pair on ports 0 and 1: 296 pairs, 270 rst and 296 syn frames forwarded, 125 offsets, shortest verdict to transmit 0.255 us (rst) and 0.255 us (syn)
top_tb: pair worst syn: net 4.213 us in pair 66 at offset +25 ns (raw 4.213 us), worst raw 4.213 us, worst as the bench measures 3.549 us
top_tb: pair worst syn: last byte to lock grant 3.650 us, grant to verdict 0.300 us, verdict to transmit 0.263 us, the rst was granted -1.525 us from it
top_tb: latency maximum 3.549 us (4.213 us including the wait behind the previous frame), mean 0.591 us
```

## Cause

The SYN of pair 66 was granted its flow lock 3.650 us after its last byte,
about 0.65 us later than a SYN that meets no other frame. The lock was held by
the RST of pair 67, which ends about 1 us after the SYN but reaches its FLOCK
about 0.9 us sooner, so the SYN waits for that RST's locked read and its three
passes. Before that the SYN waited in dispatch while the RST of its own pair,
25 ns ahead of it, was copied. The budget derives 4.24 us for this case (Budgets,
Latency), against 3.51 us in the earlier budget, which left out both waits and
took an SRAM round trip as 150 ns instead of 225 to 238 ns.

| Sweep | Worst SYN, net | Worst RST, net | Worst by the bench's general measure |
|---|---|---|---|
| SYN end 496 ns before to 496 ns after the RST end | 4.213 us | 3.406 us | 3.549 us |
| SYN end 256 to 496 ns before the RST end | 3.709 us | 3.030 us | 3.549 us |
| The same with `port_fault=lock_slow` | 5.405 us | 4.422 us | 3.861 us |
| Full sweep in `make test-top TOP_TB_JOBS=4`, where it gets seed 24 | 4.157 us, 7 SYNs above 4 us | 3.454 us | 3.549 us |

No fix is made. The target is kept and the scenario is listed as a known miss.

## Checks of the check

The narrow sweep passes, and the same sweep with the lock table of engine 0
throttled to one operation in 16 cycles (`port_fault=lock_slow`) fails 410
checks. Every error it prints is a pair frame above 4 us, the first a SYN of
4.085 us. The bench's general measure stays
below 4 us in that run, which is why the scenario holds its own net latency to
the bound.

## Not run

Other seeds, other periods than 1 us and more than eight ready contexts on
link 0 were not run. Egress reads that slow the dispatch copy occur in the
sweep but are not forced.
