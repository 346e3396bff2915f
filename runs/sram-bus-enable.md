# SRAM data bus enable in the I/O cells

The grade-7 interface budgets found that the SRAM data bus turnaround from a
write to a read missed on both grades. The bus enable was one fabric register
for all 36 data pins, one cycle ahead of the write data, and nextpnr put an
inverter LUT between it and each pad. nextpnr times no path to a pad, so the
placer left the register near one end of the pins, and its routes to the far
byte lanes took up to 6.7 ns on grade 8 and 6.8 ns on grade 7.

The enable now leaves the tristate register of each data pad's I/O cell.
`tristate_pad` (rtl/ecp5) instantiates one TRELLIS_FF marked syn_useioff and
one TRELLIS_IO per pad. Inferred registers could not do this. yosys merged 36
identical flip-flops into one even with a keep attribute, and nextpnr then
stopped with `Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC`, while an inferred tristate still got its inverter LUT. With CE and M
of the TRELLIS_FF tied to constants, nextpnr 0.11.1 stopped in constant packing
(an assertion in the harness, a hang in a two-pad test), so both are left
open. Since the enable path no longer depends on placement,
the enable was moved from one cycle ahead of the data into the data cycle
itself. The sequencer's turnaround rules and every cycle count are unchanged.

## Runs

The image at this change, on a7bebb8 and not yet committed, was synthesized
once (36 enable registers, REGSET SET, and 36 TRELLIS_IO in the netlist) and
routed with `make pnr SPEED=g
SEED=n PNR_RECORD_FAILING=1` on grades 8 and 7, seeds 1 and 3, side by side.
`make io-budget SPEED=g IO_BUDGET_SEEDS=n` read each SDF.

```
io_budget: grade 7, cell delays from .../ECP5/timing/speed_7/cells.json
  tristate register    0.898 to 0.898 ns
  154 of 154 interface pads with I/O logic
  SRAM bus enable, 36 pads: 3.106 to 3.731 ns
  ok   SRAM            bus enable before write data                1.733 ns
  ok   SRAM            bus free, read then write, at the FPGA      9.808 ns
  ok   SRAM            bus free, write then read, at the SRAM      4.833 ns
20 passed, 0 failed
```

| Check | Grade 8 before, seed 1 / 3 | Grade 8 after, seed 1 / 3 | Grade 7 before, seed 1 / 3 | Grade 7 after, seed 1 / 3 |
|---|---|---|---|---|
| Bus enable at the pad (ten) | 3.50-8.31 / 3.41-9.51 ns | 2.93-3.36 / 2.93-3.36 ns | 3.38-10.50 / 3.42-9.73 ns | 3.11-3.73 / 3.11-3.73 ns |
| Setup at the SRAM | 2.05 / 2.05 ns | 2.05 / 2.05 ns | 1.92 / 1.92 ns | 1.92 / 1.92 ns |
| Hold at the SRAM | 3.60 / 3.60 ns | 3.60 / 3.60 ns | 3.41 / 3.41 ns | 3.41 / 3.41 ns |
| Read data setup at the FPGA | 0.98 / 0.98 ns | 0.98 / 0.98 ns | 0.47 / 0.47 ns | 0.47 / 0.47 ns |
| Read data hold at the FPGA | 5.42 / 5.42 ns | 5.42 / 5.42 ns | 5.63 / 5.63 ns | 5.63 / 5.63 ns |
| Bus enable before write data | 6.94 / 5.75 ns | 1.90 / 1.90 ns | 4.96 / 5.73 ns | 1.73 / 1.73 ns |
| Bus free, read then write | 0.56 / 0.48 ns | 9.99 / 9.99 ns | 0.08 / 0.12 ns | 9.81 / 9.81 ns |
| Bus free, write then read | 0.04 / -1.15 ns | 5.00 / 5.00 ns | -1.94 / -1.17 ns | 4.83 / 4.83 ns |
| sram_clk (100 MHz) | 125.38 / 120.35 MHz | 127.71 / 127.73 MHz | 108.20 / 97.03 (fail) MHz | 99.34 (fail) / 111.26 MHz |

