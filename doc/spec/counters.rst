Rule counters and policers
==========================

The rule counter unit (module rule_counters) keeps 4,096 counters of 64 bits
in engine_clk. Counter 2r counts the packets and counter 2r + 1 the bytes of
rule r. Rule numbers are below 2,048, so bit 11 of update_rule is ignored.

The two counters of a rule share one memory word of 144 bits, and each
counter is stored as a 72-bit SECDED codeword. The memory (``memory`` in
rule_counters) is 2,048 words of 144 bits in 16 DP16KD block RAMs of
2K x 9. One verdict is therefore one read-modify-write of one word.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Contents
   * - 63:0
     - Packet counter 2r
   * - 71:64
     - Check bits of the packet counter
   * - 135:72
     - Byte counter 2r + 1
   * - 143:136
     - Check bits of the byte counter

The code is a Hsiao (72,64) code. Data bit i has the i-th check column, taken
from the 56 bytes of weight 3 in ascending order and then the first 8 bytes of
weight 5. Check bit j is the XOR of the data bits whose column has bit j set,
so the all-zero word is a codeword. The memory is not cleared by reset. It
holds zero from configuration.

Counting
--------

A rule counts a frame when dispatch applies the frame's verdict, which is when
it passes the verdict to egress (Packet buffer, dispatch and egress,
Verdicts). The verdict carries the frame length beside the rule, and in that
cycle dispatch writes the count (rule and bytes) into the count FIFO of its
link, an async_fifo from core_clk to engine_clk whose read side feeds the
link's update port. Dispatch takes no verdict while the count FIFO cannot take
its count, so no count is refused. A verdict that dispatch discards as stale
is not counted.

The count FIFO is reset only by the power-level resets of its two domains,
core_power_reset on the write side and the counter unit's reset on the read
side. Both come from configuration, a board reset and a PLL lock loss, after
which the rule counters restart at zero. A core or engine reset that the host
requests therefore never loses the count of a verdict that dispatch has
applied, and never counts a frame that the reset faults or loses. A verdict
still in the verdict FIFO at an engine reset is discarded uncounted, and the
sweep faults its frame, which dispatch counts with the faulted frames of the
link (register 0x0300 + 16 x engine + 3).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - engine_clk
   * - reset
     - in
     - 1
     - Synchronous reset, asserted by configuration, a board reset and a PLL
       lock loss only
   * - update_valid, update_rule, update_bytes
     - in
     - 4 x (1, 12, 11)
     - One update per link and cycle from the link's count FIFO, with no
       ready. It adds 1 to counter 2r and update_bytes to counter 2r + 1,
       where r is update_rule bits 10:0.
   * - host_valid, host_ready
     - in, out
     - 1, 1
     - Host handshake. You hold host_valid and the operation fields until
       host_ready is 1. host_ready depends on host_valid in the same cycle.
   * - host_clear, host_index
     - in
     - 1, 12
     - 1 clears counter host_index to zero, 0 reads it
   * - host_done, host_value
     - out
     - 1, 64
     - Pulse six cycles after the cycle in which host_ready was 1, with the
       counter value for a read and zero for a clear
   * - ecc_double, ecc_double_index
     - out
     - 1, 12
     - Pulse for every operation that finds a counter it addresses damaged,
       with the counter number latched until the next pulse
   * - ecc_single_count
     - out
     - 16
     - Corrected single-bit errors, saturating at 65,535
   * - update_overflow
     - out
     - 1
     - Set when an update was dropped because its queue was full. It stays
       set until reset and must never be set.

Update queues
-------------

Every update is registered for one cycle and then written into its engine's
queue of 32 entries in distributed RAM. A round-robin arbiter takes one
operation per cycle from the four queues and the host, starting after the
requester served last, so a requester that waits is served at least once in
every five cycles.

At line rate a link applies a verdict every 336 ns, one update in 26.9
cycles, and the four links together use 15 % of the 80 million operations a
second. The queues are sized for bursts. A link holds at most 16 frames
between dispatch and verdict, one per slot, and its count FIFO gives at most
one update a cycle, so at most 16 updates can arrive from it in consecutive
cycles. The count FIFO delays counts but adds none. Every further update needs
a newly dispatched frame, and a link dispatches a 64-byte frame at most once in
24 core_clk cycles, which is 15.4 engine_clk cycles. In any n cycles a queue
therefore takes at most min(n, 16 + ceil(n / 15.4)) updates and gives up at
least floor(n / 5) while it is not empty. The difference is largest at n = 16
to 25 and never exceeds 15 entries, so a queue of 32 entries holds more than
twice the worst burst.

An update that finds its queue full is dropped and sets update_overflow. A
full queue refuses an update even in a cycle in which it frees an entry,
because the grant is kept out of the push path.

Pipeline and forwarding
-----------------------

