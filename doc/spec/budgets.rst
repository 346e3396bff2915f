Budgets
=======

Every derived figure of the design is stated here once. The requirements fix
the inputs: minimum-size frames at line rate on all eight ports, 18 issued
microinstructions per frame, four engines at 80 MHz, the SRAM at 100 MHz with
70 million usable accesses a second, and an added latency below 4 us.

Rates
-----

A minimum frame occupies 64 bytes, 8 bytes of preamble and SFD and a 12-byte
gap on the wire, which is 84 bytes or 672 ns at 1 Gb/s.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Load
   * - Frames per port
     - 1,488,095 per second
     -
   * - Frames, all eight ports
     - 11.90 million per second
     -
   * - Frames per engine (two ports)
     - 2.98 million per second, one every 336 ns
     -
   * - Issue slots per engine at 80 MHz
     - 26.9 per frame
     - 18 issued per frame, 67 %
   * - SRAM accesses
     - at most 3 per frame, 35.7 million per second
     - 51 % of 70 million usable
   * - Rule table lookups
     - at most 2 per frame, 23.8 million per second
     - 30 % of one lookup per engine_clk cycle
   * - Packet buffer read port, per port
     - 32 bits at 125 MHz, 84 cycles per minimum frame
     - about 35 words per frame (egress 17, header copy 16, descriptors 2), 42 %
   * - Packet buffer write port, per port
     - one word per cycle
     - 17 words per minimum frame, 20 %

A longer frame gives its engine more issue slots, 0.32 for every byte time on
the wire, preamble and gap included. The table compares the most instructions
that the program issues for each kind of frame, from the assembler's path
analysis, with the slots of the shortest frame of that kind. Every kind that
can be 64 bytes long stays within the 18 of the budget. IPv6 frames issue more,
because each address digest takes four hash steps, but they are longer.

.. list-table::
   :header-rows: 1

   * - Frame kind
     - Shortest frame
     - Issue slots
     - Most issued
   * - IPv4 TCP or UDP
     - 64 bytes
     - 26.9
     - 13
   * - Tagged IPv4 TCP or UDP
     - 64 bytes
     - 26.9
     - 15
   * - Any other class, tagged or not
     - 64 bytes
     - 26.9
     - 7
   * - IPv6 UDP
     - 66 bytes
     - 27.5
     - 21
   * - Tagged IPv6 UDP
     - 70 bytes
     - 28.8
     - 23
   * - IPv6 TCP
     - 78 bytes
     - 31.4
     - 21
   * - Tagged IPv6 TCP
     - 82 bytes
     - 32.6
     - 23

The receive clock of a port comes from its link partner and may differ from the
local reference by 100 ppm either way, so an ingress port can run 200 ppm faster
than its egress partner. At minimum-size line rate the ingress then brings
84 x 200 ppm = 0.0168 bytes per frame more than a transmitter with a 12-byte gap
can send, which is 298 frames a second. The transmitter keeps the 12-byte gap
and shortens a gap to 8 bytes only behind a backlog of four frames (MAC,
Transmit), so the backlog behind a fast ingress grows by one frame every
84 / 0.0168 = 5,000 frames (3.4 ms) until four frames wait, and then stays
there. Each short gap removes 4 bytes, so 0.0168 / 4 = 0.42 % of the gaps are
short on such a port, about 6,250 a second. With every gap short a minimum
frame takes 80 bytes, which leaves 5 % of spare capacity, so a larger backlog
drains. An egress whose clock is as fast as its ingress or faster never builds
the backlog and sends only 12-byte gaps.

The four frames of the backlog hold 72 words of the ring (17 words and a
descriptor each), and together with the frames in the engines they stay well
inside the 32-frame window (Buffers). A frame that joins the backlog waits
about 4 x 672 ns = 2.69 us behind the frames ahead of it. Latency leaves out
time spent behind frames being sent on the egress port, so this wait is not
part of the bound, but it adds to the delay that a frame of a fast port sees
from end to end.

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Need
   * - Receive FIFO
     - 512 x 36 per port
     - Drained at one word per core_clk cycle against one word per four
       rx_clk cycles, so it holds a few words. It fills only while the core
       domain is in reset, and then whole frames are dropped.
   * - Ring
     - 4,096 x 36 per port (16 KB)
     - 240 minimum frames or 10 maximum frames (1,526 bytes, 383 words). At
       4 us of latency a port has six minimum frames in flight.
   * - Header slots
     - 16 per engine
     - 2.98 million frames a second for about 2.5 us each in the engine is
       7.5 frames on average.
   * - Frames between dispatch and egress
     - 32 per port
     - Sequence numbers are kept modulo 64.

Latency
-------

