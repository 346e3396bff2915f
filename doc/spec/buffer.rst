Packet buffer, dispatch and egress
==================================

Each port stores its good frames in a ring (``packet_buffer``). The header
dispatch of a link (``header_dispatch``) takes the frames of both rings in
arrival order, copies their headers into the engine's header RAM, parses them
and sends descriptors. The egress unit of each port (``egress``) holds the
verdicts, walks its ring in arrival order and pushes forwarded frames into the
partner port's transmitter. ``port_pair`` connects the units of one link and
is the block you instantiate. All of it runs in core_clk and is reset by
core_reset.

Ring
----

A ring holds 4,096 words of 36 bits in eight DP16KD block RAMs, four lanes of
two 2K x 9 blocks. A stored frame is one descriptor word followed by its data
words, as the unit interfaces section states. The descriptor is written when
the MAC reports the frame good, at the position reserved before its first data
word. Bits 35:33 of every word are zero.

A data word is written only if, counting it, the ring holds at most 4,096 words
from the release pointer of egress. Once a word does not fit, the rest of the
frame is discarded. A good frame that lost a word is counted in
``overflow_drops``, and frames with any other status are discarded without a
count because the MAC counts them. A good frame whose word count disagrees
with its length is also discarded, which the MAC never causes. The MAC makes
that test itself and reports it with frame_end (frame_length_agrees), so the
ring's write enable follows registers only. The simulation model of the ring
checks the MAC's result against its own word count on every frame.

A frame of L bytes takes 1 + ceil(L / 4) words, so the ring holds 240 frames
of 64 bytes or 10 frames of 1,526 bytes.

The arrival stamp is bits 21:0 of the dispatch cycle counter in the
frame_end cycle. Both count from 0 after core_reset, so the stamp equals the
core_clk cycle count that the unit interfaces section defines.

Read port
---------

Dispatch and egress share the ring's read port. When both ask in the same
cycle they take turns, and a lone request is granted at once. Data comes back
two cycles after the grant, from the block RAM output register (REGMODE
OUTREG), and a 2:1 multiplexer then picks the block. The bare array has a
clock to output of 4.3 ns on grade 8, which left too little of the cycle for
the route to dispatch, while the output register takes 0.7 ns. Dispatch
registers the word once more before it chooses the port.

A started transmit cannot run dry. The transmitter starts a frame when its
last word or 12 of its words are in its FIFO and then takes one word in four
cycles. Egress gets at least one read in two cycles while dispatch competes,
and its four-word queue keeps one read in flight, so it refills the FIFO at
least twice as fast as the wire empties it. The testbench checks this with a
frame of 1,526 bytes on the wire while dispatch copies 16 frames of 200 bytes
back to back from the same ring.

Dispatch
--------

Dispatch serves the two ports round-robin. It takes the next frame of a port
when all of these hold:

* the frame is committed in the ring,
* fewer than 32 frames of the port are between dispatch and the end of
  egress,
* the link is in bypass, or the engine gate is open and a slot is free.

The lowest free slot is used. Dispatch reads the descriptor word and
min(ceil(L / 4), 32) data words, and writes min(ceil((L + 2) / 4), 32) slot
words. Slot word k holds frame bytes 4k - 2 to 4k + 1, with the two bytes
ahead of the frame and every byte beyond L written as zero. Words of the slot
beyond the frame keep the contents of an earlier frame.

The parse runs on the slot words as they are written and follows the
classification section. Its results and the 32-bit stamp form the descriptor
two cycles after the last slot word. The stamp takes bits 31:22 from the
dispatch counter, less one if the ring stamp is above the counter's own low
bits. A frame that waits in the ring for 2^22 cycles (33.5 ms) or more
therefore gets a stamp that is 2^22 cycles late.

A frame is committed, with its slot outstanding and its sequence number
taken, when its descriptor is loaded into the output register. The next frame
is copied while that descriptor waits for ``desc_ready``. A descriptor is
loaded only into an empty output register, never in the cycle that the FIFO
takes the one before it, so ``desc_ready`` drives only the register's own
flag. While the FIFO has room this costs nothing, because the register empties
in the cycle after it is loaded and the next frame is at least 25 cycles
behind.

