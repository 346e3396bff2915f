RGMII MAC
=========

Each port has one MAC made of three modules. mac_receive takes the RGMII
receive pins in the port's own rx_clk, checks preamble, length and FCS, and
hands the frames to the packet buffer in core_clk through a receive FIFO of
one block RAM. mac_transmit runs wholly in core_clk and sends frames from a
small prefetch FIFO. mac_counters counts frames and bytes for both directions.
The MAC neither strips nor appends anything, so a frame carries its FCS from
the receive pins to the transmit pins.

Receive
-------

The DDR input cells give one byte per rx_clk cycle, with the low nibble from
the rising edge. RX_DV is the control line at the rising edge, and RX_ER is
RX_DV xor the control line at the falling edge. A frame starts when RX_DV
rises on a 0x55 byte and continues with 0x55 bytes up to the SFD 0xD5. Its
length counts every byte from the first destination address byte through the
FCS and saturates at 2047. The FCS is good when the CRC-32 of IEEE 802.3 over
the frame with its FCS leaves the residue 0xC704DD7B.

The frame is written into the receive FIFO as it arrives, four bytes to a
word, followed by one status word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Data word
     - Status word
   * - 35
     - 0
     - 1
   * - 34:32
     - 0
     - Status
   * - 31:0
     - Four frame bytes, the first in 31:24. The last word is padded with
       zero bytes.
     - Length in 10:0, zero above

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Cause
   * - 0
     - GOOD
     - None of the below
   * - 1
     - FCS_ERROR
     - Residue other than 0xC704DD7B
   * - 2
     - RUNT
     - Length below 64
   * - 3
     - OVERSIZE
     - Length above 1526
   * - 4
     - PHY_ERROR
     - RX_ER while RX_DV, RX_DV rising on a byte other than 0x55 (the SFD
       included), a byte other than 0x55 before the SFD, or RX_DV falling
       before the SFD
   * - 5
     - ABORTED
     - Receive clock lost while the frame was open at the core side

When several causes apply, the first in the order PHY_ERROR, OVERSIZE, RUNT,
FCS_ERROR is reported. A frame with a bad preamble has no data words, and its
status word carries length 0. Data words stop after 1528 bytes (382 words)
while the length goes on counting, so an oversize frame never holds more than
382 data words.

The core side reads the FIFO whenever it has a word and turns the words into
the stream below, so it never holds the FIFO back. A frame's words come out
at most one per cycle, then frame_end. From the last FCS byte at the pins to
frame_end the testbench measures at most 100 ns with both clocks at 125 MHz.

With frame_end the core side also gives frame_length_agrees, the packet
buffer's test that the length matches the data words passed on. A frame of W
data words agrees when ceil(L / 4) = W, with W counted modulo 512. The core
side makes the test on the status word, a cycle before frame_end, so it costs
no cycle of latency. The buffer used to make it in the frame_end cycle, where
the length register, two equality tests and the ring write enable were the
longest core_clk path. An aborted frame never agrees.

Frames are dropped whole at the write side. At the first byte of a frame the
framer checks that the FIFO has room for the largest stored frame and its
status word (383 words), and a frame that meets a full or closed FIFO at any
later point is also dropped. A dropped frame writes no status word and raises
fifo_drop once. The core side empties the FIFO four times faster than a port
fills it, so drops happen only while core_clk is held in reset or just after,
and while the FIFO reopens after either side's reset (at most 16 cycles of the
slower clock). A frame that starts in that window, for example the first frame
after power-up, is dropped whole. It is counted in rx_fifo_drops only if its
drop pulse reaches core_clk three or more cycles after the core reset ends,
because the pulse synchronizer settles in those cycles and the counter is
cleared by the reset. A frame that ends while the core is in reset, or just
after, is dropped without a count.

A frame is received when rx_clk runs for at least eight cycles after RX_DV
falls, and it may be ended as ABORTED when the clock stops sooner. When the
receive clock stops, rx_clock_present falls 2.0 to 2.1 us later. If the core
side then has a frame open (data words out, no frame_end yet), it ends that
frame at once with frame_end, status ABORTED and the length of the words it
has passed on. It discards every word that arrives after that until it sees a
status word or rx_clock_present rises again. The receive domain's reset then
closes the FIFO, and the next frame after the clock returns is received
normally. A core reset clears the core side, and the frame that was open is
simply lost, as the resets section states.

