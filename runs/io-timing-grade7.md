# Interface budgets on grade 7

Every interface budget was recomputed for grade 7 next to grade 8, with the
same pins, I/O standards and clocks. The device figures now come from
`tools/pins/io_budget.py`, which reads the Trellis timing data of the grade
(`ECP5/timing/speed_7` or `speed_8`) and the SDF of the whole image routed on
that grade. It refuses an SDF whose LUT and flip-flop delays are those of
another grade, checks that every interface pad has its I/O logic, and fails on
a negative margin. `make io-budget SPEED=7` runs it over seeds 1 to 4.

## SRAM bus enable

The bus enable figure used to come from the pins-centre harness, where the one
enable register sits close to its pads. In the whole image the placer puts it
near one end of the 36 data pins, because nextpnr times no path to a pad, and
the routes to the far byte lanes are long:

```
grade 8
seed 3   sram_dq[30]  register to inverter 5.04 to 5.68 ns, inverter to pad 0.53 to 0.71 ns
seed 4   sram_dq[35]  register to inverter 5.79 to 6.67 ns, inverter to pad 0.53 to 0.71 ns
harness  every pad    register to inverter 0.90 to 2.97 ns, inverter to pad 0.37 to 0.95 ns
grade 7
seed 4   sram_dq[28]  register to inverter up to 6.75 ns
```

The turnaround from a write to a read needs the enable off at the pads by
T/2 - d + tck min + tCLZ after the clock edge, which is 8.36 ns on grade 8 and
8.56 ns on grade 7. The release netlist misses it on both grades, on seeds 3
and 4 of grade 8 (by 1.15 and 2.15 ns) and on every seed of grade 7 (by 1.17 to
2.74 ns). The near pads get the enable early instead, and on grade 7, seed 2,
the turnaround from a read to a write misses by 0.10 ns, less than the assumed
duty-cycle term below. RTL and constraints were left unchanged, so there is no
fix in this run. The interface timing section names two candidates: one enable
register for each byte lane, or the tristate register of the I/O cell through
a wrapper.

## Other changes to the budgets

- The SRAM checks that span half a period now charge d = 0.5 ns for the
  duty cycle of sram_clk (an assumed 45 to 55 %). The read data checks run
  from falling edge to falling edge and do not.
- The RGMII receive figures of grade 7 are the assumed grade-8 data sheet
  figures raised by the grade-7 increase of the Trellis IDDRX1F setup or hold
  and of the LVCMOS25 input buffer spread, 0.60 and 0.57 ns instead of 0.52 ns.
- The MDIO input used the LVCMOS33 buffer delay and now uses LVCMOS25. The
  MDIO enable was an assumed 10 ns and is now routed.
- SPI and MDIO take the input register and buffer figures of each grade, where
  both grades used the grade-7 figures.

## Results

```
io_budget: margins on grade 8, enable paths over 4 routed design(s)
  ok   SRAM            read data setup at the FPGA                 0.977 ns
  ok   SRAM            bus free, read then write, at the FPGA      0.475 ns
  FAIL SRAM            bus free, write then read, at the SRAM     -2.146 ns
io_budget: margins on grade 7, enable paths over 4 routed design(s)
  ok   SRAM            read data setup at the FPGA                 0.469 ns
  FAIL SRAM            bus free, read then write, at the FPGA     -0.099 ns
  FAIL SRAM            bus free, write then read, at the SRAM     -2.736 ns
```

| Check | Grade 8 before | Grade 8 now | Grade 7 before | Grade 7 now |
|---|---|---|---|---|
| RGMII receive setup and hold | 0.38, 0.38 ns | 0.38, 0.38 ns | 0.38, 0.38 ns | 0.30, 0.33 ns |
| RGMII transmit setup and hold | 0.30 ns | 0.30 ns | 0.30 ns | 0.30 ns |
| SRAM setup at the SRAM | 2.55 ns | 2.05 ns | 2.42 ns | 1.92 ns |
| SRAM read data setup at the FPGA | 0.98 ns | 0.98 ns | 0.47 ns | 0.47 ns |
| SRAM bus enable before write data | 8.14 ns | 4.75 ns | 8.24 ns | 4.16 ns |
| SRAM bus free, read then write | 1.46 ns | 0.48 ns | 0.80 ns | -0.10 ns |
| SRAM bus free, write then read | 1.24 ns | -2.15 ns | 1.34 ns | -2.74 ns |
| spi_mosi hold | 4.2 ns | 4.3 ns | 4.2 ns | 4.2 ns |
| MDIO read data setup | 51.5 ns | 51.8 ns | 51.5 ns | 51.7 ns |
| MDIO master released | 170 ns | 175.3 ns | 170 ns | 174.5 ns |

The grade-8 runs are those of place and route 10. The grade-7 runs route the
same netlist and miss core_clk (109.15 to 116.99 MHz) and engine_clk (71.37 to
78.19 MHz) on every seed, and sram_clk on seed 3 (97.03 MHz, in the sequencer's
choice of the next engine, not at the pins). Their enable routes are figures of
that placement only.

The I/O cell checks of the pin harnesses pass on both grades, seed 1:

| Run | Receive pins with 39 taps (routed, bitstream) | DDR outputs | SPI and MDIO input, output registers | Result |
|---|---|---|---|---|
| pins-io, grade 8 | 10, 10 | 12 | 5, 5 | 55 passed, 34 s |
| pins-io, grade 7 | 10, 10 | 12 | 5, 5 | 55 passed, 34 s |
| pins-centre, grade 8 | | | SRAM 36 input, 57 output | 3 passed |
| pins-centre, grade 7 | | | SRAM 36 input, 57 output | 3 passed |

The pins-centre harness reproduced its recorded enable routes (1.21 to 2.97 ns
and 0.56 to 0.95 ns on grade 8, 1.15 to 3.38 ns and 0.15 to 0.93 ns on grade 7,
the longest route of each sink). The budget script read the same routes from
an SDF of the grade-8 harness. In the routed whole image every SRAM data pin
has its input register on the inverted clock and its output register in the
I/O cell, and the address, CE_n and WE_n their output registers.

## Checks of the script

`test_io_budget.py` runs in test-pins. It compares the figures that the script
reads for each grade with figures typed in from the database, and it feeds the
script small SDFs of either grade. Two faults were planted in a copy of the
script and both were caught:

```
# grade folder fixed to speed_8
FAIL: grade 7 figures are those of speed_7: tck (2.558, 2.936) against (2.764, 3.298); ...
FAIL: grade 7 is not read as grade 8
8 passed, 6 failed
# grade check of the SDF removed
FAIL: grade-7 SDF refused for grade 8: accepted
12 passed, 2 failed
```

## Not checked

The grade-7 data sheet figures of the centred DDR input and of the DDR output
could not be read, so both RGMII budgets on grade 7 rest on assumed figures.
The clock networks and the input delay taps are not in the Trellis data. The
SDF gives the I/O logic fixed delays (500 ps from the clock to the captured bit, 100 ps setup)
rather than the Trellis figures, so the script takes the I/O logic from the
database and only the fabric from the SDF. No fix of the write-then-read
turnaround was built or routed.
