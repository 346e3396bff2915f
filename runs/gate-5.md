# Gate-level run 5, the mended RTL

`make test-gate test-gate-four-state` on commit b3f91bb, whose RTL is that of
d4d6307 with the four mends of runs/reset-faults-1.md, beside coverage, place
and route and a full-length run. The netlist is that of `make synth`, with the
program swapped into the control store block RAMs and the SRAM data pads in
their I/O cells; it is not placed, so it has no delays and no speed grade.

## Gate level in Verilator

```
gate: 74706 cells in build/gate/kenema_acl_gate.v
gate: built in 482 s
gate_tb: 5318.478 us: SRAM clear done after 524288 writes, image loaded
gate_tb: 631 frames sent, 247 forwarded, 384 not forwarded (54 refused by the MAC)
gate_tb: 358 SRAM reads and 59 writes after the clear, 80 rule counters read (68 nonzero)
gate_tb: latency maximum 3.272 us at p4#62 (udp, 476 bytes) leaving port 5 at 5434.341 us
gate_tb: 8323.606 us simulated in 852 s
1726 passed, 0 failed
```

Every verdict, the 80 rule counters read, the MAC counters and every SRAM word
equal the model, with the figures of gate-level runs 3 and 4 on release
2.0.0. The rule counters now count at dispatch through the count FIFOs, and
the netlist gives the same counts. The netlist has 74,706 cells against
73,704 for release 2.0.0.

## Four-state run in Icarus

```
gate-four-state: built in 1553 s
gate_four_state: checking 18 outputs on every sample edge for 5000 ns
gate_four_state: 1250 sample edges checked
20 passed, 0 failed
gate-four-state: exit 0 after 530 s
```

No top-level output is unknown on any of the 1,250 sample edges after reset,
phy_reset_n and the two MDC pins included.

## Not checked

The gate-level run uses the bench's SRAM_CLEAR = 1 image and no reset during
the clear; the resets during the clear run only in the RTL bench
(test-top-clear). The injected-unknown check of the four-state bench was not
run again; it was seen to fail in gate-level run 3.
