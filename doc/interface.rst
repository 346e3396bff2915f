Interface
=========

Top-level ports
---------------

kenema_acl_top has 178 pins. Balls are listed from bit 0 upward, and the
RGMII buses are grouped by port, port 0 first. Port k of RGMII uses bit k of
rgmii_rxc, rgmii_rx_ctl, rgmii_txc and rgmii_tx_ctl, and bits 4k+3 to 4k of
rgmii_rxd and rgmii_txd, and its twelve pins are in the k-th bank listed for
the RGMII ports below. The pin and bank plan gives the reasons for the placement and the drive, slew
and pull settings.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bank
     - Balls
     - I/O standard
     - Clock domain
   * - ref_clk
     - in
     - 1
     - 0
     - A12
     - LVCMOS33
     - reference of PLL A and PLL B, 25 MHz
   * - board_reset_n
     - in
     - 1
     - 4
     - AA22
     - LVCMOS33
     - asynchronous, synchronized in osc_clk
   * - rgmii_rxc
     - in
     - 8
     - 7 7 6 6 2 2 3 3
     - N6 K4 H2 H3 N21 K23 H25 H24
     - LVCMOS25
     - clock of rx_clk[k]
   * - rgmii_rxd
     - in
     - 32
     - 7 7 6 6 2 2 3 3
     - M6 M4 H4 L5, K5 J4 J6 K6, K3 L3 K1 L1, K2 J1 L2 M1, M21 M23 H23 L22,
       K22 J23 J21 K21, K24 L24 K26 L26, K25 J26 L25 M26
     - LVCMOS25
     - rx_clk[k], both edges
   * - rgmii_rx_ctl
     - in
     - 8
     - 7 7 6 6 2 2 3 3
     - N5 L4 H1 J3 N22 L23 H26 J24
     - LVCMOS25
     - rx_clk[k], both edges
   * - rgmii_txc
     - out
     - 8
     - 7 7 6 6 2 2 3 3
     - H5 F5 N3 N1 H22 F22 N24 N26
     - LVCMOS25
     - tx_shift_clk, forwarded
   * - rgmii_txd
     - out
     - 32
     - 7 7 6 6 2 2 3 3
     - E4 F3 E3 D1, F2 F1 D2 E1, P6 N4 R6 T4, P4 P5 R4 T5, E23 F24 E24 D26,
       F25 F26 D25 E26, P21 N23 R21 T23, P23 P22 R23 T22
     - LVCMOS25
     - core_clk, both edges
   * - rgmii_tx_ctl
     - out
     - 8
     - 7 7 6 6 2 2 3 3
     - H6 F4 M3 N2 H21 F23 M24 N25
     - LVCMOS25
     - core_clk, both edges
   * - phy_mdc
     - out
     - 2
     - 7 2
     - D4 D23
     - LVCMOS25
     - host_clk
   * - phy_mdio
     - inout
     - 2
     - 7 2
     - D3 D24
     - LVCMOS25
     - host_clk
   * - phy_reset_n
     - out
     - 2
     - 7 2
     - B1 B26
     - LVCMOS25
     - host_clk
   * - sram_clk
     - out
     - 1
     - 1
     - E13
     - LVCMOS33
     - sram_clk, forwarded inverted
   * - sram_addr
     - out
     - 19
     - 0 for bits 9:0, 1 for bits 18:10
     - E10 D10 C10 B10 A10 A11 C11 B11 E11 D11 C14 B13 B14 A14 A15 D16 E16
       B16 C16
     - LVCMOS33
     - sram_clk
   * - sram_dq
     - inout
     - 36
     - 0 for bits 15:0, 32 and 33, 1 for the others
     - A2 A3 B4 A4 D5 C5 E6 D6 A5 A6 A8 A9 B8 C8 E8 D8 A16 A17 B17 C17 D17
       E17 C18 D18 C19 B19 A18 A19 A21 A22 B21 C21 C6 D9 E19 D21
     - LVCMOS33
     - sram_clk
   * - sram_bw_n
     - out
     - 4
     - 0 0 1 1
     - B6 C9 D19 E21
     - LVCMOS33
     - sram_clk
   * - sram_ce_n
     - out
     - 1
     - 1
     - E14
     - LVCMOS33
     - sram_clk
   * - sram_we_n
     - out
     - 1
     - 1
     - D13
     - LVCMOS33
     - sram_clk
   * - sram_adv_ld_n
     - out
     - 1
     - 1
     - D14
     - LVCMOS33
     - sram_clk
   * - sram_oe_n
     - out
     - 1
     - 1
     - C13
     - LVCMOS33
     - sram_clk
   * - spi_sck
     - in
     - 1
     - 1
     - C22
     - LVCMOS33
     - asynchronous, sampled in host_clk
   * - spi_cs_n
     - in
     - 1
     - 1
     - D22
     - LVCMOS33
     - asynchronous, sampled in host_clk
   * - spi_mosi
     - in
     - 1
     - 1
     - A23
     - LVCMOS33
     - asynchronous, sampled in host_clk
   * - spi_miso
     - out
     - 1
     - 1
     - B23
     - LVCMOS33
     - host_clk
   * - host_irq_n
     - out
     - 1
     - 1
     - A24
     - LVCMOS33
     - host_clk
   * - relay_drive
     - out
     - 4
     - 4
     - AB24 AA24 AB25 AA25
     - LVCMOS33
     - osc_clk
   * - fault_n
     - out
     - 1
     - 4
     - AA23
     - LVCMOS33
     - osc_clk

