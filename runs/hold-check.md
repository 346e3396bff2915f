# Hold analysis in nextpnr-ecp5 0.11.1

The README said that nextpnr 0.11 does not analyse hold. It does. After
routing, nextpnr-ecp5 0.11.1 computes a hold slack for every register pair,
with the minimum clock to output of the launching cell, the routed delay and
the hold time of the capturing pin, and lists up to ten violations. Without
`--timing-allow-fail` each one is an error and the run exits with status 1,
and with it they are warnings. The JSON report (`--report`) carries no hold
figure at all, and a clean run prints no hold line, so a check must look for
the routed report in the log before it trusts the absence of violations.

## Designs

Three small designs were placed and routed at 125 MHz on the LFE5U-85F, grade
8 (build/h-timing/hold). The shift register is the committed test case
(`tests/cases/flow/hold_skew.sv`).

| Design | Real hold hazard | nextpnr report |
|---|---|---|
| 512-stage shift register, clock in general routing (`--no-promote-globals`) | yes, skew between neighbours | 10, 8, 10, 9 and 2 violations on seeds 1 to 5 |
| Same shift register, clock on a global network | no | none on seeds 1 to 3 |
| Capture flip-flop clocked through eight LUTs, launch on the clock pin | yes, capture clock about 4 ns late | none |
| Launch flip-flop clocked through eight LUTs, capture on the clock pin | no, launch late | one violation of -3.99 ns |

The shift register on the routed clock gives lines like these:

```
Info: 4 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -0.63 -0.63 Net clk$TRELLIS_IO_IN (56,2) -> (56,2)
Info:   clk-to-q  0.33 -0.30 Source stage_TRELLIS_FF_Q_46.Q
Info:    routing  0.32  0.01 Net stage[45] (56,2) -> (56,2)
Info:       hold -0.23 -0.22 Source stage_TRELLIS_FF_Q_47.M
0 warnings, 4 errors
```

The two designs with a clock through logic show that the analysis of related
clocks cannot be trusted. nextpnr adds the delay from the shared clock to the
capture clock as if it delayed the launch, and counts only cell delays in it:

```
Warning: Hold/min time violation for path 'posedge delayed[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (85,21) -> (84,21)
Info:   clk-skew -3.17 -4.61 Net  (85,21) -> (84,21)
Info:       hold -0.23 -3.99 Source q_TRELLIS_FF_Q.M
```

## Check

`tools/flow/hold_check.py` fails when the log reports a hold violation, when
it has no timing report after "Routing complete.", when it is unfinished, or
when any path step is `clk-to-clk`, which marks clocks derived through logic.
It runs after `make pnr` and on every seed of `make ooc-port`.

| Log | Result |
|---|---|
| Shift register, routed clock, seed 1 | fails, 4 violations listed with their slack |
| Capture clock through logic | fails on the derived clock, nextpnr itself reported nothing |
| Launch clock through logic | fails on the derived clock and the false violation |
| Shift register, global clock | passes |
| Whole image, seed 3, latest routed log in the build folder | passes, no violation and no derived clock |
| Packet buffer and dispatch out of context, three seeds | pass |

`make test-flow` runs the check on canned log lines and, end to end, on the
shift register routed both ways. To see the tests fail, the violation count
was disabled in a copy of the script, and two tests failed.

## Not covered

- nextpnr gives every sink of a global clock net the same delay, so skew in the
  global network is not modelled. On the whole image, every clock is global
  and the check can only find paths whose data delay is below the hold time.
- Routing delays are the same values for setup and hold. There is no fast
  corner and no derate for minimum delays.
- Paths between unrelated clocks are not timed for setup or hold. The clock
  crossings rely on their synchronizers and are bounded separately.
- Input and output timing against external devices (RGMII, SRAM) is not part
  of this analysis.
- nextpnr reports violations but not the worst positive hold slack, so the
  margin of a clean design is unknown.
