Clock-crossing library
======================

Every crossing between clock domains uses one of the modules in ``rtl/cdc``,
except the two-flop stages of the clock and reset tree (Clock and reset plan)
and the engine header RAM, which are described under Crossings of the image.
Single bits pass through sync_bit, events through sync_pulse, host register
accesses through sync_handshake and streams through async_fifo. The FIFO and
the handshake are built on a crossing session (sync_session), which closes both
sides whenever either side is reset and opens them again only when both are
out of reset with their pointers at zero.

Every synchronizer stage is named ``stage1``, ``stage2``, ``up_stages``,
``ack_stages`` or ``*_gray_stages`` and carries the attributes ``async_reg``
and ``keep``. yosys keeps them on the packed stages but drops them from the
unpacked ``*_gray_stages`` arrays, and ``keep`` does not stop it from merging
two synchronizers of the same signal. Each ``engine_state`` chain therefore
takes its link's own reset copy (``reset_copy[n].engine_running``), because
chains of ``engine_reset`` itself became one chain whose output crossed the die
to every dispatch. Neither tool treats the stages specially otherwise, so
the flow must bound every path that ends at a first stage. The bound used in this section is that such a path is shorter
than one period of the receiving clock, and that bits launched at one edge
arrive within one period of each other.

sync_bit
--------

sync_bit #(WIDTH) is two flops per bit in the receiving clock. Its ports are
clk, d and q. It has no reset, and it is the only module without one, because
a reset there would invent an edge at release that the source never made. In a
four-state simulation q is unknown until two edges after the source has a
value. Use sync_bit for levels whose bits are independent or Gray coded.

sync_pulse
----------

sync_pulse flips a toggle in the source clock for every source_pulse and turns
each change of the toggle seen in the destination clock into a one-cycle
destination_pulse. Pulses must be at least two destination periods and one
source period apart.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - source_clk, source_reset
     - source
     - Clock and synchronous reset
   * - source_pulse
     - source
     - One event per cycle at 1
   * - destination_clk, destination_reset
     - destination
     - Clock and synchronous reset
   * - destination_pulse
     - destination
     - One cycle per event, 3 or 4 destination cycles after it

A destination reset never makes a pulse, because the destination ignores its
first three cycles after reset. It can lose a pulse that was in flight. A
source reset returns the toggle to zero, which the destination sees as one
pulse if the toggle was one. Use sync_pulse where that is harmless or where you
can mask it, as the MAC does for its drop count.

Crossing session
----------------

Each side of a session has three registers that the other side sees through
two synchronizer stages: up, ack and, in the FIFO, the Gray pointer. A side is
in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - up
     - Transfers
     - Left when
   * - Down (reset value)
     - 0
     - None, pointer zero
     - ack of the other side seen 1 in two consecutive cycles
   * - Up, window filling
     - 1
     - None, pointer zero
     - up of the other side seen 1 for WINDOW (4) consecutive cycles since
       this side's up rose
   * - Open
     - 1
     - Allowed while the other side's up is seen 1
     - up of the other side seen 0, or reset

In every state ack is the registered inverse of the other side's up as this
side sees it, and it is 1 in reset. A side that sees the other side's up fall
stops transferring in the same cycle, returns its pointer to zero at the next
edge and starts its window again, but keeps its own up. A reset is the only way
a side's up falls.

These rules give the behaviour that the resets section requires. A side that
is reset holds up at 0 until the other side has acknowledged seeing it, so the
other side always closes, however short the reset. The ack it waits for must
be seen twice, so a value caught while it changes is not taken. The window
counts only samples taken after this side's own up rose, which is after the
other side acknowledged and returned its pointer to zero, so every pointer
sample used after opening is a fresh one.

The pointers cross in two stages, and the full and empty flags are registered
from the second stage, so a pointer change counts one cycle after an up change
launched at the same edge. A side that is reset changes its up and its pointer
at the same edge, and the other side therefore stops on the up before it could
act on the pointer jump. This is how the FIFO meets the rule that neither side
sees the other's pointer jump.