Cycle g is the cycle in which the arbiter chooses the operation (host_ready is
1 in that cycle for a host operation).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - g
     - Round-robin choice
   * - g + 1
     - Operation registered, word address presented to the block RAM
   * - g + 2
     - Word read
   * - g + 3
     - Both codewords decoded and corrected. The word index is compared with
       the five operations ahead.
   * - g + 4
     - Newest value chosen, increment added
   * - g + 5
     - Check bits formed
   * - g + 6
     - Word written at the end of the cycle. host_done, host_value,
       ecc_double and ecc_single_count show the operation.

The read at the end of cycle g + 1 misses the writes of the operations chosen
in cycles g - 5 to g - 1, the last of them in the same edge. In cycle g + 4
the operation takes the value of the nearest of these five that has the same
word, or the corrected word from memory when none has. The comparison is made
one cycle earlier and registered, so the choice costs one level of logic in
front of the adder. An update whose update_valid is 1 in cycle u is chosen in
cycle u + 2 at the earliest, and its word is in memory after the end of cycle
u + 8. Operations take effect in the order in which they are chosen, at any
distance.

ECC
---

Every operation decodes both codewords of its word, whichever counter it
addresses, and writes the word back.

A single-bit error is corrected, written back with fresh check bits and
counted in ecc_single_count. A half whose value comes from an operation ahead
or that is being cleared is not checked, so its stale copy is never counted.

A syndrome that matches no column (two errors, or three or more) marks the
half as damaged. A damaged half is never written, so the memory keeps the word
that shows the error. If the operation addresses that counter (an update
addresses both, a host operation one), ecc_double pulses in cycle g + 6 and
ecc_double_index takes the counter number. When both halves are damaged, one
pulse is given and the packet counter 2r is latched. An operation that takes
the value of a damaged half from an operation ahead treats its own half as
damaged, so every operation on the counter keeps reporting until it is
repaired. The increment of an update to a damaged half is lost. A host read
of a damaged counter returns 0xFFFF_FFFF_FFFF_FFFF. A host clear writes zero
with good check bits and repairs the counter.

Host operations
---------------

A host read returns the 64-bit value left by every operation chosen before it
and by none chosen after it, so the two 32-bit halves that the register block
serves are always consistent. A host clear is one operation on the 64-bit
counter and leaves the other counter of the word as it was. The register
block (RULE_COUNTER in the register map) reads counter n / 2 when you read the
low word at the even address n and latches the high word for the odd address.
A write to the low word clears the counter.

Reset
-----

reset clears the queues, the pipeline, ecc_double_index, ecc_single_count and
update_overflow. Updates in the queues or the pipeline are lost, and a write
in its last cycle is not made. The counters keep their values, because the
unit is not reset by a core or engine reset (design review row T8). While
reset is 1, host_ready is 0 and nothing is done. reset gates host_ready alone
and not the round-robin choice, because its copy sits far from the unit and
through the choice it reached the issue register and every queue count. A
choice made while reset is 1 is discarded, since every register that takes it
is reset in that cycle. An update or host operation
in the first cycle after reset is taken.

Policers
--------

The sixteen policers (module policers) are single-rate token buckets in
engine_clk. They sit inside rule_tables and are reached through the engines'
table request ports and a host port of rule_tables. Each policer p has four
fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - shift
     - 5
     - Rate, 2^-shift bytes per core_clk tick of 8 ns (shift 10 gives 122 kB/s)
   * - burst
     - 32
     - Largest credit in bytes
   * - credit
     - 32
     - Bytes that may pass now
   * - stamp
     - 32
     - Arrival stamp of the last frame that refilled the bucket

A POLICE request carries the policer number (key bits 3:0), the frame length
(DLEN bits 10:0) and the arrival stamp. It is applied as follows, with 32-bit
modular subtraction:

* interval = request stamp - stamp. If interval bit 31 is 1, the request is
  older, interval counts as 0 and stamp is kept. Otherwise stamp takes the
  request stamp.
* credit = min(burst, credit + (interval >> shift)), with no wrap.
* If credit >= length, the frame passes and credit falls by length.
  Otherwise the frame exceeds and credit is left as it is.

Note that a frame whose stamp is 2^31 ticks (17.2 s) or more after the stored
stamp also counts as older. A policer that has been idle that long gets no
refill until the stamp counter has come round again, unless you write its
stamp.

Reset values
~~~~~~~~~~~~

shift and burst are configuration. They hold their configuration values from
power-up and keep what you write through every reset. Their configuration
values are shift 10 and burst 1,024 for policer 0, so that ARP is limited
without host set-up, and 0 for the others. Policer 0 with burst 0 would drop
every policed frame.

stamp and credit read as zero after every core reset, and an engine reset
alone keeps them. A core reset restarts the stamp counter, so the first frame
after it refills from stamp 0.

