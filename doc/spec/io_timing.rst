Interface timing
================

Every register at an RGMII, SRAM, SPI or MDIO pin sits in the I/O cell of that
pin, except the tristate enable of MDIO. The RGMII
receive pins are captured by IDDRX1F cells behind an input delay, the RGMII
transmit pins and the SRAM clock leave from ODDRX1F cells, and the SRAM, SPI
and MDIO pins use the single-edge input and output registers of the I/O logic.
The make targets pins-io (RGMII, SPI and MDIO) and pins-centre (SRAM) place and
route the pin logic with the project's constraints and fail unless every cell
is where this section says. The other pins (board_reset_n, phy_reset_n,
host_irq_n, relay_drive and fault_n) carry asynchronous levels from fabric
registers and have no budget. sram_bw_n and sram_adv_ld_n are tied low, and
sram_oe_n changes only when the SRAM domain enters or leaves reset, so they
have no budget either.

Every budget is given for grade 8 and grade 7. Pins, I/O standards and clocks
are the same on both grades, so only the device and routed figures change.

Each figure below is marked with its source. A data sheet or standard figure
names its document and table, and a routed figure names its run. Design
figures follow from the RTL or the PLL settings. A design figure that is a
number of clock periods is taken with the reference 100 ppm fast where a
shorter period reduces the margin, and 100 ppm slow where a longer one does,
because the budgets section allows the reference that error. Trellis figures
are the cell delays of the Trellis database timing data for the grade
(folders speed_8 and speed_7 under ECP5/timing), minimum to maximum, as
``tools/pins/io_budget.py`` reads them. Every other figure is assumed and must be replaced with the part,
board or data sheet figure before the board is released. nextpnr-ecp5 uses the
Trellis data for the fabric, but it gives the I/O logic fixed delays, models
the primary clock networks with zero delay and skew, and times no path to a
pad. No clock insertion delay and no pad-to-pad skew can therefore be taken
from a routed design, and the RGMII budgets use figures for whole DDR
interfaces, which include them.

RGMII receive
-------------

The PHY delays RXC inside itself (RGMII-ID), so RXD and RX_CTL arrive centred
between the RXC edges. RXC enters on a PCLKT ball and reaches the IDDRX1F cells
of its port through a primary clock network, whose insertion delay moves the
sampling point late against the data. Each RXD and RX_CTL pin therefore passes
through a DELAYG with DEL_MODE SCLK_CENTERED before its IDDRX1F. This is the
GDDRX1_RX.SCLK.Centered interface of the ECP5 and ECP5-5G High-Speed I/O
Interface technical note, and the setup and hold given for that interface
apply with this delay setting only. nextpnr sets 39 delay taps for
SCLK_CENTERED on both grades. The pins-io runs of grade 8 and grade 7 show all
ten receive pins of ports 0 and 1 with 39 taps in the routed netlist and in
the configuration read back from the bitstream, and the transmit pins with
none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - Source
   * - Data setup before RXC at the FPGA pins (TsetupR), minimum
     - 1.0 ns
     - 1.0 ns
     - Reduced Gigabit Media Independent Interface (RGMII) Version 2.0,
       timing table, receiver with integrated delay
   * - Data hold after RXC at the FPGA pins (TholdR), minimum
     - 1.0 ns
     - 1.0 ns
     - As above
   * - Setup required by a centred DDR input with the clock on a PCLK pin
       (tSU_GDDRX1_centered)
     - 0.52 ns
     - 0.60 ns
     - Assumed. Grade 8 is taken as the figure of the ECP5 and ECP5-5G Family
       Data Sheet, External Switching Characteristics table,
       GDDRX1_RX.SCLK.Centered. Check it against the current revision.
       Grade 7 adds the grade-7 increase of the Trellis figures below.
   * - Hold required by the same input (tHO_GDDRX1_centered)
     - 0.52 ns
     - 0.57 ns
     - Assumed, as above
   * - IDDRX1F setup and hold
     - 0.305 and 0.197 ns
     - 0.353 and 0.215 ns
     - Trellis
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.826 to 0.876 ns
     - 0.857 to 0.940 ns
     - Trellis
   * - Mismatch between the RXC trace and the RXD and RX_CTL traces
     - 0.1 ns
     - 0.1 ns
     - Assumed board figure

