Pin and bank plan
=================

The design uses 178 of the 259 user balls of the LFE5U-85F in the CABGA554
package. The eight RGMII ports run at 2.5 V in the four side banks, the SRAM,
host SPI and reference clock run at 3.3 V in the two top banks, and the board
reset, relay drives and fault output use bank 4 on the bottom edge. Every ball,
bank and pin function below is taken from the package table and PIO metadata of
the Trellis database (``ECP5/LFE5U-85F/iodb.json``). The constraint file is
``constraints/kenema_acl.lpf``.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Contents
     - Used of bonded
   * - 0
     - top, left half
     - 3.3 V
     - ref_clk, SRAM byte lanes 0 and 1, SRAM address bits 9:0
     - 31 of 32
   * - 1
     - top, right half
     - 3.3 V
     - SRAM clock and control, SRAM address bits 18:10, byte lanes 2 and 3,
       host SPI
     - 39 of 40
   * - 7
     - left, upper
     - 2.5 V
     - RGMII ports 0 and 1, left PHY management
     - 27 of 32
   * - 6
     - left, lower
     - 2.5 V
     - RGMII ports 2 and 3
     - 24 of 48
   * - 2
     - right, upper
     - 2.5 V
     - RGMII ports 4 and 5, right PHY management
     - 27 of 32
   * - 3
     - right, lower
     - 2.5 V
     - RGMII ports 6 and 7
     - 24 of 48
   * - 4
     - bottom
     - 3.3 V
     - board_reset_n, relay_drive[3:0], fault_n
     - 6 of 14
   * - 8
     - bottom
     - 3.3 V
     - configuration flash only
     - 0 of 13

The bonded counts come from the package table and add up to 259. The die has more PIO sites than the package bonds (bank 0 has 56, for
example), so only the package table can say whether a ball exists.

No bank is declared in the constraint file. nextpnr 0.11 skips a ``BANK n VCCIO``
statement without a message, and it sets the VCCIO of each bank from the
IO_TYPEs placed in it. The check below makes sure those IO_TYPEs agree within
each bank.

RGMII ports
-----------

Each port keeps its twelve pins in one bank: ports 0 and 1 in bank 7, 2 and 3
in bank 6, 4 and 5 in bank 2, and 6 and 7 in bank 3. Each RXC enters on a PCLKT
ball, which reaches the primary clock network by a dedicated path.

.. list-table::
   :header-rows: 1

   * - Port
     - Bank
     - RXC
     - RX_CTL
     - RXD0 to RXD3
     - TXC
     - TX_CTL
     - TXD0 to TXD3
   * - 0
     - 7
     - N6 (PCLKT7_0)
     - N5
     - M6 M4 H4 L5
     - H5
     - H6
     - E4 F3 E3 D1
   * - 1
     - 7
     - K4 (PCLKT7_1)
     - L4
     - K5 J4 J6 K6
     - F5
     - F4
     - F2 F1 D2 E1
   * - 2
     - 6
     - H2 (PCLKT6_0)
     - H1
     - K3 L3 K1 L1
     - N3
     - M3
     - P6 N4 R6 T4
   * - 3
     - 6
     - H3 (PCLKT6_1)
     - J3
     - K2 J1 L2 M1
     - N1
     - N2
     - P4 P5 R4 T5
   * - 4
     - 2
     - N21 (PCLKT2_0)
     - N22
     - M21 M23 H23 L22
     - H22
     - H21
     - E23 F24 E24 D26
   * - 5
     - 2
     - K23 (PCLKT2_1)
     - L23
     - K22 J23 J21 K21
     - F22
     - F23
     - F25 F26 D25 E26
   * - 6
     - 3
     - H25 (PCLKT3_0)
     - H26
     - K24 L24 K26 L26
     - N24
     - M24
     - P21 N23 R21 T23
   * - 7
     - 3
     - H24 (PCLKT3_1)
     - J24
     - K25 J26 L25 M26
     - N26
     - N25
     - P23 P22 R23 T22

Both PCLKT balls of a side bank belong to one PIO tile of four pads (PL44 in
bank 7, PL47 in bank 6, PR44 in bank 2 and PR47 in bank 3), with PCLKTn_1 on
pad A and PCLKTn_0 on pad C. The two ports of a bank therefore share their
tiles, and each port takes one pair of pads in every tile it uses. The port on
PCLKTn_1 uses pads A and B, the port on PCLKTn_0 pads C and D. The receive group
(RXC, RX_CTL, RXD0 to RXD3) fills the PCLKT tile and the next two tiles away
from it, and the transmit group (TXC, TX_CTL, TXD0 to TXD3) the three tiles
after those. In bank 7, for example, port 1 receives on PL44A/B, PL41A/B and
PL38A/B and transmits on PL35A/B, PL20A/B and PL17A/B.

The PCLKT tiles of the upper and lower bank of a side adjoin at the middle of
that side, so the four receive groups of a side meet there and the transmit
groups lie outward. The two ports of a bank run side by side along the edge
rather than one after the other. Note that a strict top-to-bottom order of ports
0 to 3 cannot be had with the fixed receive clock pins, because PCLKT7_1 (K4)
lies above PCLKT7_0 (N6) on the ball map.