Each flag is registered for both outcomes of the cycle's transfer, and the
registered transfer picks between them after the flops. The accept and fetch
logic therefore drives no pointer compare. The flags take the same values in
the same cycles as a single registered flag would.

The handshake for a reset of side A alone, with side B staying up, runs as
follows. Edges are counted in the clock of the side named, and each crossing
takes two or three edges of the receiving clock.

.. list-table::
   :header-rows: 1

   * - Edge
     - Side A
     - Side B
   * - A0
     - Reset: up 0, ack 1, pointer 0, closed
     -
   * - B1 to B3
     -
     - Sees A's up at 0 and stops transferring in the same cycle
   * - B2 to B4
     -
     - Pointer 0, ack 1, window restarts, up stays 1
   * - A release, then 3 or 4
     - Sees B's ack at 1 twice and raises up
     -
   * - 2 or 3 more
     -
     - Sees A's up at 1, ack 0, window counts
   * - 4 more
     - Window full, opens at the next edge
     -
   * - 4 more
     -
     - Window full, opens at the next edge

The write side closes within 3 write_clk edges of the first edge of a read
reset, and the read side within 3 read_clk edges of a write reset. A word that
is already at the read port then may still be taken. After the later of the
two releases both sides are open within 16 cycles of the slower clock, which
the model below proves for any ratio of the two clocks. With both clocks at
125 MHz the testbench measures 12 to 14 cycles. No transfer is accepted on
either side until both sides are open, so a write or read in the first cycle
after a reset ends is refused and must be repeated.

When a receive clock stops, its side freezes with up at 1, so the other side
stays open and can drain what was written. The clock monitor resets the
receive side when the clock comes back, and the session then closes and
reopens as above. The MAC handles the frame that was open, as its section
describes.

async_fifo
----------

async_fifo #(WIDTH, ADDR_WIDTH, BLOCK_RAM) holds 2^ADDR_WIDTH words of WIDTH
bits. The pointers have ADDR_WIDTH + 1 bits and cross in Gray code.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - write_clk, write_reset
     - write
     - Clock and synchronous reset
   * - write_enable, write_data
     - write
     - The word is taken at an edge where write_enable is 1 and write_full is 0
   * - write_full
     - write
     - 1 while full, while the session is not open, and during write_reset
   * - write_free
     - write
     - Free words, 0 while write_full is 1. It lags reads by up to one more
       cycle than write_full, so it can read low but never high.
   * - read_clk, read_reset
     - read
     - Clock and synchronous reset
   * - read_valid, read_data
     - read
     - First word fall through. read_data holds the oldest word while
       read_valid is 1.
   * - read_enable
     - read
     - Takes the word at an edge where read_valid is 1

With BLOCK_RAM set the words are held in inferred block RAM, one DP16KD for up
to 512 words of 36 bits, and read_data is the block RAM output, about 4.3 ns
after read_clk on grade 8. Register it before any logic. With BLOCK_RAM clear
the words are held in distributed RAM and read_data is a flop, cleared by
read_reset. A word taken at the write side reaches read_valid 4 or 5 read
cycles later. Words left in the FIFO when it closes are discarded, which is
what the resets section calls a reset as a unit.

sync_handshake
--------------

sync_handshake #(WIDTH, RESPONSE_WIDTH) carries one request at a time from a
source clock to a destination clock and brings a response back. The request
and response buses are held stable while the four-phase request and
acknowledge cross, so only the two flags are synchronized.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - source_valid, source_ready, source_data
     - source
     - A request is taken at an edge where both flags are 1
   * - source_done, source_error, source_response
     - source
     - One cycle at the end of each request. With source_error 1 the
       destination was in reset and the response is not valid.
   * - destination_start, destination_data
     - destination
     - destination_start is one cycle. destination_data holds the request
       until the next start.
   * - destination_done, destination_response
     - destination
     - The access is over, with its response, in one cycle

