Watchdog and relays
===================

Each link has a bypass relay that wires its two ports straight through while
it is de-energized. relay_drive[e] energizes the relay of link e and puts the
link inline. It is 1 only while you have enabled the link and the watchdog has
found nothing wrong with it since. The watchdog runs in osc_clk from the
on-chip oscillator, so it keeps working when ref_clk or a PLL has stopped. It
is fed by two kinds of ageing monitor, a stall monitor per engine in
engine_clk and a direction monitor per link in core_clk, which count ticks of
a slow time base that the watchdog makes.

relay_drive is 0 during configuration, while the osc_clk domain is in reset
and until you set the link's enable bit, so a device that is not running
leaves every link in bypass.

Age tick
--------

The watchdog flips age_toggle every 1,024 osc_clk cycles. The first flip comes
1,024 cycles after osc_reset falls. Each flip reaches the monitors through a
sync_bit in engine_clk and one in core_clk, and a monitor makes one tick for
every change of the toggle it sees. A monitor ignores the first cycle after
its own reset, so leaving reset never makes a tick. The tick period over the
oscillator tolerance is derived in the budgets (Budgets, Relay bound).

Ages
----

Every age is a 2-bit count that stops at 3. It is cleared in any cycle in which
its subject is idle or makes progress, and otherwise it counts one on every
tick. A clear wins over a tick in the same cycle. A subject is stalled while
its age is 3, which means that it has been held without progress for more than
two tick periods and at most three.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Clock
     - One age per
     - Cleared in a cycle with
     - Output
   * - stall_monitor, one per engine
     - engine_clk
     - Context c
     - context_busy[c] low or context_start[c] high
     - engine_stalled, high while any age is 3
   * - direction_monitor, one per link
     - core_clk
     - Port p of the link, for the oldest frame in its ring
     - frame_waiting[p] low or frame_released[p] high
     - direction_stalled[p], high while that age is 3

Both outputs are registers. They rise one cycle after an age reaches 3 and
fall one cycle after it is cleared, and they cross into osc_clk, where a glitch
would latch a trip. A reset of the monitor's clock domain clears its ages and
its output.

The age per context catches a context that holds one frame while the other
contexts of its engine keep retiring frames. The age per direction catches a
direction whose frames are never released while the other direction of the
link still flows. For that, frame_released[p] must pulse for every frame that
leaves the release order of port p, whether it is sent or dropped, and
frame_waiting[p] must be high while the ring of port p holds a frame that has
not been released.

.. list-table::
   :header-rows: 1

   * - Port of stall_monitor
     - Direction
     - Meaning
   * - clk, reset
     - in
     - engine_clk and the link's engine reset
   * - age_toggle
     - in
     - The watchdog's toggle, through sync_bit in engine_clk
   * - context_busy[15:0]
     - in
     - Context c holds a frame
   * - context_start[15:0]
     - in
     - Pulse, context c starts a new frame
   * - engine_stalled
     - out
     - A context age is 3

.. list-table::
   :header-rows: 1

   * - Port of direction_monitor
     - Direction
     - Meaning
   * - clk, reset
     - in
     - core_clk and the link's core reset
   * - age_toggle
     - in
     - The watchdog's toggle, through sync_bit in core_clk
   * - frame_waiting[1:0]
     - in
     - The ring of port p holds a frame not yet released
   * - frame_released[1:0]
     - in
     - Pulse, port p has released a frame
   * - direction_stalled[1:0]
     - out
     - The age of port p is 3

Trips
-----

At every osc_clk edge the watchdog checks four conditions for each link. A
condition that holds while the link is enabled sets its bit in the link's trip
cause, and a link with any cause bit set is tripped.

.. list-table::
   :header-rows: 1

   * - Cause bit
     - Condition
     - Links tripped
   * - 0
     - ref_clk has stopped (ref_clock_present_osc low)
     - All
   * - 1
     - Either PLL has lost lock (pll_locked_osc low)
     - All
   * - 2
     - engine_stalled of engine e
     - Link e
   * - 3
     - direction_stalled of either port of link e
     - Link e

A trip is sticky. The relay of a tripped link stays de-energized when the
condition has gone, and every further condition seen while the link is tripped
is added to its cause bits, so a stopped ref_clk shows bits 0 and 1 although
the lock loss is seen first. All outputs are registers:

* relay_drive[e] is 1 while link_enable[e] is 1 and link e is not tripped. It
  falls at the edge that registers the trip.
* trip_cause[e] holds the cause bits of link e.
* trip is high while any link is tripped. It sets INTERRUPT_STATUS bit 1.
* fault_n is low while any link is tripped and while osc_reset is high. It
  rises at the first edge after osc_reset falls when nothing is tripped.

