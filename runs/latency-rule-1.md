# Latency rule 1, busy time of the transmit port

The latency check of the top-level testbench used to leave out the whole wait
behind the previous frame on the egress port. It measured from the later of
the frame's last byte and the end of the previous frame plus 8 bytes, even
when that previous frame had itself been waiting for its verdict rather than
being sent. A backlog that grew behind a slow engine therefore stayed hidden.
With link 0's lock table slowed to one operation in sixteen cycles
(`lock_slow`), the check reported 2.648 us while the frames of the flow
waited up to 168 us, and only `flow_frames`, which holds the figure with the
whole wait on one link, caught it.

The check now subtracts only the time in which the transmit port was busy
with earlier frames, as the specification defines it (Budgets, Latency). The
testbench keeps a running total of busy time for every transmit port. A frame
adds the time from the rising TXC edge of its first preamble byte to the end
of its last byte, and its gap adds 96 ns, or less when the next frame starts
sooner. The total is taken at the end of the frame's last byte in and at the
start of the frame on the pins, and the difference is subtracted. The total
at the last byte is worked out at the first byte of the transmit port at or
after that moment, from the state of the pins before that byte, so the order
in which the events of the two clocks are processed does not matter. The gap
that the transmitter chooses does not change the rule. The gate-level
testbench uses the same rule.

Every run used the RTL, programs and images of 468394a on four cores, and
seed 1 unless stated. "Before" is the testbench of 468394a, "after" is this change.

## Short scenarios

`make test-top TOP_TB_JOBS=4` passed 23 of 23 scenarios and 55,513 checks
both before and after. These lines come from `mixed` and `reset_engine`
after the change.

```
top_tb: latency maximum 2.894 us (6.741 us including the wait behind earlier frames), mean 0.997 us
top_tb: engine reset of 30.650 us: 466 frames ended while the rings drained, 127 of them at or above 4 us, maximum 12.328 us, the last ending 42.922 us after the release
top_tb: engine reset of 30.650 us: 273 frames ended more than 99.080 us after the release, maximum 2.588 us
```

| Scenario | Worst latency before | Worst latency after | With the whole wait | Mean before | Mean after |
|---|---|---|---|---|---|
| mixed | 2.894 us | 2.894 us | 6.741 us | 0.790 us | 0.997 us |
| flow | 3.077 us | 3.077 us | 4.533 us | 0.390 us | 0.462 us |
| rxc_stop | 3.348 us | 3.348 us | 4.722 us | 1.170 us | 1.342 us |
| reset_rx | 3.178 us | 3.178 us | 11.163 us | 0.925 us | 1.186 us |
| reset_core | 3.186 us | 3.186 us | 8.760 us | 1.007 us | 1.269 us |
| reset_engine | 2.643 us | 2.643 us | 2.651 us | 0.757 us | 1.134 us |
| reset_sram | 2.816 us | 2.784 us | 7.293 us | 0.875 us | 1.112 us |
| reset_host | 3.167 us | 3.167 us | 4.466 us | 1.179 us | 1.473 us |
| reset_osc | 3.004 us | 3.004 us | 3.220 us | 1.482 us | 1.581 us |
| counters | 1.156 us | 1.156 us | 1.156 us | 1.003 us | 1.003 us |
| program_swap | 2.903 us | 2.903 us | 9.142 us | 0.321 us | 0.317 us |
| meets | 3.240 us | 3.240 us | 9.191 us | 0.330 us | 0.363 us |
| rx_offset | 2.373 us | 2.373 us | 2.373 us | 0.038 us | 0.048 us |
| relay_ref | 2.976 us | 2.976 us | 2.976 us | 1.465 us | 1.481 us |
| relay_pll | 2.894 us | 2.894 us | 2.894 us | 1.552 us | 1.560 us |
| relay_context | 2.986 us | 2.986 us | 2.986 us | 1.573 us | 1.581 us |
| relay_direction | 3.343 us | 3.343 us | 3.343 us | 1.778 us | 1.796 us |
| mdio | 3.314 us | 3.314 us | 3.314 us | 1.459 us | 1.559 us |
| mdio_turnaround | 3.016 us | 3.016 us | 5.310 us | 1.504 us | 1.568 us |
| registers | 3.216 us | 3.184 us | 9.165 us | 1.065 us | 1.304 us |
| forged_flows | 2.978 us | 2.978 us | 3.771 us | 1.387 us | 1.456 us |
| one_flow | 2.707 us | 2.707 us | 2.715 us | 0.427 us | 0.632 us |
| flow_states | 2.686 us | 2.686 us | 2.750 us | 0.702 us | 1.084 us |

Every scenario has the same worst frame by both rules, and in all but two
its figure is unchanged. In `registers` and `reset_sram` that frame ended
while the frame ahead of it was still on the pins, and it now has 12 bytes of
gap left out instead of 8, which is 32 ns less. The means rise by up to
0.38 us (`program_swap` falls by 4 ns), because a frame that arrives while
the frame ahead of it still waits for its verdict now has that wait counted.