Timing
~~~~~~

A 64-byte frame takes 25 cycles from one selection to the next when egress
does not read the same ring, and at most 42 when egress takes every other read
cycle. The read latency of three cycles, two in the block RAM and one in
dispatch, costs one cycle a frame against the single registered read of
earlier builds. Dispatch sees a committed frame 2 cycles after frame_end, and
a frame waits for at most one frame of the other port. Its descriptor is
therefore sent within 2 + 42 + 42 = 86 cycles (0.69 µs) of frame_end. Note
that this is more than the 0.30 µs of the latency budget for the header copy
step, which a single frame of 64 bytes meets with 25 cycles (0.20 µs).

Three parts of dispatch are registered for grade 7, and none of them adds a
cycle to a frame, so the figures above and the latency budget stand:

* The choice of the next frame is made in the settling cycle that dispatch
  spends in IDLE after each frame. The port tests and the round-robin pick are
  registered there, and the start cycle only applies the engine gate, so a
  frame starts in the same cycle as before.
* Each IPv4 header word is added into the header sum a cycle after its slot
  word. A header that fits its frame is followed by at least the four FCS
  bytes, so its last word comes at least one slot word before the frame's last
  and the sum is complete when the descriptor is formed. The simulation model
  of dispatch checks this on every descriptor.
* Fault verdicts, sweeps and stale verdicts reach their counters one cycle
  after the check.

Bypass
~~~~~~

A frame taken while ``link_bypass`` is 1 gets its sequence number and is
released as forwarded at once, with only its descriptor word read. The engine
is not involved. Because egress releases by sequence number, bypassed frames
leave in order with frames already dispatched. Dispatch registers
``link_bypass``, and the registered value at selection decides, so you can
switch it at any time.

Verdicts
--------

Verdicts enter through dispatch. A verdict is applied only if the engine gate
is open and its slot is outstanding with the same port and sequence number.
Applying it frees the slot and passes the code to the egress of the port. In
the same cycle dispatch writes the verdict's rule and length into the link's
count FIFO (``count_valid``), so a core reset takes both or neither (Rule
counters and policers, Counting). Any other verdict is discarded and counted
in ``stale_verdicts``. Code 3 is treated as drop.

The check takes two cycles. In the cycle a verdict is taken, the port and
sequence number of its slot are read from the slot tables in distributed RAM
and registered with the verdict and the slot's outstanding bit. The next cycle
compares them and applies the verdict if the slot is still outstanding. A slot
is written only while it is free, so a slot that is outstanding in both cycles
still holds the entry that was read. A second verdict for the same slot in the
next cycle finds it freed and is stale. You can send a verdict in every cycle.
``verdict_ready`` is also 0 while ``count_free``, registered in dispatch, is
below 4. The registered value can read low but never high, so the counts of
the verdict in the check and of the verdict being taken always find room.

The resolve to egress is shared by verdicts and bypassed frames. No verdict is
taken while a bypassed frame waits to be resolved, and the bypassed frame waits
one cycle if a verdict is still in its check.

Egress
------

Egress keeps a table of 32 verdict entries per port, indexed by sequence
number modulo 32. The window of 32 frames ensures an entry is free before its
number comes round again. When the entry of the head frame is filled, egress
reads the frame's descriptor word. A dropped or faulted frame is skipped and
its ring space freed at once. A forwarded frame is pushed word by word with
``push_last`` on its last word and ``push_bytes`` equal to L mod 4, and its
space is freed when the last word is taken.

Egress starts a forwarded frame within 39 cycles once its verdict and those
of the frames ahead of it are in and the wire is free. That is 4 cycles to see
the verdict, 5 to read the descriptor and 25 to pass 12 words at one read in
two cycles, with the rest for the queue and the transmitter's start.

A frame whose verdict is fault is dropped like a drop verdict, unless
``fault_forward`` is 1 when the verdict reaches dispatch. It is then passed to
egress as forward and sent.

Egress also chooses the gap that follows each frame (MAC, Transmit). It counts
a frame from its forward verdict until ``tx_frame_done``, so the frame whose
last byte is being sent is still in the count. ``gap_short`` is 1 while the
count is five or more, which is four or more frames waiting behind that frame.