A link that is enabled while a condition holds trips at the edge at which the
watchdog first sees the enable, and its relay never rises. A condition seen
while a link is disabled and not tripped leaves no trace. The worst detection
time of each case is derived in the budgets (Budgets, Relay bound).

.. list-table::
   :header-rows: 1

   * - Port of watchdog
     - Direction
     - Meaning
   * - clk, reset
     - in
     - osc_clk and osc_reset
   * - pll_locked_osc, ref_clock_present_osc
     - in
     - From clock_reset, already in osc_clk
   * - engine_stalled[3:0]
     - in
     - Stall monitor of engine e, through sync_bit in osc_clk
   * - direction_stalled[3:0][1:0]
     - in
     - Direction monitor of link e, through sync_bit in osc_clk
   * - link_enable[3:0]
     - in
     - CONTROL bits 3:0, through sync_bit in osc_clk
   * - age_toggle
     - out
     - Flips every 1,024 cycles
   * - relay_drive[3:0]
     - out
     - To the pins, 1 energizes the relay of link e
   * - fault_n
     - out
     - To the pin, low while a trip is latched or in reset
   * - trip_cause[3:0][3:0]
     - out
     - Cause bits of link e
   * - trip
     - out
     - Any link tripped

TICK_BITS (10) sets the tick at 2 ** TICK_BITS cycles. Leave it at 10 in the
image. A unit testbench can lower it to shorten its runs.

Clearing a trip
---------------

You clear the trip of link e by writing CONTROL bit e to 0 and then back to 1.
The watchdog clears the cause bits at the edge at which it sees the bit rise,
and checks the conditions again at the same edge, so a cause that persists
trips the link again at once. You must read WATCHDOG first if you want the
causes, because they are lost with the trip.

A low enable bit alone does not clear a trip. CONTROL returns to zero when the
PLL domains restart after a lock loss or a board reset, and the trip, its
causes and fault_n survive that until you enable the link again. The bit
must be 0 for two osc_clk periods to be seen, about 1 us, and two register
writes over SPI are always further apart than that.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x7200
     - WATCHDOG
     - read
     - Cause bits 3 to 0 of link e in bits 4e+3 to 4e. Bits 31:16 read as
       zero.

Crossings
---------

The top level brings every signal between the watchdog and the other domains
through sync_bit. Each is a level whose bits are independent. A read of
WATCHDOG while causes are being set can show some of the new bits and not yet
the others, but never a bit that is not set.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Used by
   * - age_toggle
     - osc_clk
     - engine_clk and core_clk
     - stall_monitor, direction_monitor
   * - engine_stalled[3:0]
     - engine_clk
     - osc_clk
     - watchdog
   * - direction_stalled[3:0][1:0]
     - core_clk
     - osc_clk
     - watchdog
   * - link_enable[3:0]
     - host_clk
     - osc_clk
     - watchdog
   * - trip_cause, trip, relay_drive
     - osc_clk
     - host_clk
     - WATCHDOG, INTERRUPT_STATUS bit 1, STATUS bits 19:16

PHY reset
---------

phy_reset_n[0] resets the left PHYs (ports 0 to 3) and phy_reset_n[1] the
right PHYs (ports 4 to 7). Each is low while host_power_reset is high and
while CONTROL bit 16 (left) or 17 (right) is set. host_power_reset is the host
domain reset that clock_reset raises from configuration until the PLL domains
run, and again for a board reset or a PLL lock loss. Both PHYs are therefore
held in reset from configuration and through every board reset and lock loss,
and they leave it when the host domain does, because CONTROL then reads 0. Each
pin is driven from a host_clk register that is 0 from configuration and is
loaded with 0 while host_power_reset is high, so the pin cannot glitch. You can
hold a side's PHYs in reset for as long as they need by setting its CONTROL
bit and clearing it later.

A reset of the host domain alone (CONTROL bit 15) does not pull phy_reset_n
low. Its 20 host_clk cycles are far shorter than the reset pulse that PHYs usually
need, and the links must keep their PHYs through it, as the reset table
(Resets, Reset of one domain alone) requires.

PHY management
--------------

One mdio_master per side sends IEEE 802.3 clause 22 management frames on
phy_mdc and phy_mdio. MDC is host_clk divided by 22, about 2.27 MHz. It is high
for 11 cycles (220 ns) and low for 11 (220 ns), and it runs all the time outside
a host domain reset, also between frames. With the reference 100 ppm fast a
phase lasts 219.98 ns and a period 439.96 ns, which leaves the PLL's jitter
about 40 ns against the 400 ns period and 60 ns against the 160 ns phases of
clause 22. The divider's phase enables are outputs of the unit.
mdc_rise is high for the one host_clk cycle before the edge at which mdc rises,
and mdc_fall for the one before the edge at which it falls.