Each receive data and control pin feeds its IDDRX1F through the input delay of
its I/O cell, set to SCLK_CENTERED, and each transmit pin leaves from an
ODDRX1F. ``make pins-io`` (grade 8) and ``make pins-io-7`` (grade 7) place
and route ports 0 and 1 with these constraints and check the cells, as the
interface timing section of the specification describes.

The PHY management pins of each side sit in the upper bank, next to the
transmit groups of that bank.

.. list-table::
   :header-rows: 1

   * - Side
     - Bank
     - phy_mdc
     - phy_mdio
     - phy_reset_n
   * - left, ports 0 to 3, bit 0
     - 7
     - D4
     - D3
     - B1
   * - right, ports 4 to 7, bit 1
     - 2
     - D23
     - D24
     - B26

Reference clock and PLLs
------------------------

ref_clk is placed on A12 (PCLKT0_0) in bank 0, and both PLL A and PLL B take it
from the primary clock network. The top banks offer two kinds of clock input:

.. list-table::
   :header-rows: 1

   * - Ball
     - Bank
     - Function
     - Reaches
   * - A2
     - 0
     - ULC_GPLL1T_IN
     - the upper-left PLL only, by its dedicated input
   * - A24
     - 1
     - URC_GPLL1T_IN
     - the upper-right PLL only, by its dedicated input
   * - A12, E11
     - 0
     - PCLKT0_0, PCLKT0_1
     - the primary clock network, and from it the CLKI of every PLL
   * - D13, E13
     - 1
     - PCLKT1_0, PCLKT1_1
     - the primary clock network, and from it the CLKI of every PLL

A GPLL input ball feeds exactly one PLL, so no single ball of banks 0 and 1 can
feed two PLLs by dedicated inputs. A PCLKT ball can, through a DCCA clock buffer
and the primary clock network. ref_clk must therefore pass through a DCCA in the
PLL wrapper before it reaches the CLKI of both PLLs. nextpnr 0.11 then places
that DCCA at the dedicated PCLKT0_0 entry and routes both CLKI pins from the
global net. Without the DCCA, nextpnr promotes a net to a global only when it
clocks several cells, so ref_clk, which drives only the PLL inputs and a small
presence toggle, reaches both PLLs through general routing instead. Both
cases were seen in a place and route of two EHXPLLL cells. With ref_clk on A12,
both PLLs can be placed at any of the four PLL sites.

The complement ball A13 (PCLKC0_0) is left unused, so no switching SRAM output
sits on the ball next to the reference clock.

SRAM and host port
------------------

The SRAM is placed along the top edge with its clock and control in the middle,
its address on both sides of them, and its four byte lanes outward. Byte lane i
holds data byte i, its parity bit sram_dq[32+i] and its byte write enable
sram_bw_n[i], which matches one 9-bit byte group of the SRAM. The host SPI takes
the right end of bank 1. Balls are listed from the lowest bit upward.

.. list-table::
   :header-rows: 1

   * - Signals
     - Bank
     - Balls
   * - sram_dq[7:0], sram_dq[32], sram_bw_n[0]
     - 0
     - A2 A3 B4 A4 D5 C5 E6 D6, C6, B6
   * - sram_dq[15:8], sram_dq[33], sram_bw_n[1]
     - 0
     - A5 A6 A8 A9 B8 C8 E8 D8, D9, C9
   * - sram_addr[9:0]
     - 0
     - E10 D10 C10 B10 A10 A11 C11 B11 E11 D11
   * - ref_clk
     - 0
     - A12
   * - sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n
     - 1
     - E13, E14, D13, D14, C13
   * - sram_addr[18:10]
     - 1
     - C14 B13 B14 A14 A15 D16 E16 B16 C16
   * - sram_dq[23:16], sram_dq[34], sram_bw_n[2]
     - 1
     - A16 A17 B17 C17 D17 E17 C18 D18, E19, D19
   * - sram_dq[31:24], sram_dq[35], sram_bw_n[3]
     - 1
     - C19 B19 A18 A19 A21 A22 B21 C21, D21, E21
   * - spi_sck, spi_cs_n, spi_mosi, spi_miso, host_irq_n
     - 1
     - C22, D22, A23, B23, A24

Board reset, relays and fault output
------------------------------------

Bank 4 holds board_reset_n on AA22, fault_n on AA23 and relay_drive[0] to
relay_drive[3] on AB24, AA24, AB25 and AA25. No LPF setting applies while the device
is being configured, so the board must hold every relay_drive line low with its
own pull-down until the device wakes up. That keeps the relays in bypass through
configuration.

SRAM on the bottom edge
-----------------------

The board places the 3.3 V SRAM on the bottom side, but the bottom edge cannot
carry it. The SRAM needs 64 signals at 3.3 V:

* 36 data, 19 address, 1 clock, 4 byte write enables and 4 controls
  (CE_n, WE_n, ADV/LD_n, OE_n), which is 64.
* The bottom edge has bank 4 with 14 balls and configuration bank 8 with 13,
  which is 27 even if every configuration pin were given up, 37 short.