A request that finds the destination in reset, or whose destination is reset
before it answers, ends with source_error. A request made while the session is
reopening waits for it. A source reset abandons the request in progress. The
destination may still carry out a request it had already started, but its
response is dropped. The internal buses held_data and held_response are not
reset, because the other side may still be taking a value launched just before
a reset. They are unknown in a four-state run until the first request, but
every output is reset.

Crossings of the image
----------------------

``tools/flow/cdc_check.py`` lists every register-to-register path between two
clocks in the synthesized netlist of the whole image and matches each one with
a kind below. It finds the clock of every flip-flop, block RAM port,
distributed RAM write port and DDR cell by following its clock net back through
the DCCA buffers to a PLL output, the OSCG or a clock pin, so a clock made in
logic is refused. It then follows every clocked input back through logic to the
registers that launch it. A path from a pin or from a PLL lock output is not a
register path and is not listed.

The two-flop kinds are found by their structure. The first stage must be fed
from exactly one flip-flop of the other clock, either directly or through a
LUT whose only input is that flip-flop (an inverter cannot glitch), and only
flip-flops of its own clock may read it. The name of the stage then tells the
kinds apart, and a Gray pointer stage must be fed from the Gray pointer of its
own FIFO. The held buses and the RAM crossings are found by their instance
path. Any other path between two clocks is a defect, and the check fails and
names it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Where
     - Bound on the routed delay
   * - Two-flop synchronizer
     - ``stage1`` of sync_bit, and the ``*_sync`` stages of clock_reset
     - One destination period
   * - Reset handshake
     - ``up_stages`` and ``ack_stages`` of sync_session
     - One destination period
   * - Handshake flag
     - ``request_crossing`` and ``acknowledge_crossing`` of sync_handshake
     - One destination period
   * - Pulse toggle
     - ``crossing`` of sync_pulse
     - One destination period
   * - Gray pointer
     - ``*_gray_stages[0]`` of async_fifo, fed from ``*_pointer_gray``
     - One destination period for every bit, and for the skew of the bus
   * - Held bus
     - ``held_data`` to ``destination_data`` and ``held_response`` to
       ``source_response`` of one sync_handshake
     - Two destination periods
   * - FIFO distributed RAM
     - ``distributed.words`` to ``read_data`` of one async_fifo
     - Two read periods
   * - FIFO block RAM
     - ``block.words`` of an async_fifo
     - None, the crossing is inside the block RAM
   * - Header RAM
     - ``engine.headers.words`` of each link
     - None, the crossing is inside the block RAM

A held bus is loaded at the edge that raises its flag, and the other side
takes it at the third of its own edges after the flag changes, so the bus has
two full destination periods to settle. A FIFO word is written at the edge
that moves the write pointer, and the read side uses it only after the pointer
has passed two stages and the registered empty test, which leaves the same two
periods.

The header RAM is not a library module, and its crossing is safe by the order
of dispatch. Dispatch writes the last word of a slot at least one core_clk
cycle before the slot's descriptor enters the descriptor FIFO, and the
descriptor reaches the engine 4 or 5 engine_clk cycles later, so the engine
never reads a slot word that is less than 50 ns old. This check does not prove
that order. The top-level testbench asserts it at the RAM's ports instead:
every read of a slot whose context holds a frame must come at the fourth
engine_clk edge after the slot's last write or later (Verification, Checks).

For the bound, the check reads the SDF that nextpnr writes with ``--sdf`` on
the routed design. Along every routed path from a source register to the
destination pin it adds the clock-to-output time of the source, the cell and
interconnect delays and the setup time of the pin, taking the largest figure
of each delay for the longest path and the smallest for the shortest. The skew
of a bus is the longest path of its slowest bit minus the shortest path of its
fastest bit. The following are left out:

* Clock insertion delay and skew on the global networks, which nextpnr writes
  as zero, so a skew between the destination flip-flops of one bus is not seen.
* A fast corner. The smallest figures of nextpnr's delay model are the only
  short-path data.