Resets
------

A core reset clears every ring, slot, sequence number and counter. The block
RAM contents are left as they are. ``verdict_ready`` is 0 during the reset.

While ``engine_in_reset`` is 1, no descriptor is offered and no verdict is
accepted. A frame still being copied is abandoned and copied again later. A
frame whose descriptor is loaded counts as dispatched, as it would in the
descriptor FIFO, which the engine reset also empties. Its descriptor is
dropped, and it gets the fault verdict like every frame with an outstanding
slot. The slots are swept one per cycle, and each is counted in
``faulted_frames``. Bypass keeps working.

After either reset the engine gate opens only when every slot has been swept
and ``engine_idle`` has been 1 for 16 consecutive cycles. Until then verdicts
are accepted and counted as stale. This relies on three things outside these
units:

* the descriptor and verdict FIFOs close and empty when either side is in
  reset, and reopen only when both sides are out of reset,
* the engine aborts its contexts on a core reset,
* ``engine_idle`` is the synchronized state of no busy context, and the
  engine clears a context's busy flag no earlier than it writes the
  context's verdict into the FIFO.

The 16 cycles cover the difference between the two-flop synchronizer of
``engine_idle`` and the Gray pointer crossing of a verdict written at the same
time. A late verdict that still arrives is stale, because no slot is
outstanding until the gate opens.

Ports
-----

``port_pair`` ports. Index d is the port in the link. Receive signals are
indexed by the ingress port, transmit signals by the port that sends, so
``push_valid[d]`` carries frames received on port d xor 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - link_bypass
     - in
     - 1
     - Forward every good frame without the engine
   * - engine_in_reset
     - in
     - 1
     - The engine domain is in reset, synchronized to core_clk
   * - engine_idle
     - in
     - 1
     - No engine context is busy, synchronized to core_clk
   * - frame_word_valid, frame_word, frame_end, frame_status, frame_length,
       frame_length_agrees
     - in
     - 2 x (1, 32, 1, 3, 11, 1)
     - Stream from mac_receive
   * - header_write, header_address, header_data
     - out
     - 1, 9, 32
     - Header RAM write port of the engine
   * - desc_valid, desc_ready, desc_data
     - out, in, out
     - 1, 1, 104
     - Descriptor stream towards the descriptor FIFO
   * - verdict_valid, verdict_ready, verdict_data
     - in, out, in
     - 1, 1, 36
     - Verdict stream from the verdict FIFO
   * - count_valid, count_rule, count_bytes
     - out
     - 1, 12, 11
     - Count of an applied verdict, into the count FIFO, with no ready
   * - count_free
     - in
     - 5
     - Free entries of the count FIFO (write_free)
   * - push_valid, push_word, push_last, push_bytes, push_ready
     - out, out, out, out, in
     - 2 x (1, 32, 1, 2, 1)
     - Push interface of mac_transmit
   * - gap_short
     - out
     - 2
     - To mac_transmit, 1 while four or more forwarded frames wait behind the
       frame being sent
   * - tx_frame_done
     - in
     - 2
     - From mac_transmit
   * - fault_forward
     - in
     - 1
     - Send frames with the fault verdict instead of dropping them (FAULT_ACTION bit of the link)
   * - frame_waiting
     - out
     - 2
     - Ring d holds a committed frame that egress has not released, registered
   * - frame_released
     - out
     - 2
     - One-cycle pulse as egress of ring d releases a frame, sent or dropped
   * - stat_select
     - in
     - 2
     - Statistic to read
   * - buffer_stat
     - out
     - 2 x 32
     - Ring statistic of each ingress port
   * - dispatch_stat
     - out
     - 32
     - Dispatch statistic

Statistics
----------

Counters are 32 bits, wrap, and are cleared by core_reset. Unused selects read
0.

.. list-table::
   :header-rows: 1

   * - Unit
     - stat_select
     - Value
   * - packet_buffer
     - 0
     - overflow_drops, good frames that did not fit
   * - packet_buffer
     - 1
     - Ring words in use between the release and commit pointers
   * - header_dispatch
     - 0
     - stale_verdicts
   * - header_dispatch
     - 1
     - faulted_frames, from fault verdicts and from engine resets
   * - header_dispatch
     - 2
     - bypassed_frames