Latency runs from the last byte of a frame at the receive pins to the first
preamble byte at the transmit pins, less the time in which the frame, once
classified, waits while the egress port sends earlier frames. A frame occupies
the port from its first preamble byte to its last byte and for the 12-byte gap
(96 ns) after it, or until the next frame starts if that is sooner. Time in
which the port idles while a frame waits, for its own verdict or behind an
earlier frame still waiting for one, counts. Egress sends the frames of a port
in arrival order, so a frame cannot pass one queued ahead of it, and each
earlier frame on the port is then a frame already being sent. The engine runs
at 80 MHz and dispatch at 125 MHz on both grades, and the pass lengths are the
same on both, so every cycle count below is the same on grade 7 and grade 8
and the two columns are equal. Only the device changes between them, which
moves timing closure and not these counts.

The budget is taken for the longest path of the program, a tagged IPv6 SYN
from the high side of its flow whose source has a host entry that does not
block (23 issues, 82 bytes), in the worst case that the design allows. Both
ports of the link end a frame together, so the frame first waits in dispatch
while the other port's frame is copied. The other frame belongs to the same
flow and holds its lock for three passes, and its FLOCK reaches the lock table
one write back ahead of this frame's FLOCK, when the entry is not in the table.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Grade 8
     - Grade 7
   * - Receive, FCS check, FIFO crossing, ring commit
     -
     - 0.12 us
     - 0.12 us
   * - Wait in dispatch while the other port's 82-byte frame is copied
     - 30 core_clk
     - 0.24 us
     - 0.24 us
   * - Header copy (up to 32 words), parse, descriptor crossing
     -
     - 0.31 us
     - 0.31 us
   * - 23 issues, 22 passes of seven cycles and the END
     - 22 x 7 + 8
     - 2.025 us
     - 2.025 us
   * - Two rule table lookups
     - 2 x 9
     - 0.225 us
     - 0.225 us
   * - Host entry read (SREAD), one SRAM round trip
     - 18 to 19
     - 0.238 us
     - 0.238 us
   * - Flow lock (FLOCK) behind the other frame's locked read and three passes
     - 41 to 42
     - 0.525 us
     - 0.525 us
   * - Verdict crossing, verdict check, ring read, transmit start
     -
     - 0.28 us
     - 0.28 us
   * - Total
     -
     - 3.963 us
     - 3.963 us

The total is 37 ns below the 4 us bound on both grades, which is less than the
jitter that the measured worst case below shows. Without the other frame the
same frame takes 0.12 + 0.31 + 2.025 + 0.225 + 2 x 0.238 + 0.28 = 3.436 us.
The flow lock costs 0.525 us where a plain round trip costs 0.238 us, and the
wait in dispatch 0.24 us. The ring's block RAM output register adds one core_clk cycle to each
copy and two to the start of egress, and the two-cycle verdict check in
dispatch adds one more, which the rows include.

A pass is seven cycles for every instruction of this path that does not wait,
the END with endcond 1 of a host entry that does not block included (Microcode
engine, Pipeline). The END that hands over the verdict takes eight cycles from
its pick to the verdict queue. The engine cycles of a lookup are counted from
write back, as the extra cycles before the next pick against an operation that
does not wait, whose context is picked in its own write back cycle w.

A TABLE written back in cycle w is offered to the rule tables in w + 1 and
accepted in w + 1, or in w + 4 behind the three other engines. The response
comes three cycles after acceptance (Rule tables and SRAM controller), is
registered where it enters the engine and sets the ready bit in the next
cycle, so the context is picked in w + 6 to w + 9.

An SREAD written back in cycle w is taken by the lock table in cycle w and
applied in w + 1, and the request register holds it in w + 2, where the request
queue accepts it. The SRAM controller answers 175 to 188 ns (14 to 15 engine
cycles) after it accepts a request (Rule tables and SRAM controller, SRAM
controller). The result is registered where it enters the engine and filled in
during the next cycle, which sets the ready bit, so the context is picked in
cycle w + 18 or w + 19.

A FLOCK needs a match cycle, so a FLOCK written back in cycle t is applied in
t + 2 and its request is accepted in t + 3. The other frame's FLOCK is written
back in cycle t and this frame's in w = t + 1. This frame's FLOCK is taken in
t + 4, because the table takes nothing while the request register is full.
The other frame is picked after its locked read in cycle t + 19 or t + 20,
issues its SWRITE two passes of seven cycles later, and the SWRITE grants this
frame one cycle after its write back (Flow locks, Lock hand-off), in t + 41 or
t + 42. This frame is picked in the cycle after the grant, w + 41 or w + 42,
and gets the state from the table with no SRAM read of its own.

