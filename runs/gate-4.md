# Gate-level run 4 and coverage 4, content-stamped builds

The gate-level and coverage builds now follow the content of their inputs
(`mk/gate.mk`, `mk/coverage.mk`): each build checks a stamp over its inputs,
the makefiles that give its command line and the tool version, keeps its
product when the stamp matches, and drops the stamp before it builds. The
gate-level Verilator build also builds the model library that it links; the
rule had named the library before `mk/model_cpp.mk` defined it, so the name
was empty and the build relied on another target having built the library.

Both were run as plain make targets on a clean clone of commit d65f0cd (the
RTL of 340e003, the release 2.0 RTL) with the makefiles of commit 162790d,
which brings this change, on a machine with little else running.

## Gate level

```
gate: 73704 cells in build/gate/kenema_acl_gate.v
gate_tb: 5318.478 us: SRAM clear done after 524288 writes, image loaded
gate_tb: 631 frames sent, 247 forwarded, 384 not forwarded (54 refused by the MAC)
gate_tb: 358 SRAM reads and 59 writes after the clear, 80 rule counters read (68 nonzero)
gate_tb: latency maximum 3.272 us at p4#62 (udp, 476 bytes) leaving port 5 at 5434.341 us
gate_tb: 8323.606 us simulated in 1175 s
1726 passed, 0 failed
```

`make test-gate-four-state` built the netlist in Icarus in 1,146 s and passed
with 20 passed, 0 failed in 860 s. Both give the figures of gate-level run 3
(runs/gate-3.md), which used builds made by hand.

## Coverage

`make coverage COVERAGE_JOBS=8` built all 17 benches in 186 s and ran the 48
runs in 126 s, 315 s in all, with the figures of coverage 3
(runs/coverage-3.md): 11 of 11 units at 90 % or more, 43 uncovered lines, each
with its reason, no register access or state machine arm missing without a
reason.

## The stamps

After both runs, with every source of the engine, the top-level bench, the
gate-level benches and the simulation models touched:

```
gate: inputs unchanged, keeping build/gate/kenema_acl_gate.v
gate: inputs unchanged, keeping build/gate/verilator/Vgate_tb
gate-four-state: inputs unchanged, keeping build/gate/gate_four_state.vvp
```

`make coverage-build` kept all 17 coverage benches. With one comment line added
to `tb/unit/cdc/cdc_tb.sv` it built the clock-crossing bench alone again.