Each RXC is on the PCLKT ball of its bank, PCLKT7_0 for port 0, PCLKT7_1 for
port 1, and so on through PCLKT3_1 for port 7. RGMII data and control change on
both edges of their clock. The PHYs must delay RXC internally (RGMII-ID), so
that receive data arrives centred on RXC, and must not delay TXC. TXC is driven
from tx_shift_clk, which runs 90 degrees after core_clk, so TXC edges fall in
the middle of the transmit data eye. The sram_clk pin carries the SRAM domain
clock, forwarded inverted through an ODDRX1F.

Every register at an RGMII, SRAM, SPI or MDIO pin is in the I/O cell of the
pin, except the tristate enable of phy_mdio. The receive data and control
pins pass through an input delay (DELAYG, SCLK_CENTERED) before their IDDRX1F. The
setup and hold at each pin and their margins are in the interface timing
section of the specification.

Bit 0 of phy_mdc, phy_mdio and phy_reset_n serves the PHYs of ports 0 to 3 on
the left side of the board, and bit 1 those of ports 4 to 7 on the right side.
relay_drive[e] serves link e (ports 2e and 2e+1). A 1 energizes the relay and
puts the link inline, and a 0 leaves it in bypass. The board holds every
relay_drive line low through configuration. board_reset_n, phy_reset_n,
host_irq_n and fault_n are asserted low.

Host SPI protocol
-----------------

The host port is an SPI slave in mode 0 (spi_sck idle low, data sampled on the
rising edge), most significant bit first. A transfer starts when spi_cs_n falls
and ends when it rises, and it carries one register access. The pins are
oversampled in host_clk, which sets the timing below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - spi_sck frequency
     -
     - 6.25 MHz
   * - spi_sck high time, low time
     - 80 ns
     -
   * - spi_mosi setup before and hold after a rising edge of spi_sck
     - 25 ns
     -
   * - spi_cs_n fall to the first rising edge of spi_sck
     - 40 ns
     -
   * - Last rising edge of spi_sck to spi_cs_n rise
     - 80 ns
     -
   * - spi_cs_n high between transfers
     - 160 ns
     -
   * - spi_miso change after a rising edge of spi_sck, before the output
       delay
     - 39.99 ns
     - 60.01 ns

spi_miso changes while spi_sck is still high and holds each bit until after
the next rising edge, where the host samples it.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write transfer
     - Read transfer
   * - 0
     - Command 0x01
     - Command 0x02
   * - 1, 2
     - Register address, high byte first
     - Register address, high byte first
   * - 3
     - Data bits 31:24
     - Turnaround byte, spi_miso 0
   * - 4 to 6
     - Data bits 23:0
     - Status byte on spi_miso, then data bits 31:16
   * - 7, 8
     -
     - Data bits 15:0

.. list-table::
   :header-rows: 1

   * - Status byte
     - Meaning
   * - 0x00
     - The read was performed and the data follows.
   * - 0x01
     - The access failed and the data is zero. The domain behind the register
       was in reset or was reset during the access, the register refused the
       access (SRAM_DATA, LOADER), or the unit behind it did not answer.
   * - 0x02
     - The data was not ready when the status byte started, and the data is
       zero. The host must read again.

The read access starts after the address and must be answered within eight SCK
periods less two host_clk cycles, which is 62 host_clk cycles at 6.25 MHz. A
read that has not started by then because an earlier write is still out is not
performed. A write is performed after the last data bit, and a transfer that
ends earlier writes nothing. A write that fails is discarded. Every access
that fails, read or write, sets bit 0 of STATUS. Any other command is ignored
until spi_cs_n rises. host_irq_n is asserted low while any bit of
INTERRUPT_STATUS is set and enabled.

