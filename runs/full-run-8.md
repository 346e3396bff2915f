# Full-length run 8, forwarded flows with MDC at host_clk / 22

`make test-top-full MIX=forward TOP_TB_FULL_CHAINS=6` on commit 020b77d,
whose RTL is that of 28703b4, as six chains of segments side by side, with
two runs of the short scenarios sharing the machine. The scenario, clock
offsets, chain layout and checks are those of full-length run 5
(runs/full-run-5.md): one simulated second of minimum-size frames on all
eight ports as twenty segments of 50 ms, each from power-up, sixteen flows a
link opened and then carrying data in both directions at line rate, every
verdict compared with the model, every frame left or dropped by its verdict,
every latency below 4 us. The bench now also compares all 4,096 rule
counters with the verdicts that dispatch applied at the end of each segment,
which run 5's bench did not. The run took 48 minutes.

```
run_top: 20 of 20 segments passed, 11904880 frames, 11904720 forwarded, 0 dropped by verdict, 0 refused
run_top: worst latency 2.664 us at p7#12 (tcp syn, 64 bytes) leaving port 6 at 50.859 us
run_top: a segment takes 689 to 750 s
run_top: 11904560 transmit gaps, 20766 below 12 bytes, shortest 8 bytes
11904880 passed, 0 failed
```

Every port carries the frames of run 5, and every segment's worst latency is
that of run 5. The short gaps (0.174 % of the gaps, bar 1 %) are those of
the backlog that a receive clock 200 ppm above its egress builds, as in run
5. Each segment ends with 595,236 verdicts applied by dispatch and all 4,096
rule counters equal to them.

## Not checked

Each segment starts from power-up, so the run is one second of traffic but not
one unbroken second.
