# Full-length run 7, mixed traffic with MDC at host_clk / 22

`make test-top-full TOP_TB_FULL_CHAINS=10` on commit bb68b80, whose RTL is
that of 28703b4, as ten chains of segments side by side, with the gate-level
four-state run sharing the machine. The scenario, clock offsets, traffic mix,
chain layout and checks are those of full-length run 6 (runs/full-run-6.md):
one simulated second of minimum-size frames on all eight ports as twenty
segments of 50 ms, each from power-up, every verdict compared with the model,
every frame left or dropped by its verdict, every latency below 4 us, and all
4,096 rule counters compared with the verdicts that dispatch applied at the
end of each segment. The run took 26 minutes.

```
run_top: 20 of 20 segments passed, 11904880 frames, 5190216 forwarded, 6714504 dropped by verdict, 0 refused
run_top: worst latency 2.746 us at p7#36909 (tcp syn, 64 bytes) leaving port 6 at 24847.939 us
run_top: a segment takes 666 to 844 s
run_top: 5190056 transmit gaps, 0 below 12 bytes, shortest 12 bytes
11904880 passed, 0 failed
```

Every segment gives the frames carried and dropped, the worst latency and its
frame of run 6 on d4d6307, and every ring peaks at 68 words. Each segment
ends with 595,236 verdicts applied and 4,096 counters equal. The MDC change
does not reach the datapath, and the run repeats run 6 exactly.

## Not checked

The forwarded-flow run on 28703b4 is runs/full-run-8.md. Each
segment starts from power-up, so the run is one second of traffic but not one
unbroken second.