* The write-to-output time of distributed RAM, which nextpnr does not model.
  The FIFO distributed RAM figure starts at the RAM output.
* Block RAM crossings, which have no routed path.

As a check on the list and on the method, every register path between two
clocks that nextpnr reports in its JSON report must be in the list, and its
delay there must agree with the SDF figure within 0.05 ns.

``make pnr`` runs the check after the hold check and fails on an unmatched
crossing, a bound exceeded, a routed path missing from the SDF or a
disagreement with the nextpnr report. It writes the full list, with the
figures of every bit of a multibit crossing, into ``cdc.txt`` in the run
folder.

The count FIFO of each link (``link[n].count_fifo``) carries the counts of
applied verdicts from core_clk to engine_clk. It is an async_fifo in
distributed RAM, so its crossings are of three kinds: Gray pointer for both
pointers, Reset handshake for both sessions and FIFO distributed RAM for the
count word. Unlike the descriptor and verdict FIFOs, it is reset only by
core_power_reset on its write side and by the counter unit's reset on its read
side, so its session stays open through every core or engine reset that the
host requests (Rule counters and policers, Counting).

The crossings of the image follow. A name with ``[n]`` stands for the copies
in each link or port. The table is generated from the netlist of ``make
synth``, and when the netlist changes you regenerate it with
``python3 tools/flow/cdc_check.py build/synth/kenema_acl.json --update-doc
doc/spec/cdc.rst``.

.. Crossing table, generated by tools/flow/cdc_check.py --update-doc. Do not edit.