Verification
------------

``make test-port`` runs the link testbench (tb/unit/port) in Verilator with a
behavioural MAC stream source per port, a behavioural engine that answers
descriptors with scripted verdicts in random order, and a transmit model per
port that sends a byte a cycle and flags any underrun. Every descriptor field
of the directed frames is compared with values derived by hand from the
classification section, every slot word with the frame, and every transmitted
frame with its bytes and its place in arrival order. The tests are these:

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - Parse of every frame class
     - 45 directed frames on each port, among them IPv4 options, a bad header
       checksum, fragments, one to three tags, IPv6 with an extension header,
       short layer 4, and lengths of 64 to 67, 124 to 127 and 1,526 bytes
   * - Verdicts out of order
     - 400 frames with forward and drop verdicts delayed up to 3,000 cycles
   * - Drop and fault verdicts
     - Fault verdicts are counted and never sent
   * - Bypass switching
     - 600 frames while bypass toggles with frames in flight
   * - Ring overflow
     - Ten frames of 1,526 bytes fit, the eleventh and twelfth are counted
   * - 32-frame window
     - With egress stopped, exactly 32 frames are bypassed or dispatched
   * - Sixteen slots
     - With every verdict held, exactly 16 descriptors are sent
   * - Engine reset
     - Frames in flight and a waiting descriptor are faulted, later frames
       pass, and verdicts after the reset, one in its first cycle, are stale
   * - Stale verdicts
     - Wrong slot, port or sequence number has no effect
   * - Core reset in mid-traffic
     - Dispatch waits for the engine to report idle, late verdicts are stale,
       a word and a verdict in the first cycle after the reset are handled
   * - Bad and aborted frames
     - Frames with a bad status are neither stored nor counted as overflow
   * - Dispatch burst during a long transmit
     - No underrun
   * - Short gap
     - A lone frame is followed by a 12-byte gap. A burst of eight pushed four
       times faster than the wire leaves four 8-byte gaps and then 12-byte gaps
   * - Stamp across the 22-bit wrap
     - The upper stamp bits come from the previous period
   * - Line rate
     - 3,000 frames of 64 bytes, with ingress one byte in 40 frames faster
       than egress, drop nothing and meet the latency figures above

The same target then runs the gap testbench (tb/unit/port/gap_tb.sv), which
joins the link to its two RGMII transmitters and measures every gap at the
transmit pins as the idle bytes between the last FCS byte of one frame and the
first preamble byte of the next, sampled at both edges of TXC. The testbench
keeps its own count of waiting frames, the forward verdicts taken at the
verdict port less the frames whose preamble has started at the pins, and
derives the expected gap of each frame from that count at its last byte.
Dispatch and egress need about seven cycles to carry a verdict to the gap
choice as seen at the pins, so a gap whose count changes from 12 cycles before
to 4 cycles after the end of the frame at the pins accepts either length and
is reported as undecided. A frame whose verdict, or that of a frame ahead of
it, came less than 48 cycles before that end may not be queued in time, and
its gap is only checked against the expected length as a minimum. Every gap is
printed with its count as the test runs. The cases are these:

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - Lone frame
     - One forwarded frame is sent on the partner port and nothing follows it
   * - Bursts
     - Bursts of two, three and four frames with their verdicts released
       together leave six gaps, all of 12 bytes
   * - Backlog of twelve
     - Twelve 64-byte frames with every verdict in before the first leaves
       give eight 8-byte gaps and then three of 12 bytes
   * - Backlog of sixteen
     - Sixteen frames of 64 to 200 bytes on the other port give twelve 8-byte
       gaps and then three of 12 bytes
   * - Drops in the backlog
     - Sixteen frames with five drop verdicts and one fault verdict, four of
       them at the tail, give six 8-byte gaps and three of 12 bytes, so the
       dropped frames are not counted as waiting
   * - Random verdicts
     - 400 frames on both ports, arriving up to 12 cycles faster than they
       leave with verdicts delayed up to 300 cycles, so the backlog moves
       between none and about six, with every gap checked against the count
