# Gate-level run 6, MDC at host_clk / 22

`make test-gate test-gate-four-state` on commit b7856a7 and `make
test-gate-pad` on 138263f, both with the RTL of 28703b4, beside place and
route 15 and coverage. The netlist is that of `make synth`, with the program
swapped into the control store block RAMs and the SRAM data pads in their I/O
cells; it is not placed, so it has no delays and no speed grade. The first
attempt on 138263f stopped at once in an empty build folder, because the
gate-level netlist named the program as a prerequisite before `mk/kasm.mk`
had set its path. Commit b7856a7 reads that file first.

## Gate level in Verilator

```
gate: 74813 cells in build/gate/kenema_acl_gate.v
gate: built in 390 s
gate_tb: 5318.478 us: SRAM clear done after 524288 writes, image loaded
gate_tb: 631 frames sent, 247 forwarded, 384 not forwarded (54 refused by the MAC)
gate_tb: 358 SRAM reads and 59 writes after the clear, 80 rule counters read (68 nonzero)
gate_tb: latency maximum 3.272 us at p4#62 (udp, 476 bytes) leaving port 5 at 5434.341 us
gate_tb: 8323.606 us simulated in 688 s
1726 passed, 0 failed
```

Every verdict, the 80 rule counters read, the MAC counters and every SRAM word
equal the model, with the figures of gate-level run 5 on d4d6307. The netlist
has 74,813 cells against 74,706. `make test-gate-pad` passed in 20 s.

## Four-state run in Icarus

```
gate-four-state: built in 765 s
gate_four_state: checking 18 outputs on every sample edge for 5000 ns
gate_four_state: 1250 sample edges checked
20 passed, 0 failed
gate-four-state: exit 0 after 401 s
```

No top-level output is unknown on any of the 1,250 sample edges after reset,
the two MDC pins included.

## Not checked

The gate-level bench does not time MDC, and it runs the reference 100 ppm
slow, so the MDC timing with a fast reference is checked only in the RTL
benches. The gate-level run uses the bench's SRAM_CLEAR = 1 image and no
reset during the clear. The injected-unknown check of the four-state bench
was not run again; it was seen to fail in gate-level run 3.