The header copy rows assume that egress does not read the same ring while
dispatch copies. When egress takes every other read cycle, a copy of 82 bytes
takes up to 52 cycles instead of 30 (Packet buffer, dispatch and egress,
Timing), which can add up to 0.35 us to the two dispatch rows together. A pass
longer than seven cycles for an instruction that does not wait, which needs
more than seven ready contexts in one engine, is not covered either. Neither
is the one issue slot lost when an END with endcond 1 or 2 does end its frame
and its context was picked again in the END's write back cycle.

Measured worst case
~~~~~~~~~~~~~~~~~~~

The top-level scenario latency_pair produces this case on link 0. Port 0 sends
tagged IPv6 RST frames of one flow, which clear the entry in three locked
passes, and port 1 sends SYN frames of the same flow on the 23-issue path,
one frame every microsecond on each port. The offset between the two ends steps
by 8 ns across one period and back, and every other port receives minimum
frames at line rate. Its report gives the worst latency of each frame for each
offset in three forms. Raw latency runs from the last byte to the first
preamble byte. Net latency leaves out the time by which the frame ahead on the
egress port delayed the start past the earliest start after the verdict, and
the scenario fails when a net latency reaches 4 us. The bench's general
measure is printed as well.

.. list-table::
   :header-rows: 1

   * - Frame of the pair
     - Worst net
     - Raw
     - SYN end after RST end
     - Bench's general measure
   * - SYN, 23 issues
     - 3.861 us
     - 3.861 us
     - +33 ns
     - 3.461 us
   * - RST, 19 issues
     - 3.134 us
     - 3.134 us
     - -15 ns
     - 2.750 us

The figures come from the RTL with the seven-cycle pass, on commit 2dd26ad,
with seed 1. The simulation does not depend on the speed grade. In the worst
SYN the lock was granted 3.323 us after the last byte. The verdict followed
0.275 us after the grant (22 cycles) and the transmit start 0.263 us after the
verdict, so the frame did not wait on egress. The lock was held by the RST of
the next pair. No frame reaches 4 us. The bench's general measure leaves out
all of the time after the last byte in which the previous frame of the egress
port was still to be sent, so on this link it reports 3.461 us.

The worst SYN moves with the seed and with small changes of timing elsewhere
by up to about 0.1 us, because the other links load the SRAM controller and
the rule tables and the clock domains meet at different phases. The budget's
37 ns in hand is less than that, and the six seeds below leave 107 ns or
more.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst SYN, eight-cycle pass (commit e059459)
     - Worst SYN, seven-cycle pass
   * - 1
     - 4.213 us
     - 3.861 us
   * - 2
     - 4.109 us
     - 3.893 us
   * - 3
     - 4.133 us
     - 3.869 us
   * - 4
     - 4.269 us
     - 3.893 us
   * - 5
     - 4.173 us
     - 3.885 us
   * - 6
     - 4.109 us
     - 3.885 us

With the eight-cycle pass, thirteen SYNs of seed 1 were above 4 us, all ending
17 to 145 ns after an RST.

A frame that takes a flow lock holds it for at most three passes, and the lock
passes to the next frame of the flow one cycle after the third pass ends.
That is 1 + 3 x 7 + 1 = 23 engine cycles, 287.5 ns at 12.5 ns on both grades,
against the 336 ns between two frames of one engine, so one flow in both
directions of a link at line rate is sustained with 48.5 ns in hand. The lock
operations of other frames that the lock table takes first add 25 to 50 ns
each and are not in that figure. They are absorbed by the frames that hold the
lock for two passes (200 ns), which are most frames of a flow (Flow locks,
Lock hand-off).

The bound does not cover a frame that a reset may lose or fault (Resets). That
is every frame whose last byte arrives while a core, engine or SRAM reset is
requested or held, or within 2 us after the domain leaves reset. A receive
domain reset touches only its own port, and a host reset touches no frame.

An engine reset alone also leaves a backlog in the rings. Dispatch sends
nothing while the engine domain is in reset, nor for about 40 core_clk cycles
(0.3 us) after it, until the slots are swept and the gate opens. At full load a
reset of length t therefore leaves (t + 0.3 us) / 336 ns frames of each link in
its rings. Dispatch copies a minimum frame in 25 cycles. While the backlog
drains, egress of each ring keeps sending at line rate and takes 18 of every 84
read cycles (17 words and the descriptor), and because dispatch alternates
between the two rings it loses at most 18 cycles in 84. It then takes
66 / 25 = 2.64 frames in the time in which 2 arrive, 1.32 times the arrival
rate. The engines can take 26.9 / 18 = 1.49 times the arrival rate, so dispatch
sets the drain rate. The backlog falls by 0.32 frames every 336 ns and is gone
(t + 0.3 us) / 0.32 = 3.125 t + 0.94 us after the release.