The frames of the drain after the engine reset of `reset_engine`, which are
not held to the bound, reach 12.328 us against 6.104 us, and 127 of them
reach 4 us against one. The last of those ends 42.9 us after the release, well
before the point at 99.080 us from which the bound holds again, and every
frame after the point stays at 2.588 us or below.

## Planted faults

`make test-top-faults TOP_TB_JOBS=4` caught 27 of 27 stand-in faults and
16 of 16 design faults, before and after.

| Fault | Latency before | Latency after | With the whole wait | Failed checks before | Failed checks after |
|---|---|---|---|---|---|
| late (stand-in, one frame held) | 5.000 us | 5.072 us | 7.383 us | 1 | 4 |
| lock_slow (one_flow) | 2.648 us | 27.048 us | 168.310 us | 5,121 | 7,358 |
| lock_states (flow_states) | 15.160 us | 190.789 us | 228.766 us | 4,993 | 5,864 |

The frames behind the held frame of `late` now fail as well, because the
transmit port is idle while they wait. Both lock faults are still first
reported by `flow_frames`, whose frames retire in the same order. To show
that the latency check catches them by itself, both scenarios were run by
hand with the `flow_frames` line taken out, with and without the fault.

```
top_tb: ERROR at 186.566 us: latency 4.086 us (p0#180, tcp data, 64 bytes)
top_tb: latency maximum 27.048 us (168.310 us including the wait behind earlier frames), mean 6.490 us
11106 passed, 4816 failed
```

| Scenario without flow_frames | Fault | Worst latency | Failed checks | First latency error |
|---|---|---|---|---|
| one_flow | none | 2.651 us | 0 | none |
| one_flow | lock_slow | 27.048 us | 4,816 | 4.086 us at 186.566 us |
| flow_states | none | 2.720 us | 0 | none |
| flow_states | lock_states | 190.789 us | 4,955 | 4.438 us at 58.534 us |

The failed checks of the faulted runs also include the frames of link 0 that
were still without a verdict at the end of the drain.

A frame sent without a busy total from its last byte is an error, so a
frame that the accounting misses cannot pass. With the line that marks the
total taken out of a scratch copy, the stand-in's `flow` scenario failed 308
checks, one for each of the 308 frames forwarded.

```
top_tb: ERROR at 42.990 us: sent with no busy time taken at its last byte (p1#1, blocked host, 64 bytes)
471 passed, 308 failed
```

## Line rate with short gaps

Two 2 ms segments of `make test-top-full MIX=forward` (seeds 1 and 2), which
load every egress at line rate so that most gaps are 8 bytes, passed before
and after with 47,632 checks.

```
run_top: 47600 transmit gaps, 38724 below 12 bytes, shortest 8 bytes
run_top: port 0 carried 5952 frames in all, 0 dropped by verdict, 99.994 % of line rate on port 1
top_tb: latency maximum 1.240 us (2.734 us including the wait behind earlier frames), mean 0.100 us
```

The worst latency was 1.240 us by both rules, and the mean of each segment
rose from 0.032 us to 0.100 and 0.101 us.

## Not run

The gate-level testbench was changed in the same way and only checked to
compile (`g++ -fsyntax-only`), because a run needs the synthesized netlist
and about an hour. The full-length runs and the gate-level run were not
repeated, so their figures are by the earlier rule, and `reset_engine` was not
run again on the other seeds.

## A stricter reading, tried and not kept

A second rule left out only the time behind the frame sent just before, from
its first preamble byte to 96 ns after its end, and counted every wait behind
frames that had started later than the frame's own last byte. On the tree
with the eight-cycle engine pass and the new gap rule (merge of a7bebb8) it
failed 9 of 23 scenarios, up to 8.549 us in `registers` (a 64-byte UDP frame
that reached the pins 9.285 us after its last byte) and 5.965 us in `mixed`.
Those frames waited behind longer frames that were already on the pins one
after the other, which egress must send first because it keeps arrival
order, so the wait is time behind a frame already being sent. The rule by busy
time is kept. On the same tree it passes 23 of 23 scenarios with 55,422
checks, and the planted faults are all caught (16 of 16), `lock_slow` first at
a frame of the flow with 4.230 us.

## Busy time counted from the verdict

In `latency_pair` the rule above gave 3.549 us for a SYN that reached the pins
4.157 us after its last byte and never waited for the port: it left out the
time the port spent on earlier frames while the SYN was still in its engine.
The busy time is now taken from the moment dispatch takes the frame's verdict
(from the last byte for a frame in bypass), so the port's work during
classification counts. On the merge with main (e059459 and this change)
`make test-top TOP_TB_JOBS=6` passes 24 of 24 scenarios or lists them, with
55,514 checks; `latency_pair` gives 4.155 us by the rule and stays a known
miss, and the worst of the others is 3.621 us. `make test-top-faults` catches
27 of 27 stand-in faults and 17 of 17 design faults, `lock_slow` first at
4.230 us. The gate-level bench sees no verdict and keeps the last byte as the
start.