.. list-table::
   :header-rows: 1

   * - Destination
     - Source
     - Clocks
     - Copies
     - Bits
     - Kind
     - Path
   * - ``core_reset_sync.stage1``
     - ``clocks.core_domain.running``
     - core_clk to engine_clk
     - 1
     - 1
     - Two-flop synchronizer
     - one-input LUT
   * - ``link[n].count_fifo.read_data``
     - ``link[n].count_fifo.distributed.words.0.0 and others``
     - core_clk to engine_clk
     - 4
     - 22
     - FIFO distributed RAM
     - RAM output
   * - ``link[n].count_fifo.read_session.ack_stages``
     - ``link[n].count_fifo.write_session.local_ack``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].count_fifo.read_session.up_stages``
     - ``link[n].count_fifo.write_session.local_up``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].count_fifo.write_gray_stages[0]``
     - ``link[n].count_fifo.write_pointer_gray``
     - core_clk to engine_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``link[n].descriptor_fifo.read_data``
     - ``link[n].descriptor_fifo.distributed.words.0.0 and others``
     - core_clk to engine_clk
     - 4
     - 103
     - FIFO distributed RAM
     - RAM output
   * - ``link[n].descriptor_fifo.read_session.ack_stages``
     - ``link[n].descriptor_fifo.write_session.local_ack``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].descriptor_fifo.read_session.up_stages``
     - ``link[n].descriptor_fifo.write_session.local_up``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].descriptor_fifo.write_gray_stages[0]``
     - ``link[n].descriptor_fifo.write_pointer_gray``
     - core_clk to engine_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``link[n].engine.headers.words.0.0``
     - write port
     - core_clk to engine_clk
     - 4
     - 36
     - Header RAM
     - inside the block RAM
   * - ``link[n].verdict_fifo.read_gray_stages[0]``
     - ``link[n].verdict_fifo.read_pointer_gray``
     - core_clk to engine_clk
     - 4
     - 6
     - Gray pointer
     - direct
   * - ``link[n].verdict_fifo.write_session.ack_stages``
     - ``link[n].verdict_fifo.read_session.local_ack``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].verdict_fifo.write_session.up_stages``
     - ``link[n].verdict_fifo.read_session.local_up``
     - core_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``host.core_bridge.acknowledge_crossing.stage1``
     - ``host.core_bridge.acknowledge``
     - core_clk to host_clk
     - 1
     - 1
     - Handshake flag
     - direct
   * - ``host.core_bridge.source_response``
     - ``host.core_bridge.held_response``
     - core_clk to host_clk
     - 1
     - 32
     - Held bus
     - direct
   * - ``host.core_bridge.source_session.ack_stages``
     - ``host.core_bridge.destination_session.local_ack``
     - core_clk to host_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.core_bridge.source_session.up_stages``
     - ``host.core_bridge.destination_session.local_up``
     - core_clk to host_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host_status.stage1``
     - ``clocks.receive[n].monitor.present``
     - core_clk to host_clk
     - 1
     - 8
     - Two-flop synchronizer
     - direct
   * - ``stall_sync.stage1``
     - ``link[n].direction_ages.direction_stalled``
     - core_clk to osc_clk
     - 1
     - 8
     - Two-flop synchronizer
     - direct
   * - ``clocks.receive[n].monitor.echo_sync``
     - ``clocks.receive[n].monitor.echo``
     - core_clk to rx_clk[n]
     - 8
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.receive[n].rx_domain.enable_sync``
     - ``clocks.receive[n].monitor.present``
     - core_clk to rx_clk[n]
     - 8
     - 1
     - Two-flop synchronizer
     - direct
   * - ``port[n].mac_rx.fifo.read_gray_stages[0]``
     - ``port[n].mac_rx.fifo.read_pointer_gray``
     - core_clk to rx_clk[n]
     - 8
     - 10
     - Gray pointer
     - direct
   * - ``port[n].mac_rx.fifo.write_session.ack_stages``
     - ``port[n].mac_rx.fifo.read_session.local_ack``
     - core_clk to rx_clk[n]
     - 8
     - 1
     - Reset handshake
     - direct
   * - ``port[n].mac_rx.fifo.write_session.up_stages``
     - ``port[n].mac_rx.fifo.read_session.local_up``
     - core_clk to rx_clk[n]
     - 8
     - 1
     - Reset handshake
     - direct
   * - ``link[n].count_fifo.read_gray_stages[0]``
     - ``link[n].count_fifo.read_pointer_gray``
     - engine_clk to core_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``link[n].count_fifo.write_session.ack_stages``
     - ``link[n].count_fifo.read_session.local_ack``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].count_fifo.write_session.up_stages``
     - ``link[n].count_fifo.read_session.local_up``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].descriptor_fifo.read_gray_stages[0]``
     - ``link[n].descriptor_fifo.read_pointer_gray``
     - engine_clk to core_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``link[n].descriptor_fifo.write_session.ack_stages``
     - ``link[n].descriptor_fifo.read_session.local_ack``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].descriptor_fifo.write_session.up_stages``
     - ``link[n].descriptor_fifo.read_session.local_up``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].engine_state.stage1``
     - ``link[n].engine_idle_source, reset_copy[n].engine_running``
     - engine_clk to core_clk
     - 4
     - 2
     - Two-flop synchronizer
     - one-input LUT
   * - ``link[n].verdict_fifo.read_data``
     - ``link[n].verdict_fifo.distributed.words.0.0 and others``
     - engine_clk to core_clk
     - 4
     - 36
     - FIFO distributed RAM
     - RAM output
   * - ``link[n].verdict_fifo.read_session.ack_stages``
     - ``link[n].verdict_fifo.write_session.local_ack``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].verdict_fifo.read_session.up_stages``
     - ``link[n].verdict_fifo.write_session.local_up``
     - engine_clk to core_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``link[n].verdict_fifo.write_gray_stages[0]``
     - ``link[n].verdict_fifo.write_pointer_gray``
     - engine_clk to core_clk
     - 4
     - 6
     - Gray pointer
     - direct
   * - ``counter_error_sync.crossing.stage1``
     - ``counter_error_sync.toggle``
     - engine_clk to host_clk
     - 1
     - 1
     - Pulse toggle
     - direct
   * - ``engine_fault_sync.crossing.stage1``
     - ``engine_fault_sync.toggle``
     - engine_clk to host_clk
     - 1
     - 1
     - Pulse toggle
     - direct
   * - ``host.engine_bridge.acknowledge_crossing.stage1``
     - ``host.engine_bridge.acknowledge``
     - engine_clk to host_clk
     - 1
     - 1
     - Handshake flag
     - direct
   * - ``host.engine_bridge.source_response``
     - ``host.engine_bridge.held_response``
     - engine_clk to host_clk
     - 1
     - 34
     - Held bus
     - direct
   * - ``host.engine_bridge.source_session.ack_stages``
     - ``host.engine_bridge.destination_session.local_ack``
     - engine_clk to host_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.engine_bridge.source_session.up_stages``
     - ``host.engine_bridge.destination_session.local_up``
     - engine_clk to host_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``stall_sync.stage1``
     - ``link[n].context_ages.engine_stalled``
     - engine_clk to osc_clk
     - 1
     - 4
     - Two-flop synchronizer
     - direct
   * - ``flow_memory.engines[n].requests.read_data``
     - ``flow_memory.engines[n].requests.distributed.words.0.0 and others``
     - engine_clk to sram_clk
     - 4
     - 55
     - FIFO distributed RAM
     - RAM output
   * - ``flow_memory.engines[n].requests.read_session.ack_stages``
     - ``flow_memory.engines[n].requests.write_session.local_ack``
     - engine_clk to sram_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].requests.read_session.up_stages``
     - ``flow_memory.engines[n].requests.write_session.local_up``
     - engine_clk to sram_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].requests.write_gray_stages[0]``
     - ``flow_memory.engines[n].requests.write_pointer_gray``
     - engine_clk to sram_clk
     - 4
     - 3
     - Gray pointer
     - direct
   * - ``flow_memory.engines[n].responses.read_gray_stages[0]``
     - ``flow_memory.engines[n].responses.read_pointer_gray``
     - engine_clk to sram_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``flow_memory.engines[n].responses.write_session.ack_stages``
     - ``flow_memory.engines[n].responses.read_session.local_ack``
     - engine_clk to sram_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].responses.write_session.up_stages``
     - ``flow_memory.engines[n].responses.read_session.local_up``
     - engine_clk to sram_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.to_sram.stage1``
     - ``flow_memory.to_sram.d``
     - engine_clk to sram_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.core_domain.request_sync``
     - ``clocks.core_domain.request``
     - host_clk to core_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``core_configuration.stage1``
     - ``host.control, host.fault_action``
     - host_clk to core_clk
     - 1
     - 8
     - Two-flop synchronizer
     - direct
   * - ``host.core_bridge.destination_data``
     - ``host.core_bridge.held_data``
     - host_clk to core_clk
     - 1
     - 17
     - Held bus
     - direct
   * - ``host.core_bridge.destination_session.ack_stages``
     - ``host.core_bridge.source_session.local_ack``
     - host_clk to core_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.core_bridge.destination_session.up_stages``
     - ``host.core_bridge.source_session.local_up``
     - host_clk to core_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.core_bridge.request_crossing.stage1``
     - ``host.core_bridge.request``
     - host_clk to core_clk
     - 1
     - 1
     - Handshake flag
     - direct
   * - ``engine_configuration.stage1``
     - ``host.control``
     - host_clk to engine_clk
     - 1
     - 4
     - Two-flop synchronizer
     - direct
   * - ``host.engine_bridge.destination_data``
     - ``host.engine_bridge.held_data``
     - host_clk to engine_clk
     - 1
     - 49
     - Held bus
     - direct
   * - ``host.engine_bridge.destination_session.ack_stages``
     - ``host.engine_bridge.source_session.local_ack``
     - host_clk to engine_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.engine_bridge.destination_session.up_stages``
     - ``host.engine_bridge.source_session.local_up``
     - host_clk to engine_clk
     - 1
     - 1
     - Reset handshake
     - direct
   * - ``host.engine_bridge.request_crossing.stage1``
     - ``host.engine_bridge.request``
     - host_clk to engine_clk
     - 1
     - 1
     - Handshake flag
     - direct
   * - ``osc_configuration.stage1``
     - ``host.control``
     - host_clk to osc_clk
     - 1
     - 4
     - Two-flop synchronizer
     - direct
   * - ``clocks.engine_drain.request_sync``
     - ``clocks.engine_request``
     - host_clk to sram_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.sram_domain.request_sync``
     - ``clocks.reset_request_sram``
     - host_clk to sram_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``age_toggle_core_sync.stage1``
     - ``relay_watchdog.age_toggle``
     - osc_clk to core_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.core_power_domain.enable_sync``
     - ``clocks.pll_domains_up``
     - osc_clk to core_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.monitor_domain.enable_sync``
     - ``clocks.cold``
     - osc_clk to core_clk
     - 1
     - 1
     - Two-flop synchronizer
     - one-input LUT
   * - ``age_toggle_engine_sync.stage1``
     - ``relay_watchdog.age_toggle``
     - osc_clk to engine_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.engine_power_domain.enable_sync``
     - ``clocks.pll_domains_up``
     - osc_clk to engine_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.host_power_domain.enable_sync``
     - ``clocks.pll_domains_up``
     - osc_clk to host_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``host_status.stage1``
     - ``clocks.reference_monitor.present and others``
     - osc_clk to host_clk
     - 1
     - 22
     - Two-flop synchronizer
     - direct
   * - ``clocks.reference_monitor.echo_sync``
     - ``clocks.reference_monitor.echo``
     - osc_clk to ref_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.receive[n].rx_domain.request_sync``
     - ``clocks.cold``
     - osc_clk to rx_clk[n]
     - 8
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.sram_domain.enable_sync``
     - ``clocks.pll_domains_up``
     - osc_clk to sram_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``power_up_sync.stage1``
     - ``clocks.first_start``
     - osc_clk to sram_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.reference_monitor.toggle_sync``
     - ``clocks.reference_monitor.toggle``
     - ref_clk to osc_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct
   * - ``clocks.receive[n].monitor.toggle_sync``
     - ``clocks.receive[n].monitor.toggle``
     - rx_clk[n] to core_clk
     - 8
     - 1
     - Two-flop synchronizer
     - direct
   * - ``port[n].mac_rx.drops.crossing.stage1``
     - ``port[n].mac_rx.drops.toggle``
     - rx_clk[n] to core_clk
     - 8
     - 1
     - Pulse toggle
     - direct
   * - ``port[n].mac_rx.fifo.block.words.0.0``
     - write port
     - rx_clk[n] to core_clk
     - 8
     - 36
     - FIFO block RAM
     - inside the block RAM
   * - ``port[n].mac_rx.fifo.read_session.ack_stages``
     - ``port[n].mac_rx.fifo.write_session.local_ack``
     - rx_clk[n] to core_clk
     - 8
     - 1
     - Reset handshake
     - direct
   * - ``port[n].mac_rx.fifo.read_session.up_stages``
     - ``port[n].mac_rx.fifo.write_session.local_up``
     - rx_clk[n] to core_clk
     - 8
     - 1
     - Reset handshake
     - direct
   * - ``port[n].mac_rx.fifo.write_gray_stages[0]``
     - ``port[n].mac_rx.fifo.write_pointer_gray``
     - rx_clk[n] to core_clk
     - 8
     - 10
     - Gray pointer
     - direct
   * - ``clocks.engine_domain.request_sync``
     - ``clocks.engine_drain.running``
     - sram_clk to engine_clk
     - 1
     - 1
     - Two-flop synchronizer
     - one-input LUT
   * - ``flow_memory.engines[n].requests.read_gray_stages[0]``
     - ``flow_memory.engines[n].requests.read_pointer_gray``
     - sram_clk to engine_clk
     - 4
     - 3
     - Gray pointer
     - direct
   * - ``flow_memory.engines[n].requests.write_session.ack_stages``
     - ``flow_memory.engines[n].requests.read_session.local_ack``
     - sram_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].requests.write_session.up_stages``
     - ``flow_memory.engines[n].requests.read_session.local_up``
     - sram_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].responses.read_data``
     - ``flow_memory.engines[n].responses.distributed.words.0.0 and others``
     - sram_clk to engine_clk
     - 4
     - 38
     - FIFO distributed RAM
     - RAM output
   * - ``flow_memory.engines[n].responses.read_session.ack_stages``
     - ``flow_memory.engines[n].responses.write_session.local_ack``
     - sram_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].responses.read_session.up_stages``
     - ``flow_memory.engines[n].responses.write_session.local_up``
     - sram_clk to engine_clk
     - 4
     - 1
     - Reset handshake
     - direct
   * - ``flow_memory.engines[n].responses.write_gray_stages[0]``
     - ``flow_memory.engines[n].responses.write_pointer_gray``
     - sram_clk to engine_clk
     - 4
     - 5
     - Gray pointer
     - direct
   * - ``flow_memory.to_engine.stage1``
     - ``clocks.engine_drain.drain_request and others``
     - sram_clk to engine_clk
     - 1
     - 3
     - Two-flop synchronizer
     - one-input LUT
   * - ``host_status.stage1``
     - ``flow_memory.sequencer.clearing``
     - sram_clk to host_clk
     - 1
     - 1
     - Two-flop synchronizer
     - direct