Before the change the enable turned on one cycle ahead of the data, so the
before columns of the two enable-on checks use 3T/2 and T/2 where the after
columns use T/2 and 3T/2. The before columns are the release netlist, routed in place and route 10
(grade 8) and 11 (grade 7), read again with the budget script as it was
before this change. Seeds 2 and 4 were not routed at this change. Their before
figures are in the interface timing section.

The pins-centre harness (`make pins-centre CENTRE_SPEED=8` and `=7`, seed 1)
now counts 36 tristate registers beside the 57 output and 36 input registers,
and every data pad takes its enable from the I/O cell:

```
enable route to the tristate registers: 36 sinks, 1.22 to 3.05 ns   (grade 8)
enable route to the tristate registers: 36 sinks, 1.49 to 3.78 ns   (grade 7)
pad enables from the I/O cell: 36, from the fabric: 0
4 passed, 0 failed
```

The route into the tristate registers is an ordinary sram_clk path, which
nextpnr times. The harness meets sram_clk at 140.23 MHz on grade 8 and
112.94 MHz on grade 7.

## Checks of the change

The budget script now refuses a data pad whose enable does not come from the
IOLTO output of its own I/O cell, and a count of data pads other than 36. A
copy of the script with the first check removed failed its test
(`FAIL: data pad with a fabric enable refused: accepted`, 16 passed, 1
failed), and a routed harness netlist with one TSREG removed failed the
register count (`FAIL: tristate registers in I/O cells: 35, expected 36`).

`make test-sram-controller` passed (18934 checks), `make test-top` passed all
23 scenarios (55422 checks, reset_sram 856 and mixed 1020), the stand-in build
of the testbench passed reset_sram and mixed (1890 checks), `make
test-four-state` passed (32 checks), and `make lint`, `make test-pins` and
`make docs-check` passed. The four-state run saw no SRAM write in its window (sram_dq driven on
0 of 1250 edges), so its check of the new enable probe ran only on a released
bus.

## Timing of the other clocks

| Clock | Grade 8, seed 1 | Grade 8, seed 3 | Grade 7, seed 1 | Grade 7, seed 3 |
|---|---|---|---|---|
| core_clk (125 MHz) | 121.08 (fail) | 111.33 (fail) | 108.77 (fail) | 113.31 (fail) |
| engine_clk (80 MHz) | 95.80 | 93.91 | 76.17 (fail) | 82.30 |

core_clk misses on grade 8 as well. The limiting paths are the MAC frame
length into the packet buffer's frame-end test (seed 1) and an engine reset
copy across the device into dispatch (seed 3), neither near the SRAM. This
commit carries the engine and transmit changes merged since release 1.0, and
that code was not routed on grade 8 without the SRAM change, so the miss
cannot be laid on either from these runs.

## sram_clk on grade 7

Seed 3 of place and route 11 missed sram_clk at 97.03 MHz, and seed 1 at this
change misses it at 99.34 MHz on the same path:

```
Info: 2.54 ns logic, 7.53 ns routing
  clocks.sram_domain.running -> flow_memory.engines[2].requests (queue valid)
  -> flow_memory.sequencer.chosen -> flow_memory.sequencer.next_write
```

The path runs from a register through one request queue's valid flag, the
eligibility of each engine, the round-robin choice and the write flag of the
chosen engine, nine or ten LUTs deep with three quarters of its delay in
routing. It is a logic depth problem of the choice, which the reset flag of
the SRAM domain, placed 2.0 ns away, makes worse. It was not fixed in this
change, because a fix could not be routed in the time given. Two fixes are
open. The first keeps every cycle: a one-hot register of the engine in the
next slot replaces the decode of next_valid, next_clear and next_engine in
each eligibility, and the choice is formed as a one-hot grant, so the write
flag is an OR of four terms rather than a multiplexer behind the choice. The
second registers the choice one more slot ahead. It costs one sram_clk cycle,
10 ns, on every SRAM access, 20 ns on the two lookups of a frame against the
2.9 us grade-7 latency budget and the 4 us bound, and no throughput, but the
turnaround rules must then look at one more slot.

## Not checked

The gate-level run was not made, and seeds 2 and 4 were not routed. The hardware behaviour of the
tristate register is taken from the Trellis data, and the I/O logic delays of
the SDF are nextpnr's fixed figures, so the enable delay is not from a
routed measurement.