Path through the rule tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A police request (table_request_police set) is arbitrated with the lookups
and takes the table RAM cycle of a lookup whose result is not used. The
response comes on the requesting engine's table response port exactly three
cycles after acceptance, the same as a lookup, with data {31'd0, pass}. The
responses to one engine stay in request order and never collide.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Request accepted, its fields registered
   * - 1
     - shift, burst and stamp read, interval formed. stamp and credit read, or
       taken from the slot ahead when that slot writes the same policer.
   * - 2
     - Refill, outcome and credit formed, stamp and credit written
   * - 3
     - table_response_valid of the engine, and the trace of the update

Because stamp and credit are both passed on from cycle 2 to the slot behind,
a request to the same policer in the next cycle sees the previous update.
The stamp is written in cycle 2, from registers, because in cycle 1 the
subtraction that decides the write drove the write enables of the stamp RAM
and of sixteen written flags across the centre, which was among the longest
engine_clk paths. The response still comes three cycles after acceptance.

A host access to the policers (policer_host_valid) takes the lookup stage for
one cycle like a table host access, so no engine is granted in that cycle. It
reads or writes the field at policer_host_address, where bits 5:2 are the
policer and bits 1:0 the field (0 shift, 1 burst, 2 credit, 3 stamp).
policer_host_done pulses three cycles later, with the field on
policer_host_read_data for a read and zero for a write. A host write of shift,
burst is applied in cycle 1 and a write of stamp or credit in cycle 2, so
every access is applied in acceptance order. You must not drive
policer_host_valid in the same cycle as host_write or host_read.

.. list-table::
   :header-rows: 1

   * - Signal of rule_tables
     - Direction
     - Width
     - Meaning
   * - table_request_police
     - in
     - 4 x 1
     - 1 makes the request a policer update. table_request_table is ignored.
   * - table_request_length, _stamp, _seq
     - in
     - 4 x (11, 32, 6)
     - Frame length, arrival stamp and sequence number from the descriptor
   * - policer_host_valid, _write, _address, _write_data
     - in
     - 1, 1, 6, 32
     - Host access to one policer field, one cycle each
   * - policer_host_done, policer_host_read_data
     - out
     - 1, 32
     - Three cycles after policer_host_valid
   * - police_trace_valid
     - out
     - 1
     - One cycle per policer update, in the order the updates are applied
   * - police_trace_index, _stamp, _length, _pass
     - out
     - 4, 32, 11, 1
     - Policer, request stamp, frame length and outcome
   * - police_trace_engine, _port, _seq
     - out
     - 2, 1, 6
     - Frame that made the update

The testbench applies the traced updates to the model's policers in trace
order and uses each outcome for frame (engine, port, seq). Host accesses are
not traced. While engine_reset is 1 no request or host access is taken, and a
request accepted in the three cycles before the reset gets no response and no
trace.

The policers module has the same fields on its own ports (request_valid,
request_index and the request fields in cycle 1, request_pass in cycle 2, the
host port in cycle 1 with host_done in cycle 3). A request and a host access
must never share a cycle, which rule_tables ensures.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Rule counter
     - Updates of one rule from several links, at any distance
     - Every update is applied, in the order the arbiter chooses them
   * - Rule counter
     - A host read and updates of the same counter
     - The read returns the value after the updates chosen before it. An
       update and a host read that wait in the same cycle are ordered by the
       round-robin pointer, so either order is possible.
   * - Rule counter
     - A host clear and updates of the same counter
     - Updates chosen before the clear are lost with it, and updates chosen
       after it count from zero
   * - Rule counter
     - Any operation on a damaged counter
     - The damaged half is not written. An update or a host operation that
       addresses it gives an ecc_double pulse.
   * - Policer
     - Requests to one policer in consecutive cycles
     - Each sees the update of the one before
   * - Policer
     - A host access and engine requests in the same cycle
     - The host access is taken first and the requests are accepted in
       later cycles. A host write is seen by every request accepted after it
       and by none before.
   * - Policer
     - Frames of different flows with stamps out of order
     - An older stamp counts as a zero interval and keeps the stored stamp.
       The trace gives the order in which the updates were applied.

Size and speed
--------------

The figures are from yosys synth_ecp5 -nowidelut and nextpnr-ecp5
--out-of-context --speed 8 --freq 107, a third above the 80 MHz of
engine_clk. LUTs are the TRELLIS_COMB sites, which include carry and
distributed RAM. The policers are measured inside rule_tables.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - Flip-flops
     - DP16KD
     - Fmax, seeds 1, 2, 3
   * - rule_counters
     - 2,144
     - 1,402
     - 16
     - 108.9, 110.7, 107.3 MHz
   * - rule_tables with the policers
     - 1,338
     - 681
     - 16
     - 114.0, 114.0, 109.6 MHz

Without the policers rule_tables takes 149 LUTs, so the policers take about
1,190, and the counters and policers together about 3,330 against the 3,000
of the budget. The 48 distributed RAM blocks of rule_counters are the update
queues. The counter memory itself is block RAM only. The critical paths are the adder after the forwarding choice
in rule_counters and the credit update in stage 2 of the policers.