.. End of the generated crossing table

Verification
------------

The session handshake was checked in a Murphi model before its use in the
FIFO (``tb/unit/cdc/async_fifo_reset.m``, ``make model-cdc``). Each side steps
at its own edges in any interleaving, and a bit that changed since the other
side's last edge may be taken as either value once. The model has a 2-word FIFO
and checks every word read against its writer session: no duplicate, no
reorder, no gap, nothing written before a read-side reset, nothing from a
writer session ended by a write-side reset, and nothing written between a read
reset and the writer's close. Reading a slot twice is an error by itself,
because the model undefines each slot when it is read.

.. list-table::
   :header-rows: 1

   * - Run
     - Bounds
     - States
     - Time
     - Result
   * - Data
     - 3 words, 2 resets
     - 5,385,613
     - 76 s
     - No error
   * - Reopening within 16 rounds
     - No words, 2 resets
     - 459,096
     - 5 s
     - No error
   * - Reopening within 16 rounds, outside make
     - No words, 3 resets
     - 1,559,655
     - 483 s
     - No error, and 15 rounds fails
   * - Pointer in 2 stages instead of 3
     - Data run
     - 80,625
     - 1 s
     - Fails, a slot is read twice
   * - Window of 3 instead of 4
     - Data run
     - 347,167
     - 2 s
     - Fails, a slot is read twice

