# Place and route 6, whole image with every unit, grade 8

Run 6 routes the RTL of commit f9dd7f2, with the asynchronous FIFO's empty
flag formed from three flops and one engine reset copy per centre unit. Same
flow as run 5, without `--timing-allow-fail`. Seeds 2 and 4 were stopped before
routing ended, once seeds 1 and 3 had shown the next limit.

## Timing

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| core_clk | 125 MHz | 122.82 (fail) | 120.35 (fail) |
| engine_clk | 80 MHz | 87.40 | 82.51 |
| sram_clk | 100 MHz | 129.35 | 114.14 |
| host_clk | 50 MHz | 107.50 | 105.13 |

Against run 5, the verdict FIFO chain is gone from core_clk and the centre
reset from engine_clk. The hold check found no violation line on either
seed:

```
hold: no hold violation reported after routing in build/.../8-1-heap-router1/nextpnr.log
```

## Paths

core_clk now ends in dispatch, which looks up the verdict's slot in
distributed RAM, compares its sequence number and decides whether to take it,
all behind the verdict FIFO's output register and back through the FIFO's
read enable, eleven LUTs on seed 1:

```
clk-to-q  0.40  0.40 Source link[3].verdict_fifo.read_data_TRELLIS_FF_Q_7.Q
logic     0.18  1.41 Source link[3].ports.dispatch.slot_seq.0.0$DPRAM_COMB0.F
...
setup     0.00  8.14 Source link[3].ports.dispatch.outstanding_TRELLIS_FF_Q_9.DI
```

engine_clk now starts at the power-level engine reset, which drives the rule
counters and the event crossings from the clock and reset unit in the corner:

```
clk-to-q  0.40  0.40 Source clocks.engine_power_domain.running_TRELLIS_FF_Q.Q
routing   3.06  3.46 Net clocks.engine_power_domain.running (83,8) -> (62,51)
```

## Fix

A two-entry skid buffer with registered outputs and a registered ready now
sits between each verdict FIFO and dispatch, so the slot check starts from a
flop and the FIFO's read enable no longer depends on it. It costs one core_clk
cycle per verdict (8 ns against the latency bound) and is emptied while the
engine is in reset, as the FIFO is. The counters and the event crossings take
their own copies of the power-level engine reset. The core register block's
statistics selects and values are registered at every port and link. Routed
as run 7.