A host domain reset from any cause (CONTROL bit 15, a board reset or a PLL lock
loss) never shortens an MDC phase. If the reset lands in a high phase, that
phase runs its full 11 cycles, and MDC then rests low for as long as the reset
lasts. After the release MDC stays low for 11 more cycles before its first rise.
Every high phase therefore lasts 11 cycles and every low phase at least 11,
which clause 22 allows, because it sets no maximum for either. The reset
releases MDIO at once and abandons the management frame in progress, and busy,
read_data and turnaround_error read 0 after it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Write frame
     - Read frame
   * - Preamble
     - 32
     - Ones
     - Ones
   * - Start
     - 2
     - 01
     - 01
   * - Opcode
     - 2
     - 01
     - 10
   * - PHY address
     - 5
     - phy
     - phy
   * - Register address
     - 5
     - register_number
     - register_number
   * - Turnaround
     - 2
     - 10
     - Released, the PHY drives the second bit to 0
   * - Data
     - 16
     - write_data, bit 15 first
     - From the PHY, bit 15 first

A start pulse while busy is low takes the fields and raises busy at the next
edge. A start while busy is high is ignored. The first bit goes out 1 to 22
cycles after the edge that takes start, at the first data step of the
divider, and the 64 bits take 1,408 cycles. busy falls 1,409 to 1,430 cycles
after that edge, one MDC period after the last bit began, and a write releases
MDIO at the same edge. After a read, read_data takes the 16 data bits at that same edge and keeps them until
the next read ends. turnaround_error is updated at the same edge. It is 1 when
MDIO was high at the MDC rise that takes the second turnaround bit, which the
PHY must drive low. A read of an absent PHY finds MDIO at its pull-up, so it
returns 0xFFFF with turnaround_error set.

MDIO changes one host_clk cycle after MDC falls and is sampled as MDC rises.
A read bit is taken at the edge at which mdc rises, from a two-flop synchronizer
on the pin whose first stage is the input register of the I/O cell. mdc and the
MDIO output leave from the output registers of their I/O cells. The parameter
IO_REGISTERS (default 1) marks these registers for the I/O cells. The timing below is in host_clk cycles at the unit's ports, and the
pad delays of mdc and mdio move it by a few nanoseconds.

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - Time
   * - MDIO setup before MDC rises
     - 10
     - 200 ns
   * - MDIO hold after MDC rises
     - 12
     - 240 ns
   * - Read, pin sampled before MDC rises
     - 2
     - 40 ns
   * - Read, pin sampled after the MDC rise that launched the bit
     - 20
     - 400 ns

Clause 22 asks for 10 ns of setup and hold, and lets the PHY drive a read bit
up to 300 ns after MDC rises, which leaves 100 ns for the pads and the board.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x7100, 0x7101
     - MDIO
     - read, write
     - Left and right master. A write carries the data in bits 15:0, the
       register in bits 20:16, the PHY in bits 25:21 and a 1 in bit 26 for a
       read. Every write starts a frame, and a write while the master is busy
       is ignored. A read returns the data of the last read in bits 15:0,
       its turnaround error in bit 30 and busy in bit 31.

.. list-table::
   :header-rows: 1

   * - Port of mdio_master
     - Direction
     - Meaning
   * - clk, reset
     - in
     - host_clk and host_reset
   * - mdc_rise, mdc_fall
     - out
     - Phase enables of MDC
   * - start
     - in
     - Pulse, send a frame
   * - read
     - in
     - 1 read, 0 write
   * - phy[4:0], register_number[4:0], write_data[15:0]
     - in
     - Frame fields, taken with start
   * - busy
     - out
     - A frame is pending or on the wire
   * - read_data[15:0]
     - out
     - Data of the last read
   * - turnaround_error
     - out
     - The second turnaround bit of the last read was high
   * - mdc
     - out
     - To phy_mdc
   * - mdio_out, mdio_drive
     - out
     - Drive phy_mdio with mdio_out while mdio_drive is 1
   * - mdio_in
     - in
     - From phy_mdio, asynchronous

Limits
------

* The watchdog has no input for a domain held in reset. While CONTROL bit 12
  holds the core domain, the direction monitors are in reset and report no
  stall, and an enabled link stays inline without passing traffic. Clear
  link_enable before you hold the core domain in reset. A long engine reset
  does trip, because the frames wait in the rings. A board reset clears
  CONTROL, so it drops the relays without a trip.
* An engine halted by CONTROL bits 11:8 while its link is inline and not in
  logical bypass leaves frames waiting, and its link trips after 2 to 3 ticks.
* A context that waits on the SRAM during the SRAM clear ages like any
  other. Enable the links only after the clear.
* A stall flag that lasts less than one osc_clk period, from a hold of just
  over two tick periods, may or may not trip.
* Nothing watches osc_clk itself. If the oscillator stops, relay_drive keeps
  its last value.
* A PLL output that stops while its LOCK stays high is caught only through the
  ages, and only while frames are waiting.