After an engine reset alone that held engine_reset high for t, the bound
therefore holds for every frame whose last byte arrives more than 3.2 t + 1 us
after engine_reset falls. A frame that arrives earlier may wait longer behind
the backlog. It is still classified and sent in arrival order. The rings hold
at most 240 minimum frames per port, which a reset of 161 us fills, so the
point is never more than 517 us after the release. A frame that finds its ring
full meanwhile is dropped and counted in overflow_drops.

Clocks
------

.. list-table::
   :header-rows: 1

   * - PLL
     - Settings
     - VCO
     - Outputs
   * - A
     - CLKI 25 MHz, CLKI_DIV 1, CLKFB_DIV 5 from CLKOP, CLKOP_DIV 4, CLKOS_DIV 4
       at 90 degrees, CLKOS2_DIV 10, CLKOS3_DIV 5
     - 500 MHz
     - core_clk 125 MHz, tx_shift_clk 125 MHz at 90 degrees, host_clk 50 MHz,
       sram_clk 100 MHz
   * - B
     - CLKI 25 MHz, CLKI_DIV 5, CLKFB_DIV 16 from CLKOP, CLKOP_DIV 8
     - 640 MHz
     - engine_clk 80 MHz

The EHXPLLL VCO range is 400 to 800 MHz. PLL A sits 100 MHz above the floor
and PLL B 160 MHz below the ceiling, and a reference error of 100 ppm moves
them by 0.05 and 0.064 MHz. ref_clk reaches both PLLs through a global clock
buffer, so with the eight receive clocks and osc_clk the design uses 15 of the
16 global clocks.

Relay bound
-----------

The bypass relay must drop within 10 ms of a core lock loss or an engine stall.
The watchdog counts in osc_clk, whose period P is 412.9 ns nominal. Its
tolerance is taken as 15 % either way, as the clock and reset plan assumes,
and the relay release time is a board figure, assumed to be 5 ms at most.

An age is cleared at some time t0 and then counts ticks 1,024 P apart. The
first tick comes within one tick period of t0, so the age reaches 3 more than
two and at most three tick periods after t0. The stalled flag is then
registered, crosses into osc_clk through two stages and is registered again as
relay_drive. That adds 2 to 3 P, and the crossing of the tick into the monitor
clock adds a few monitor cycles, which together stay below one P. relay_drive
therefore falls more than 2,048 P and at most 3,076 P after t0.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 15 % fast
     - Nominal
     - 15 % slow
   * - P
     - 359.0 ns
     - 412.9 ns
     - 485.8 ns
   * - Tick period, 1,024 P
     - 367.7 us
     - 422.8 us
     - 497.4 us
   * - Shortest hold that can trip, 2,048 P
     - 735 us
     - 846 us
     - 995 us
   * - Longest stall detection, 3,076 P
     - 1.104 ms
     - 1.270 ms
     - 1.494 ms

An engine stall thus drops the relay within 1.494 ms + 5 ms = 6.5 ms, with
3.5 ms in hand. A lock loss drops it within 4 P of the PLL's LOCK output
falling, 1.9 us at the slow oscillator, so the bound is 5.0 ms plus the time
the PLL takes to report the loss. A frame normally stays in an engine or a
ring for a few microseconds, as the latency budget shows, which is about 180
times shorter than the shortest hold that can trip.

The top-level testbench checks each trip case against the window below, with
P the period of the oscillator model, which is 412.9 ns / (1 + N / 100) for
the plusarg osc_percent=N. Every window is measured to the fall of
relay_drive, and the cause bits are those of the WATCHDOG register.

.. list-table::
   :header-rows: 1

   * - Case
     - t0
     - relay_drive falls after t0
     - Cause bits set
   * - Context stall in engine e
     - Last engine_clk edge at which the context was idle or started its frame
     - More than 2,048 P, at most 3,076 P
     - Bit 2 of link e
   * - Direction stall on port p of link e
     - Last core_clk edge at which port p held no frame or released one
     - More than 2,048 P, at most 3,076 P
     - Bit 3 of link e
   * - PLL lock loss
     - Fall of either LOCK output
     - More than 3 P, at most 4 P
     - Bit 1 of every enabled link
   * - ref_clk stopped
     - Last rising edge of ref_clk
     - 14 to 21 P through the presence monitor, or earlier through LOCK
     - Bit 0 of every enabled link within 21 P, and bit 1 once LOCK falls

The PLL models drop LOCK LOSS_NS after the last reference edge, well before
the presence monitor times out, so a stopped ref_clk in simulation trips
through bit 1 first and sets bit 0 within 21 P.

Full-length run
---------------

The full-length run sends one second of minimum-size frames on all eight
ports, 11.9 million frames, with each receive clock offset by up to 100 ppm from
the reference and drifting in phase. It passes when no frame is dropped other
than by its verdict, every verdict matches the reference model and every
latency is below 4 us.