Register map
------------

Addresses are 16-bit word addresses of 32-bit registers. Registers not listed,
and the bits that a listed register does not define (CONTROL 31:18, for
example), read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - read
     - 0x4B41434C
   * - 0x0001
     - STATUS
     - read
     - Bit 0 an access failed since STATUS was last read (cleared by the
       read), bits 2:1 PLL A and PLL B locked, bit 3 ref_clk present, bit 4
       SRAM clear not finished (1 from configuration until a clear has
       written every word, always 0 in an image built with SRAM_CLEAR = 0),
       bits 15:8 receive clock present per port, bits 19:16 relay energized
       per link
   * - 0x0002
     - CONTROL
     - read, write
     - Bits 3:0 link enable (energize the relay while healthy), bits 7:4
       logical bypass per link, bits 11:8 engine halt request per engine,
       bit 12 core reset, bit 13 engine reset, bit 14 SRAM reset (each holds
       its domain in reset while set), bit 15 host reset (resets the host
       domain once and clears itself), bits 17:16 hold phy_reset_n low for
       the left and right PHYs. Reset value 0. A host domain reset keeps the
       value.
   * - 0x0003
     - HALTED
     - read
     - Bit e set when the halt bit of engine e has been set for seven
       engine_clk cycles and engine e holds no frame
   * - 0x0004
     - INTERRUPT_STATUS
     - read, write 1 to clear
     - Bit 0 counter double-bit error, bit 1 watchdog trip (rising edge),
       bit 2 engine program fault (the fault count of an engine changed),
       bit 3 receive clock lost (a bit of STATUS bits 15:8 fell). Cleared by
       a host domain reset.
   * - 0x0005
     - INTERRUPT_ENABLE
     - read, write
     - Same bits as INTERRUPT_STATUS. A host domain reset keeps the value.
   * - 0x0006
     - COUNTER_ECC
     - read
     - Bits 11:0 index of the last double-bit error, bit 15 a counter update
       queue overflowed, bits 31:16 corrected single-bit errors (saturating)
   * - 0x0007
     - FAULT_ACTION
     - read, write
     - Bit e set forwards the fault-verdict frames of link e, clear drops them.
       Reset value 0. A host domain reset keeps the value.
   * - 0x0100 + 16 x port + n
     - MAC statistics
     - read
     - Counter n (0 to 9) of the port, as the MAC section lists
   * - 0x0200 + 16 x port + n
     - Buffer statistics
     - read
     - n = 0 good frames that did not fit in the ring, 1 ring words in use
   * - 0x0300 + 16 x engine + n
     - Engine status
     - read
     - n = 0 busy context mask, 1 fault count, 2 stale verdicts of the link,
       3 faulted frames (fault verdicts and engine resets), 4 frames forwarded
       in bypass
   * - 0x1000 to 0x1005
     - LOADER
     - write
     - 0x1000 word address (bits 9:0), 0x1001 to 0x1004 word bits 31:0,
       63:32, 95:64 and 127:96, 0x1005 word bits 143:128 in bits 15:0.
       Writing 0x1005 writes the word into both control stores if HALTED
       reads 0xF, and otherwise discards it and fails.
   * - 0x2000 to 0x3FFF
     - RULE_TABLE
     - read, write
     - Word n of the rule memory (table n / 1024)
   * - 0x4000 to 0x5FFF
     - RULE_COUNTER
     - read, write to clear
     - Counter n / 2 (counter 2r counts the packets and 2r + 1 the bytes of
       rule r), low word at even and high word at odd addresses. Reading the
       low word latches the high word, and reading the high word returns the
       latch. Writing the low word clears the whole 64-bit counter. Writing
       the high word is ignored.
   * - 0x6000 + 4 x p + f
     - POLICER
     - read, write
     - Field f of policer p (p = 0 to 15): f = 0 shift (bits 4:0, the rate is
       2^-shift bytes per 8 ns), 1 burst, 2 credit, 3 stamp. Shift and burst
       are reset only at power-up, to 10 and 1,024 for policer 0 and to 0 for
       the others. Credit and stamp return to 0 after every core reset.
   * - 0x7000
     - SRAM_ADDRESS
     - read, write
     - Bits 18:0 SRAM word address (bits 18:17 link, bit 16 host table,
       bits 15:0 index). Writing starts a read of the word. A write while an
       SRAM access runs fails.
   * - 0x7001
     - SRAM_DATA
     - read, write
     - Reading returns the word of the last read, or the data of the last
       write once it is queued for the SRAM. The status is 0x02 while the
       access runs and 0x01 if it failed. Writing writes the data to
       SRAM_ADDRESS. A write while an SRAM access runs fails. Both tables are
       reached through the lock table of the link's engine.
   * - 0x7100, 0x7101
     - MDIO
     - read, write
     - PHY management, left and right. A write starts a management frame
       with bits 15:0 data, bits 20:16 register, bits 25:21 PHY, bit 26 1 for
       a read and 0 for a write, and is ignored while busy. A read returns the
       data of the last management read in bits 15:0, the turnaround error of
       that read in bit 30 and busy in bit 31. Bit 30 is 1 when the PHY did
       not drive the second turnaround bit low, as an absent PHY does, and the
       data is then not valid.
   * - 0x7200
     - WATCHDOG
     - read
     - Bits 4e + 3 to 4e trip causes of link e: bit 0 ref_clk lost, bit 1 PLL
       lock lost, bit 2 context stalled, bit 3 direction stalled
   * - 0x7300 + 16 x n + i
     - HASH_KEY
     - write
     - Word i of hash key table n (n = 0 to 7, i = 0 to 15), written to all
       four engines. Reads as zero. The default key until the first write is
       given in the engine section.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Rule counter
     - A counter update and a host read of the same counter in the same
       cycle
     - The counter unit orders them. The read returns the value before or
       after the update, never a mix, and the high word read next belongs to
       the same value. The order between them is free.
   * - Rule counter
     - A core or engine reset through CONTROL and a frame whose verdict is on
       its way to dispatch
     - The frame is counted by its rule if dispatch applies its verdict
       before the reset. Otherwise an engine reset faults it, and it is
       counted in the link's faulted frames (0x0300 + 16 x engine + 3), and a
       core reset loses it uncounted. A frame is never counted twice, and
       which of the two outcomes it gets is free.
   * - Rule counter
     - Two updates to one counter within the pipeline depth
     - Both are applied, because every operation takes the newest value in
       flight.
   * - Flow entry
     - Two frames of one flow
     - State updates happen in lock-grant order. The lock table grants in the
       order the requests reach it, and the RTL records every grant.
   * - Flow entry
     - A frame holding the lock and a host write
     - The host waits for the lock like a context. The host's value is seen by
       every later holder.
   * - Flow entry
     - A host read and frames of the flow
     - The host waits for the lock like a context and reads the state that
       the last holder wrote, even if that write is still queued for the SRAM.
       Frames that ask for the lock meanwhile wait behind the host for a few
       cycles.
   * - Flow entry
     - A posted state write and a later locked read of the same entry after the
       lock was freed
     - The read returns the written state, because one engine's SRAM requests
       are performed in order.
   * - SRAM
     - Host read or write of a host-table word and engine reads
     - The lock table of the link's engine orders them and the order between
       them is free. A host write is seen by every engine read that starts
       after SRAM_DATA reads back the written data.
   * - Control store
     - A host write while an engine would fetch
     - Cannot meet. The loader writes only while HALTED reads 0xF, when no
       engine holds a frame and no engine fetches. A LOADER commit at any
       other time is discarded, fails and sets bit 0 of STATUS.
   * - Link bypass
     - Switching bypass with frames in flight
     - Frames already dispatched keep their verdicts. Frames dispatched after
       the switch are forwarded unclassified. Release stays in arrival order
       per port in both directions of the switch.
   * - Rule table
     - A host write and an engine lookup of the same word
     - The host write takes the table for one cycle. A lookup sees the old or
       the new word, never a mix, and the order between them is free.
   * - Rule counter
     - A host clear and a counter update of the same counter
     - The clear is one operation on the 64-bit word, so no carry can fall
       between its halves. An update ordered after the clear counts from zero,
       and one ordered before it is lost with it. The order is free.
   * - Policer
     - Frames of different flows on one policer
     - Updates are applied in arrival-stamp order where they arrive in order.
       An older stamp counts as a zero interval. The testbench applies the
       traced order to the model.
   * - Policer
     - A host access and an update of the same policer
     - Each is applied whole, one after the other. A host read returns the
       field before or after an update, never a mix. A host write of credit or
       stamp is seen by every update applied after it. The order between a
       host access and an update that meet is free.
   * - Hash key
     - A HASH_KEY write while frames are classified
     - A frame can be hashed with old and new key words. Write the key only
       while every link is in logical bypass, and clear the flow and host
       tables after it.