A round is a stretch in which both clocks have ticked at least once, so 16
rounds is at most 16 cycles of the slower clock. The runs leave out three or
more resets with words in flight and runs longer than three words, which take
well over five minutes.

``make test-cdc`` runs ``tb/unit/cdc/cdc_tb.sv`` at seven clock pairs with
1,000 reset episodes each: each side reset alone, both with an offset, a second
reset during the reopening, and each clock stopped for up to 2 us and then
reset at its third edge, as the receive clock monitor does. Two FIFOs (16
words in block RAM, 4 words in distributed RAM), a handshake and a pulse
crossing run side by side. Every word read is checked for duplicates, order,
gaps and staleness, each side is checked to be closed while the other is in
reset, the first word after every reopening must be the first written after
it, and the reopening time is checked against 17 cycles of the slower clock.

.. list-table::
   :header-rows: 1

   * - Write, read clock (ns)
     - Longest reopening, write cycles
     - Longest reopening, read cycles
   * - 8, 12.5
     - 14
     - 12
   * - 12.5, 8
     - 12
     - 14
   * - 8, 8.1
     - 12
     - 12
   * - 8, 20
     - 18
     - 11
   * - 20, 8
     - 11
     - 18
   * - 3, 17
     - 27
     - 10
   * - 17, 3
     - 10
     - 27