The RGMII figures are taken at the receiver pins, so the board flight time is
in them and only the mismatch is added. The data sheet figure of grade 7 could
not be read, so the grade-8 figure is raised by the change of the IDDRX1F setup
(0.048 ns) or hold (0.018 ns) plus the change of the input buffer spread
(0.033 ns). The clock network and the delay taps are not in the Trellis data,
and their change with the grade is not covered.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Grade 8
     - Grade 7
   * - Setup at the IDDRX1F
     - TsetupR - tSU - mismatch
     - 0.38 ns
     - 0.30 ns
   * - Hold at the IDDRX1F
     - TholdR - tHO - mismatch
     - 0.38 ns
     - 0.33 ns

A PHY that does not delay RXC needs the aligned interface (DEL_MODE
SCLK_ALIGNED and other figures), which this design does not support.

RGMII transmit
--------------

The PHY does not delay TXC, so the FPGA must place each TXC edge in the middle
of its data. TXD and TX_CTL leave from ODDRX1F cells clocked by core_clk.
TXC leaves from an ODDRX1F clocked by tx_shift_clk, with 1 in the rising half
and 0 in the falling half. tx_shift_clk is the CLKOS output of the core PLL,
one VCO cycle (2.0 ns, 90 degrees at 125 MHz) after core_clk on CLKOP. Every
TXC edge therefore follows a data change by 2.0 ns and precedes the next one
by 2.0 ns, before the errors below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Data setup before TXC at the FPGA pins (TsetupT), minimum
     - 1.2 ns
     - Reduced Gigabit Media Independent Interface (RGMII) Version 2.0,
       timing table, transmitter with integrated delay
   * - Data hold after TXC at the FPGA pins (TholdT), minimum
     - 1.2 ns
     - As above
   * - TXC delay after the data launch (CLKOS CPHASE 4 against CLKOP CPHASE 3,
       VCO 500 MHz)
     - 2.0 ns
     - Design, PLL settings in the clock and reset plan
   * - Spread of DDR output changes about the launching edge, between pins
       of one bank (tDIA_GDDRX1, tDIB_GDDRX1)
     - 0.30 ns
     - Assumed for both grades, taken as the GDDRX1_TX.SCLK.Aligned figure of
       the ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics table
   * - Spread of the ODDRX1F and LVCMOS25 output buffer delays
     - 0.034 ns (grade 8), 0.007 ns (grade 7)
     - Trellis
   * - Static phase error between CLKOP and CLKOS, duty-cycle difference
       included
     - 0.10 ns
     - Assumed
   * - Skew between the core_clk and tx_shift_clk primary clock networks at
       the I/O cells
     - 0.10 ns
     - Assumed, nextpnr reports zero

TXC and the data pins leave through the same cells and buffer type, so their
absolute delay, which is about 0.2 ns longer on grade 7, cancels. The Trellis
spread of those cells does not grow on grade 7, so the assumed 0.30 ns is kept
for both grades.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Grade 8
     - Grade 7
   * - Setup at the FPGA pins
     - 2.0 - 0.30 - 0.10 - 0.10 - TsetupT
     - 0.30 ns
     - 0.30 ns
   * - Hold at the FPGA pins
     - 2.0 - 0.30 - 0.10 - 0.10 - TholdT
     - 0.30 ns
     - 0.30 ns

The board is covered by the RGMII figures, which leave 0.2 ns between the
transmitter's 1.2 ns and the receiver's 1.0 ns. Note that these margins rest on
three assumed figures. If the data sheet or a board measurement gives less, the
PHY's own transmit delay or skew settings must be used, because the PLL phase
step of 2 ns cannot be split.