.. list-table::
   :header-rows: 1

   * - mac_receive port
     - Dir
     - Width
     - Clock
     - Meaning
   * - rx_clk, rx_reset
     - in
     - 1
     - rx_clk
     - Receive clock from RXC and its reset
   * - rgmii_rxd, rgmii_rx_ctl
     - in
     - 4, 1
     - rx_clk
     - Pins, taken through ddr_input
   * - core_clk, core_reset
     - in
     - 1
     - core_clk
     - Core clock and its reset
   * - rx_clock_present
     - in
     - 1
     - core_clk
     - 0 while the receive clock is lost
   * - frame_word_valid, frame_word
     - out
     - 1, 32
     - core_clk
     - A data word, big-endian as in the FIFO
   * - frame_end
     - out
     - 1
     - core_clk
     - One cycle after the last data word of a frame
   * - frame_status, frame_length
     - out
     - 3, 11
     - core_clk
     - Valid with frame_end
   * - frame_length_agrees
     - out
     - 1
     - core_clk
     - Valid with frame_end, 1 when frame_length matches the data words
   * - fifo_drop
     - out
     - 1
     - core_clk
     - One cycle per frame dropped at the FIFO, for mac_counters

Transmit
--------

mac_transmit takes the frame words (big-endian, push_bytes valid bytes in the
last word, 0 meaning 4) into a prefetch FIFO of 32 words in distributed RAM.
It starts a frame once the frame's last word is in the FIFO or at least 12 of
its words are, so the frame cannot run dry at the push rate of the packet
buffer. It sends seven 0x55 bytes, the SFD 0xD5 and then the frame bytes
exactly as pushed. TX_CTL carries TX_EN in both halves of the clock, and TX_ER
is never asserted. TXC is a DDR output cell clocked by tx_shift_clk that drives
1 in the rising half and 0 in the falling half, so it leads the data by 90
degrees.

Frames are separated by the standard 12-byte inter-frame gap. A gap is
shortened to 8 bytes only while the backlog behind the port needs it. The gap
after a frame is 8 bytes if, when the last byte of that frame is sent, four or
more further frames with a forward verdict wait for the port, and 12 bytes
otherwise. A frame waits from the cycle in which egress takes its forward
verdict until its first preamble byte, whether or not the frames ahead of it
have their verdicts yet. A lone frame, or a burst in which fewer than four
frames wait behind the one being sent, is therefore followed by 12-byte gaps.
The gap is measured at the RGMII transmit pins from the last FCS byte of one
frame, after which TX_CTL is low, to the first preamble byte of the next, in
whole bytes of 8 ns. It can be longer than 8 or 12 bytes when the next frame
is not ready, but never shorter. The resulting short-gap fraction and backlog
are derived in Budgets, Rates.

In cycles, egress adds a forward verdict to its count at the core_clk edge at
which it samples ``resolve_valid`` high, and mac_transmit samples gap_short at
the edge at which it loads the last byte into its output register. ddr_output
puts that byte on the pins in the cycle that starts three edges later. A
verdict taken at edge n therefore counts for a last byte loaded at edge n + 1
or later, which leaves the pins in the cycle starting at edge n + 4 or later,
and not for an earlier one.

If the FIFO runs empty in the middle of a frame, which the start rule rules
out, the frame is cut short with TX_EN low, tx_underrun is set until
core_reset and a simulation assertion fires. The rest of that frame is
discarded when it arrives, and the frame is not counted. No tx_frame_done is
given for it, so egress goes on counting it as waiting, and until core_reset
the short gap follows three waiting frames instead of four.

