# Place and route 11, release 1.0 netlist on grade 7

Run 11 routes the netlist of release 1.0 (RTL of 9b63819, synthesized from
commit 5dbe388, whose RTL differs only by a module that nothing instantiated)
on grade 7, seeds 1 to 4 side by side, with `make pnr SPEED=7 SEED=n
PNR_RECORD_FAILING=1`. It is the starting point of the move to grade 7, taken
before any change for it.

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 MHz | 109.15 (fail) | 109.60 (fail) | 116.02 (fail) | 116.99 (fail) |
| engine_clk | 80 MHz | 78.19 (fail) | 71.37 (fail) | 74.53 (fail) | 75.83 (fail) |

Every other clock meets its target on every seed. The hold check found no
violation line on any seed. The crossing and floorplan checks did not run,
because `make pnr` stops at the failed timing summary.

## Limiting paths

| Seed | Clock | Path | Delay | Routing |
|---|---|---|---|---|
| 1 | core_clk | MAC frame length to the ring write enable (packet buffer frame-end test) | 9.16 ns | 6.83 ns |
| 2 | core_clk | dispatch state to the tag flag of the parse | 9.12 ns | 7.00 ns |
| 3 | core_clk | dispatch state to the tag flag of the parse | 8.62 ns | 6.50 ns |
| 4 | core_clk | transmit words held to the egress verdict memory | 8.55 ns | 6.63 ns |
| 1 | engine_clk | rule table lookup address to the policer stamp memory | 12.79 ns | 10.46 ns |
| 2 | engine_clk | engine power reset copy to the rule counter issue register | 14.01 ns | 11.47 ns |
| 3 | engine_clk | rule table lookup address to the policer stamp memory | 13.42 ns | 11.09 ns |
| 4 | engine_clk | engine reset copy of link 1 to the engine's table queue count | 13.19 ns | 10.65 ns |

```
1 posedge engine_clk 12.79 ns (10.46 routing)
  rule_memory.lookup_address_TRELLIS_FF_Q -> rule_memory.policer_bank.stamp_memory.0.2$DPRAM_COMB1
2 posedge engine_clk 14.01 ns (11.47 routing)
  power_running_TRELLIS_FF_Q -> counters.issue_TRELLIS_FF_Q_20
1 posedge core_clk 9.16 ns (6.83 routing)
  port[3].mac_rx.frame_length_TRELLIS_FF_Q_5 -> link[1].ports.port[1].buffer.ring_block_write_TRELLIS_FF_Q
```

Routing is three quarters of every limiting path. The engine_clk paths are
long wires from one register to logic across the device (the policer stamp
memory addressed from the shared lookup register, reset copies), not deep
logic, and none of them is inside an engine. core_clk misses by 6 to 13 %,
which is the 15 % slower grade on paths that had 5 to 12 % in hand on grade 8.

## What follows

The core_clk and engine_clk paths that all four seeds name are worked on in
the order of the table, together with the reorganized engine, and the image is
routed again on both grades.