SRAM
----

The SRAM clock is the inverse of sram_clk, forwarded through an ODDRX1F, so
address, control and write data leave the FPGA half a period before the SRAM
edge that takes them. Read data leaves the SRAM after one of its edges and is
captured in the I/O cell one full period later, at the falling edge of
sram_clk. The address, CE_n, WE_n and write data registers, the read
capture register and the data bus enable are in the I/O cells, and pins-centre
counts them (57 output registers, 36 input registers, 36 tristate registers
and the clock ODDRX1F). The budget script checks that each of these pads has
its I/O logic in the routed whole image as well, and that every data pad takes
its enable from the tristate register of its own I/O cell. The budget is for
100 MHz.

The SRAM is a 512K x 36 pipelined, no-turnaround synchronous SRAM, and no part
is chosen yet. Its figures below are assumed values typical of a part of that
class rated for 166 MHz. The part must be rated for more than 100 MHz, because
sram_clk runs at 100.01 MHz with the reference 100 ppm fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM clock cycle time (tKHKH), minimum
     - 6.0 ns
     - Assumed, SRAM part
   * - SRAM setup of address, control and data (tS)
     - 1.5 ns
     - Assumed, SRAM part
   * - SRAM hold (tH)
     - 0.5 ns
     - Assumed, SRAM part
   * - SRAM clock to read data valid (tCO), maximum
     - 3.5 ns
     - Assumed, SRAM part
   * - SRAM read data hold after the clock (tOH), minimum
     - 1.5 ns
     - Assumed, SRAM part
   * - SRAM clock to data driven (tCLZ), minimum
     - 1.3 ns
     - Assumed, SRAM part
   * - SRAM clock to data released (tCHZ), maximum
     - 3.5 ns
     - Assumed, SRAM part
   * - Board flight time, every signal (b)
     - 0.5 ns
     - Assumed board figure
   * - Board mismatch between signals, and skew between I/O cells
     - 0.1 ns and 0.2 ns
     - Assumed
   * - Error of a half period of sram_clk at the I/O cells (d)
     - 0.5 ns
     - Assumed, a PLL output duty cycle of 45 to 55 %

The FPGA figures are Trellis figures of the LVCMOS33 buffer and the I/O
logic. The bus enable leaves the tristate register (TSREG) of each data pad's
I/O cell, so its figure is the Trellis clock-to-output of that register, the
dedicated connection to the pad (0.05 ns in the SDF of the whole image) and the
Trellis tristate buffer delay. No fabric route is involved, so the figure is
the same for every pad and every placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Clock edge to forwarded clock at the pad (ODDRX1F and output
       buffer), tck
     - 2.56 to 2.94 ns
     - 2.76 to 3.30 ns
   * - Clock edge to output at the pad (output register and buffer), tq
     - 2.84 to 3.21 ns
     - 3.01 to 3.54 ns
   * - Pad to input register (input buffer), tin
     - 0.92 to 0.97 ns
     - 0.96 to 1.06 ns
   * - Input register setup and hold
     - 0.32 and 0.26 ns
     - 0.38 and 0.29 ns
   * - Tristate buffer, PADDT to pad
     - 2.11 to 2.54 ns
     - 2.16 to 2.78 ns
   * - Tristate register, clock to IOLTO
     - 0.76 ns
     - 0.90 ns
   * - Clock edge to bus enable at the pad (tristate register, connection,
       tristate buffer), ten
     - 2.93 to 3.36 ns
     - 3.11 to 3.73 ns