.. list-table::
   :header-rows: 1

   * - mac_transmit port
     - Dir
     - Width
     - Meaning
   * - core_clk, core_reset
     - in
     - 1
     - Clock and reset for everything but TXC
   * - tx_shift_clk
     - in
     - 1
     - core_clk delayed 90 degrees, for TXC only
   * - push_valid, push_ready
     - in, out
     - 1
     - A word is taken at an edge where both are 1
   * - push_word, push_last, push_bytes
     - in
     - 32, 1, 2
     - Frame word, last word of the frame, valid bytes in the last word
   * - gap_short
     - in
     - 1
     - Sampled with the last byte of a frame, 1 asks for an 8-byte gap after it
   * - rgmii_txd, rgmii_tx_ctl, rgmii_txc
     - out
     - 4, 1, 1
     - Pins, through ddr_output
   * - tx_frame_done, tx_frame_bytes
     - out
     - 1, 11
     - One cycle per frame sent, with its length including the FCS
   * - tx_underrun
     - out
     - 1
     - Sticky, the prefetch FIFO ran empty in a frame

Counters
--------

mac_counters holds ten 32-bit counters in core_clk. They wrap, are cleared by
core_reset, and are read through stat_select, with stat_value following it in
the same cycle. A stat_select of 10 to 15 reads 0. The byte counters include
the FCS.

.. list-table::
   :header-rows: 1

   * - stat_select
     - Counter
     - Counts
   * - 0
     - rx_good_frames
     - frame_end with GOOD
   * - 1
     - rx_good_bytes
     - frame_length of GOOD frames
   * - 2
     - rx_fcs_errors
     - frame_end with FCS_ERROR
   * - 3
     - rx_runts
     - frame_end with RUNT
   * - 4
     - rx_oversize
     - frame_end with OVERSIZE
   * - 5
     - rx_phy_errors
     - frame_end with PHY_ERROR
   * - 6
     - rx_aborted
     - frame_end with ABORTED
   * - 7
     - rx_fifo_drops
     - fifo_drop, while rx_clock_present is 1
   * - 8
     - tx_frames
     - tx_frame_done
   * - 9
     - tx_bytes
     - tx_frame_bytes of each frame sent

Connect frame_end, frame_status, frame_length and fifo_drop of mac_receive and
tx_frame_done and tx_frame_bytes of mac_transmit to the same-named inputs.

Resources and timing
--------------------

One mac_receive, one mac_transmit and their mac_counters were synthesized out
of context with ``synth_ecp5 -nowidelut`` (``make ooc-mac``). Fabric registers
stand in for the DDR cells, which cannot be placed without pads. nextpnr-ecp5
placed and routed the result for the LFE5U-85F, grade 8, CABGA554, seed 1,
with every clock constrained to 166.7 MHz, a third above 125 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Per port
     - Eight ports
     - Budget
   * - Logic cells (TRELLIS_COMB)
     - 1,521
     - 12,168
     - 16,000
   * - Flip-flops
     - 827
     - 6,616
     -
   * - Distributed RAM cells (TRELLIS_RAMW)
     - 18
     - 144
     -
   * - Block RAMs
     - 1
     - 8
     - 8
   * - rx_clk after routing
     - 183.5 MHz
     -
     - 166.7 MHz
   * - core_clk after routing
     - 194.3 MHz
     -
     - 166.7 MHz

Verification
------------

``make test-mac`` runs ``tb/unit/mac/mac_tb.sv`` with the DDR cell models. A
driver sends nibbles on both edges of an rx_clk 100 ppm fast, and the
testbench checks every core-side word, status and length against the frame it
sent, then every counter. The cases are good frames of 64 to 1526 bytes, bad
FCS, runts, oversize frames of 1527, 1600 and 2100 bytes, RX_ER in a frame and
in a runt, a bad preamble byte, an SFD with no preamble, a preamble with no
SFD, 60 frames back to back with an 8-byte gap, a receive clock lost in the
middle of a 1500-byte frame, and a core reset in the middle of a frame with six
more frames arriving while core is held. On the transmit side it decodes the
pins at the TXC edges and checks the preamble, the SFD, the bytes and FCS as
pushed, TX_CTL in both halves, gaps of exactly 12 bytes between frames that
wait and of exactly 8 bytes while gap_short is 1, pushes slowed to one word in
three cycles, and the tx counters. A second run pushes one word in nine cycles
and must see the underrun assertion, tx_underrun and a frame cut short.
