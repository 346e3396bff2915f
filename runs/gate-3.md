# Gate-level run 3, the SRAM data pads

`make test-gate` and `make test-gate-four-state` on the synthesized netlist of
commit 340e003, with the pad model described below. The RTL of the tree is
that of 340e003. The flow is that of gate-level run 1 (runs/gate-1.md). The
netlist has no speed grade, because it is not placed.

## What changed

The RTL now instantiates a TRELLIS_IO and a TRELLIS_FF for each of the 36 SRAM
data pads (rtl/ecp5/tristate_pad.sv), so the netlist holds 36 TRELLIS_IO cells
where it held none. The Verilator build of `make test-gate` stopped on each of
them:

```
%Error-UNSUPPORTED: build/gate/kenema_acl_gate.v:914166:6: Unsupported: tristate in top-level IO: 'T'
gate: build failed
```

The Yosys model of TRELLIS_IO compares T with z to pull an open enable low.
Because of that comparison, Verilator treats T as a tristate signal and
rejects it on the port. Icarus builds the same model.

## Fix

`tb/gate/ecp5_cells.sv` now models TRELLIS_IO itself, bidirectional only: B
is driven from I while T is low, and O reads B. Neither simulator takes two
definitions of one module, so the step that writes `build/gate/yosys_cells.v`
leaves TRELLIS_IO out of its copy of `ecp5/common_sim.vh`, and it fails unless
the module is found exactly once. The enable registers stay on the Yosys
TRELLIS_FF model, which starts at its set value, so the pads are released
from power-up as in `sim/models/tristate_pad.sv`.

`make test-gate-pad` compares the two. It runs `rtl/ecp5/tristate_pad.sv` on
the cells and the pad model with the same 4,000 random cycles of reset,
enable, data and a second driver on the bus, in Icarus and in Verilator, and
compares the pad and input after both clock edges:

```
gate-pad: icarus, 8010 trace lines agree
gate-pad: verilator, 8009 trace lines agree
2 passed, 0 failed
```

With the enable sense of the pad inverted in a scratch copy of the cells, or
with O reading I instead of B, both pairs differ and the target fails with
`0 passed, 2 failed`.

## Results

The Verilator build took 897 s with 3 compiler jobs and the Icarus build
1,335 s, side by side on a machine with a load of about 39. The runs then
passed:

```
gate_tb: 5318.478 us: SRAM clear done after 524288 writes, image loaded
gate_tb: 631 frames sent, 247 forwarded, 384 not forwarded (54 refused by the MAC)
gate_tb: 358 SRAM reads and 59 writes after the clear, 80 rule counters read (68 nonzero)
gate_tb: latency maximum 3.272 us at p4#62 (udp, 476 bytes) leaving port 5 at 5434.341 us
gate_tb: 8323.606 us simulated in 1672 s
1726 passed, 0 failed
```

| Run | Gate-level run 2 (23ecbf4) | This run (340e003) |
|---|---|---|
| `make test-gate`, seed 1 | 1,835 passed, 0 failed | 1,726 passed, 0 failed |
| SRAM clear | 524,288 words, done at 5.318 ms | 524,288 words, done at 5.318 ms |
| Frames sent, forwarded | 653, 288 | 631, 247 |
| Rule counters read (nonzero) | 80 (70) | 80 (68) |
| Largest latency | 3.040 us | 3.272 us |
| `make test-gate-four-state` | 20 passed, 0 failed | 20 passed, 0 failed, run 986 s |
| The same with `+inject_unknown` | not run | 19 passed, 1 failed, fault_n unknown on 1,250 of 1,250 edges |

Every forwarded frame left its partner port intact and in order, every rule
and MAC counter equals the model, and every SRAM word equals the model at the
end. The frame counts differ from run 2 on the same seed, and the cause was not
examined.

## Not checked

The netlist was taken from the synthesis of 340e003 and not synthesized
again. The synthesis stamp holds the path of the build folder, so a plain
`make test-gate` in another tree synthesizes again. The Verilator and Icarus
builds were therefore made with the commands of `mk/gate.mk`, and the runs
were started with those builds kept (`make test-gate -o
build/gate/verilator/Vgate_tb`, and the same for the Icarus build). The pad check
covers the pad cells alone. Through the netlist, the SRAM clear writes zero
words, which a pad that never drives would also give in Verilator, so only
the flow writes after the clear and the final comparison of every SRAM word
show that the pads drive.