With the period T = 9.999 ns, 100 MHz with the reference 100 ppm fast, and
the mismatch and skew together 0.3 ns, the margins are:

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Grade 8
     - Grade 7
   * - Clock period over the SRAM cycle time
     - T - tKHKH
     - 4.00 ns
     - 4.00 ns
   * - Setup at the SRAM (address, control, write data)
     - T/2 - d + tck min - tq max - tS - 0.3
     - 2.05 ns
     - 1.92 ns
   * - Hold at the SRAM
     - T/2 - d + tq min - tck max - tH - 0.3
     - 3.60 ns
     - 3.41 ns
   * - Read data setup at the FPGA
     - T - tck max - 2b - tCO - tin max - setup - 0.3
     - 0.98 ns
     - 0.47 ns
   * - Read data hold at the FPGA
     - tck min + 2b + tOH + tin min - hold - 0.3
     - 5.42 ns
     - 5.63 ns
   * - Bus enable on before write data (enable in the data cycle)
     - T/2 - d + tck min - ten max - tS - 0.3
     - 1.90 ns
     - 1.73 ns
   * - Bus free, read then write after one idle cycle, at the FPGA pad
     - 3T/2 - d + ten min - tck max - 2b - tCHZ
     - 9.99 ns
     - 9.81 ns
   * - Bus free, write then read, at the SRAM pad
     - T/2 - d + tck min + tCLZ - ten max
     - 5.00 ns
     - 4.83 ns

The read data is launched and captured on falling edges, so d does not enter
its checks. Every other check spans an odd number of half periods and charges
d.

The read then write check is taken for a write issued two cycles after the
read. The sequencer waits one cycle longer, so the check holds with a further
period in hand. One idle cycle would therefore be enough, but with none the
check gives -0.06 ns on grade 8 and -0.24 ns on grade 7.

Until the enable moved into the I/O cells it was a single fabric register, one
cycle ahead of the write data, which nextpnr placed near one end of the 36 data
pins because it times no path to a pad. Its routes to the far byte lanes took
up to 6.7 ns on grade 8 and 6.8 ns on grade 7, and the write then read check
failed on both grades. The margins of the routed images before and after the
change are:

.. list-table::
   :header-rows: 1

   * - Run
     - ten
     - Enable before data
     - Read then write
     - Write then read
   * - Grade 8, seed 1, fabric enable
     - 3.50 to 8.31 ns
     - 6.94 ns
     - 0.56 ns
     - 0.04 ns
   * - Grade 8, seed 2, fabric enable
     - 3.47 to 8.30 ns
     - 6.96 ns
     - 0.54 ns
     - 0.06 ns
   * - Grade 8, seed 3, fabric enable
     - 3.41 to 9.51 ns
     - 5.75 ns
     - 0.48 ns
     - -1.15 ns
   * - Grade 8, seed 4, fabric enable
     - 3.68 to 10.50 ns
     - 4.75 ns
     - 0.75 ns
     - -2.15 ns
   * - Grade 7, seed 1, fabric enable
     - 3.38 to 10.50 ns
     - 4.96 ns
     - 0.08 ns
     - -1.94 ns
   * - Grade 7, seed 2, fabric enable
     - 3.20 to 10.42 ns
     - 5.05 ns
     - -0.10 ns
     - -1.85 ns
   * - Grade 7, seed 3, fabric enable
     - 3.42 to 9.73 ns
     - 5.73 ns
     - 0.12 ns
     - -1.17 ns
   * - Grade 7, seed 4, fabric enable
     - 3.61 to 11.30 ns
     - 4.16 ns
     - 0.31 ns
     - -2.74 ns
   * - Grade 8, seed 1, I/O cell enable
     - 2.93 to 3.36 ns
     - 1.90 ns
     - 9.99 ns
     - 5.00 ns
   * - Grade 8, seed 3, I/O cell enable
     - 2.93 to 3.36 ns
     - 1.90 ns
     - 9.99 ns
     - 5.00 ns
   * - Grade 7, seed 1, I/O cell enable
     - 3.11 to 3.73 ns
     - 1.73 ns
     - 9.81 ns
     - 4.83 ns
   * - Grade 7, seed 3, I/O cell enable
     - 3.11 to 3.73 ns
     - 1.73 ns
     - 9.81 ns
     - 4.83 ns