* Each side carries four RGMII ports, 4 x 12 = 48 balls plus 3 management
  balls at 2.5 V. Each RXC needs a PCLKT ball, and a side bank has two, so the
  four ports of a side need both of its banks, and all four side banks run at
  2.5 V. None can take 3.3 V SRAM signals.
* Banks 0 and 1 on the top edge hold 32 + 40 = 72 balls, against 64 SRAM
  signals, 5 host SPI pins and ref_clk, which is 70.

The bank sizes are a fact of the device and cannot move, so they win over the
board placement. The SRAM is placed in the top banks at 3.3 V, and the host
port, which the board also puts on the top side, is narrowed to a five-pin SPI
slave to make room. The board layout must route the SRAM to the top edge of
the device.

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O standard
     - Settings
   * - RGMII inputs
     - LVCMOS25
     - PULLMODE=NONE
   * - RGMII outputs
     - LVCMOS25
     - SLEWRATE=FAST
   * - phy_mdc, phy_reset_n
     - LVCMOS25
     - SLEWRATE=SLOW
   * - phy_mdio
     - LVCMOS25
     - SLEWRATE=SLOW, PULLMODE=UP
   * - ref_clk
     - LVCMOS33
     - PULLMODE=NONE
   * - SRAM
     - LVCMOS33
     - DRIVE=8, SLEWRATE=FAST
   * - spi_sck, spi_mosi
     - LVCMOS33
     - PULLMODE=DOWN
   * - spi_cs_n, board_reset_n
     - LVCMOS33
     - PULLMODE=UP
   * - spi_miso, relay_drive
     - LVCMOS33
     - DRIVE=8, SLEWRATE=SLOW
   * - host_irq_n, fault_n
     - LVCMOS33
     - DRIVE=4, SLEWRATE=SLOW

The RGMII and PHY outputs keep their default drive strength, because Trellis
can set DRIVE only on 3.3 V pins and nextpnr drops it from a 2.5 V pin with a
warning. The pull-up on spi_cs_n keeps the host port deselected when no host is
attached.

Spare balls
-----------

The spare balls are A13 in bank 0, A25 in bank 1, C1 to C4 and B3 in bank 7
(C2 and C1 are the ULC_GPLL0 input pair), C23 to C26 and B24 in bank 2, AA26, AB26,
AC26, AD25, AD26, AE25, AE26 and AF25 in bank 4, and in banks 6 and 3 the 24 balls of the
tiles from row 77 to row 92 (W2 and W25 among them, the GPLL inputs of the
lower PLLs). A spare ball takes the VCCIO of its bank.

Checking the constraints
------------------------

``tools/pins/check_pins.py`` compares the constraint file with the package table
and with the ports of kenema_acl_top. It reads the ports from any yosys JSON
netlist of the top module, either the synthesized one or one written straight
after elaboration:

.. code-block:: sh

   yosys -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v <sources> \
             --top kenema_acl_top; write_json build/pins/top.json"
   python3 tools/pins/check_pins.py build/pins/top.json

Options ``--lpf``, ``--iodb``, ``--package`` and ``--top`` override the default
constraint file, database, package and module. The database path follows
``TRELLIS_DB`` when it is set. The check fails, with one line per fault, when:

* a port bit has no LOCATE, more than one, or no IO_TYPE,
* a LOCATE names a ball that the package does not bond, or two names share a
  ball,
* IO_TYPEs of different VCCIO share a bank, or disagree with a declared
  ``BANK n VCCIO v V``,
* DRIVE is set on a pin that is not 3.3 V,
* an RXC is not on its PCLKT ball, or an RGMII port has a pin outside its bank,
* a constrained name is not a port bit of the top module,
* a statement cannot be parsed, or the LPF, netlist or database cannot be read.

It then prints one line per bank and a final count of its checks:

.. code-block:: text

   bank 0: 31 of 32 bonded balls used, VCCIO 3.3 V
   bank 1: 39 of 40 bonded balls used, VCCIO 3.3 V
   bank 2: 27 of 32 bonded balls used, VCCIO 2.5 V
   bank 3: 24 of 48 bonded balls used, VCCIO 2.5 V
   bank 4: 6 of 14 bonded balls used, VCCIO 3.3 V
   bank 6: 24 of 48 bonded balls used, VCCIO 2.5 V
   bank 7: 27 of 32 bonded balls used, VCCIO 2.5 V
   bank 8: 0 of 13 bonded balls used, VCCIO unused
   178 balls used for 178 port bits
   1538 passed, 0 failed

The unit tests build a port stub of kenema_acl_top with yosys, check the
committed file against it, and check bad copies of it (an RXC moved off its
PCLKT ball, a missing LOCATE, a shared ball, a mixed bank and so on), each of
which must fail:

.. code-block:: sh

   python3 tools/pins/test_check_pins.py

To run the check before the top module exists, write the stub netlist and check
against it:

.. code-block:: sh

   python3 tools/pins/test_check_pins.py --stub build/pins
   python3 tools/pins/check_pins.py build/pins/kenema_acl_top_stub.json

The stub only stands in for the real port list. CI will run the check against
the synthesized top.