The fabric enable rows are the release netlist routed on the grade and seed of
the row. That enable turned on one cycle ahead of the data, so their first two
checks use 3T/2 and T/2 in place of T/2 and 3T/2. The I/O cell rows are the
image at this change routed on the grade and seed of the row. In each of them
all 36 data pads take their enable from the tristate register of their own I/O
cell, so ten is the same on every pad and every seed of a grade. On the RTL
of release 2.0.0, routed on seeds 1 to 4 of both grades, ``make io-budget``
gives the same figures (enable 3.11 to 3.73 ns on grade 7 and 2.93 to 3.36 ns
on grade 8). Those grade-7 runs miss core_clk on every seed, so a grade-7
image that meets it must be checked again with ``make io-budget SPEED=7``,
although only the I/O cell checks can change.

Note that the capture register in the I/O cell moves its word to a
rising-edge register half a period later, and nextpnr times that path.

SPI host port
-------------

spi_sck, spi_cs_n and spi_mosi are sampled by the input registers of their
I/O cells in host_clk (50 MHz, 20 ns), which form the first stage of the
synchronizer, and a fabric register forms the second. spi_miso leaves from
the output register of its I/O cell. The host protocol section of the
interface document gives the SPI timing at the pins. The budget checks it
against the sampling.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - host_clk period
     - 20 ns
     - Design
   * - spi_mosi setup and hold about a rising edge of spi_sck, minimum
     - 25 ns
     - Interface document, host SPI protocol
   * - spi_sck period, minimum
     - 160 ns
     - Interface document, host SPI protocol
   * - Skew between the input pads of spi_sck and spi_mosi (tin spread)
     - 0.05 ns (grade 8), 0.10 ns (grade 7)
     - Trellis, as in the SRAM budget
   * - Input register setup and hold
     - 0.32 and 0.26 ns (grade 8), 0.38 and 0.29 ns (grade 7)
     - Trellis
   * - spi_miso clock edge to pad, SLEWRATE=SLOW
     - 5 ns
     - Assumed, maximum for both grades. The Trellis figures, which leave out
       the slew rate, are 3.2 ns (grade 8) and 3.5 ns (grade 7).
   * - Host setup and hold for spi_miso
     - 10 ns and 10 ns
     - Assumed, host part
   * - Board flight time
     - 1 ns
     - Assumed board figure

spi_mosi is taken from the same host_clk edge that first sees spi_sck high,
which comes 0 to 20 ns after the rising edge. spi_miso changes two cycles
after that edge, 39.99 to 60.01 ns after the rising edge, and must be valid at
the next rising edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Grade 8
     - Grade 7
   * - spi_mosi setup at the input register
     - 25 - skew - setup
     - 24.63 ns
     - 24.52 ns
   * - spi_mosi hold at the input register
     - 25 - 20.002 - skew - hold - setup
     - 4.37 ns
     - 4.24 ns
   * - spi_miso setup at the host
     - 160 - 60.01 - 5 - 2 x 1 - 10
     - 82.99 ns
     - 82.99 ns
   * - spi_miso hold at the host
     - 39.99 - 10
     - 29.99 ns
     - 29.99 ns

The spi_mosi hold budget charges the register's setup window as well as its
hold, because an spi_sck sample that goes metastable and resolves low moves
the sampling edge one host_clk period later.

PHY management
--------------

phy_mdc and the MDIO output leave from the output registers of their I/O
cells, and MDIO is sampled by the input register of its I/O cell as the first
synchronizer stage. The MDIO enable is a fabric register for the same reason as
the SRAM bus enable. The cycle counts at the ports of mdio_master are given in
the PHY management section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - MDIO setup before MDC rises, and hold after it, at the unit's ports
     - 10 and 12 host_clk cycles, 199.98 ns and 239.98 ns
     - Design, PHY management section
   * - PHY read data valid after MDC rises at the PHY
     - 0 to 300 ns
     - IEEE 802.3, clause 22, management interface timing
   * - PHY setup and hold for MDIO
     - 10 ns and 10 ns
     - IEEE 802.3, clause 22, management interface timing
   * - Read bit sampled after the MDC rise that launched it, and before the
       next MDC rise, at the unit's ports
     - 20 and 2 host_clk cycles, 399.96 ns and 39.99 ns
     - Design, PHY management section
   * - MDIO released by the master before the MDC rise after which the PHY
       drives the second turnaround bit
     - 10 host_clk cycles, 199.98 ns
     - Design, PHY management section
   * - Clock edge to pad for phy_mdc and MDIO, LVCMOS25, SLEWRATE=SLOW
     - 2 to 5 ns
     - Assumed for both grades. The Trellis figures, which leave out the slew
       rate, are 2.8 ns (grade 8) and 3.0 ns (grade 7).
   * - Clock edge to MDIO enable at the pad (fabric register, route,
       inverter, route, LVCMOS25 tristate buffer)
     - 2.96 to 4.34 ns (grade 8), 3.58 to 5.77 ns (grade 7)
     - Routed, place and route 15 on each grade, seeds 1 to 4, with the
       Trellis buffer delay
   * - Pad to input register (LVCMOS25), maximum, and register setup and hold
     - 0.88 ns, 0.32 and 0.26 ns (grade 8), 0.94 ns, 0.38 and 0.29 ns
       (grade 7)
     - Trellis
   * - Board flight time, each way
     - 0 to 1 ns
     - Assumed board figure

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Grade 8
     - Grade 7
   * - MDIO setup at the PHY
     - 199.98 - (5 - 2) - 1 - 10
     - 185.98 ns
     - 185.98 ns
   * - MDIO hold at the PHY
     - 239.98 - (5 - 2) - 1 - 10
     - 225.98 ns
     - 225.98 ns
   * - Read data setup at the input register
     - 399.96 - 5 - 2 x 1 - 300 - tin - setup
     - 91.77 ns
     - 91.64 ns
   * - Read data hold at the input register
     - 39.99 + 2 + 0 - hold
     - 41.74 ns
     - 41.71 ns
   * - Master released before the PHY drives the second turnaround bit
     - 199.98 - enable
     - 195.64 ns
     - 194.21 ns

The setup and hold at the PHY charge the full spread of the two output delays
as skew between phy_mdc and MDIO.

Checking the pins
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - make pins-io
     - Synthesizes a harness with RGMII ports 0 and 1, the SPI slave and both
       MDIO masters, places and routes it with the project's constraints on
       grade 8, packs the bitstream with ecppack and reads it back with
       ecpunpack. It fails unless each receive pin has its IDDRX1F and 39
       delay taps in the routed netlist and in the bitstream, each transmit
       pin its ODDRX1F without delay, and the SPI and MDIO registers are in
       their I/O cells.
   * - make pins-io-7
     - The same on grade 7 (PINS_IO_SPEED=7), in its own folder
   * - make pins-centre
     - The SRAM registers in the I/O cells and the routed bus enable of the
       harness (CENTRE_SPEED=7 for grade 7)
   * - make io-budget SPEED=7
     - Reads the Trellis data of the grade and the SDF of the whole image
       routed on it (IO_BUDGET_SEEDS, 1 to 4 by default), checks that the SDF
       holds the cell delays of that grade and that every interface pad has
       its I/O logic, and prints every figure and margin of this section. It
       fails on a negative margin.
   * - make test-pins
     - The constraint check, the I/O cell check and the budget script on good
       and bad inputs

CI runs pins-io and pins-io-7. The pins-io check was seen to fail on the
receive cells without their delay (ten pins with 0 taps, and no delay word in
the bitstream). The budget tests were seen to fail when the script read the
grade-8 folder for grade 7 and when it accepted an SDF of another grade.
