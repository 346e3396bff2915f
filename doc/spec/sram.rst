Rule tables and SRAM controller
===============================

Rule tables
-----------

The rule tables (module rule_tables) hold the eight tables of the
classification section in one memory of 8,192 words of 32 bits, word
1,024 x table + index, built from 16 DP16KD block RAMs. The memory is loaded at
configuration from the file named by the parameter INIT_FILE, which the rule
compiler writes as rules.hex with 8,192 lines of eight hex digits. With
INIT_FILE empty the memory is not initialised.

The unit runs in engine_clk. A round-robin arbiter takes one lookup per cycle
from the four engines, starting after the engine served last. Each lookup reads
word key bits 9:0 of the requested table and returns R as the classification
section defines it, with p = 2 x engine + port in link as the ingress port. A
lookup passes through three registers, so the response is valid exactly three
cycles after the cycle in which the request was accepted, and the responses to
one engine come back in request order.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Request accepted (valid and ready), table and index registered
   * - 1
     - Block RAM read
   * - 2
     - Hit, tag and port mask compared, R registered
   * - 3
     - table_response_valid of the requesting engine is 1

A host access takes the memory for one cycle in place of a lookup. In a cycle
with host_write or host_read set, no engine is granted. A host read returns the
stored word on host_read_data with host_read_valid three cycles later. A lookup
sees the word before or after a host write of it, never a mix. The host port
drives these strobes in engine_clk, one cycle each, and never both at once.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - engine_clk, engine_reset
     - in
     - 1
     - Clock and synchronous reset
   * - table_request_valid, table_request_ready
     - in, out
     - 4 x 1
     - Handshake per engine. Ready depends on the valid bits of all four
       engines and on the host strobes in the same cycle.
   * - table_request_context, _port, _table, _key
     - in
     - 4 x (4, 1, 3, 16)
     - Request fields as the unit interfaces section states
   * - table_response_valid, _context, _data
     - out
     - 4 x (1, 4, 32)
     - Response per engine, with no ready
   * - host_write, host_read, host_address, host_data
     - in
     - 1, 1, 13, 32
     - Host access to word host_address
   * - host_read_valid, host_read_data
     - out
     - 1, 32
     - Host read result

While engine_reset is asserted no request is accepted, no response is given and
host strobes are ignored. A lookup accepted in the three cycles before the reset
gets no response, which is correct because its context is reset with the
engines. The table contents are kept.

SRAM controller
---------------

The SRAM controller (module sram_controller) connects the four engines to a
512K x 36 pipelined, no-turnaround synchronous SRAM at 100 MHz. Each engine has
a request queue from engine_clk into sram_clk and a response queue back. Both
are async_fifo instances in distributed RAM, with four entries for requests
(five with the queue's output register) and sixteen for responses. In sram_clk,
a round-robin choice among the four queue outputs picks the operation of the
next cycle, and at most one operation starts per cycle. The choice is
registered, so an engine can start an operation at most every other cycle. The
registered slot holds the chosen engine as one-hot flags, with one flag for a
read and one for a write, and the choice is formed as a one-hot grant. The
eligibility of an engine, the turnaround rules and the pop of the chosen queue
then need no decode of an engine number, and the write flag of the next slot is
an OR of four terms. The
SRAM address is the engine number in bits 18:17 and the 17-bit request address
below it, so every engine stays in its own link region.

An operation issued at sram_clk edge k is seen by the SRAM at the next rising
edge of its own clock, which is half a period later because the clock is
forwarded inverted.

.. list-table::
   :header-rows: 1

   * - sram_clk edge
     - Write
     - Read
   * - k - 1
     - Operation chosen
     - Operation chosen
   * - k
     - Address, CE_n and WE_n registers loaded
     - Address and CE_n registers loaded
   * - k + 2
     - Write data and its parity in the data registers, data bus enable on
     - Read data captured at the falling edge after k + 2
   * - k + 3
     - Data bus enable off, unless another write follows
     - Captured word moved into the rising-edge domain
   * - k + 4
     -
     - Parity checked in the response registers
   * - k + 5
     -
     - Response written into the response queue

A lone read is answered 175 to 188 ns after its request was accepted, with the
two clocks in any phase. Most of that time is spent in the two queue crossings.

The data bus enable is registered in the tristate register of each data pad's
I/O cell, so it reaches every pad a fixed 3 to 4 ns after its clock edge, and
it is on in exactly the cycle that carries the write data. A write is not chosen
until two cycles have passed without a read, so a read issued at edge k is
followed by a write at edge k + 3 at the earliest. By the SRAM budget of the
interface timing section one idle cycle would be enough, but with none the
enable would turn on 0.06 ns (grade 8) or 0.24 ns (grade 7) before the SRAM has
released the read data. A read follows a write after one idle cycle, and reads
follow reads and writes follow writes with no gap. A read is chosen only while
the engine's response queue has eight free entries, so a response never finds
its queue full. At full load with 30 % writes, the unit test measures 0.76
operations per SRAM cycle. The worst mix of the classification program, two reads and one write per frame
with every write behind a read, gives three operations in six cycles, 50
million a second against the 35.7 million that the budgets section requires.

Every write stores even byte parity in bits 35:32, bit 32 + i over data byte i.
Every read checks it, and a mismatch sets sram_response_error with the data as
read. One engine's operations are performed in request order, and its responses
return in that order. A read after a write to the same address by the same
engine returns the written word, because the SRAM returns the late-written data
to a following read of that address. This is assumed of the SRAM part.

The other SRAM pins are fixed while the domain runs. BW_n is low, because every
write stores the whole word. ADV/LD_n is low, so every cycle loads a new address
or a deselect. OE_n is low while the domain runs and high in reset. In reset,
CE_n and WE_n are high and the data bus is released. The address pins keep
their value between operations. Every pin register resets synchronously, and
the control registers power up deselected because their reset value is their
configuration value.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - engine_clk, engine_reset
     - in
     - 1
     - Engine clock and reset, shared by the four engines
   * - sram_clk, sram_reset
     - in
     - 1
     - SRAM domain clock and reset
   * - sram_request_valid, _ready, _write, _address, _data, _tag
     - in, out, in
     - 4 x (1, 1, 1, 17, 32, TAG_WIDTH)
     - Requests per engine as the unit interfaces section states
   * - sram_response_valid, _tag, _data, _error
     - out
     - 4 x (1, TAG_WIDTH, 32, 1)
     - Responses per engine, with no ready
   * - sram_drain_request, sram_drain_done
     - in, out
     - 1
     - SRAM drain handshake with clock_reset, in sram_clk
   * - engine_drain_request, engine_drain_done
     - in, out
     - 1
     - Engine drain handshake with clock_reset, in sram_clk
   * - sram_clear_request
     - in
     - 1
     - In sram_clk. When it is 1 in the last cycle of an SRAM reset, the
       controller clears the SRAM after the reset.
   * - sram_clear_busy
     - out
     - 1
     - In sram_clk, 1 while the clear runs
   * - host_request_valid
     - in
     - 1
     - Reserved arbitration input for host SRAM accesses, not used yet. Tie
       it to 0.
   * - sram_addr, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n
     - out
     - 19, 4, 1, 1, 1, 1
     - SRAM pins
   * - sram_dq_out, sram_dq_drive_next, sram_dq_in
     - out, out, in
     - 36, 1, 36
     - Data bus. sram_dq_drive_next is 1 in the cycle before the one in
       which sram_dq must carry sram_dq_out. The top level connects all three
       to tristate_pad, which registers the enable once per pad and returns
       the pads on sram_dq_in.

The parameter TAG_WIDTH is 4, as the unit interfaces section gives the tag. It
becomes 5 when the host port is built, because the host is requester 16 of the
lock table. The top level also instantiates sram_clock_out on sram_clk for the
sram_clk pin and tristate_pad (WIDTH 36) on sram_clk and sram_reset for the
sram_dq pins.

SRAM clear
----------

The SRAM powers up with random contents, so its parity is wrong in most words.
When sram_clear_request is 1 in the last cycle of the SRAM reset, the controller
writes zero with good parity to all 524,288 words from word 0, one per cycle,
which takes 5.24 ms. Engine requests wait in their queues meanwhile and are
served after the clear. sram_clear_busy is 1 until the last word is written,
and you must keep the links in bypass until it falls. A drain request of either
kind pauses the clear, so an engine reset delays it and the clear then goes on
from where it stopped.

The top level keeps a clear-pending mark in sram_clk (sram_clear_pending) and
drives sram_clear_request with SRAM_CLEAR and the mark. Configuration sets the
mark, through power_up_osc of clock_reset, and only a clear that has written
the last word removes it. Every SRAM reset that ends while the mark is set
(after a board reset, a PLL lock loss or CONTROL bit 14) therefore starts the
clear again from word 0, and STATUS bit 4 stays 1 until every word has been
written. An SRAM reset after the clear has finished keeps the flow and host
tables. With SRAM_CLEAR = 0 the SRAM is never cleared.

Pin registers in the I/O cells
------------------------------

The address, CE_n, WE_n and write data registers and the read capture register
carry the attribute syn_useioff. yosys keeps the attribute on the flip-flop,
and nextpnr packs such a flip-flop into the IOLOGIC of its pad when it is the
only load or the only driver of the pad. If nextpnr cannot pack a flip-flop
marked in this way, it stops with an error. Out-of-context runs have no pads,
so you set the parameter IO_REGISTERS to 0 for them.

A pin register must not share its input with another flip-flop, because yosys
merges the two and the merged flip-flop has other loads. This is why the address
registers have an enable. Without it, address bits 18:17 would be the same flop
as the engine number of pipeline stage 1.

The data bus enable needs one register per pad, and inferred registers cannot
give it. yosys merges the 36 identical flip-flops into one, and nextpnr puts an
inverter LUT between an inferred tristate enable and its pad. tristate_pad in
rtl/ecp5 therefore instantiates a TRELLIS_FF (REGSET SET, so it resets and
powers up released) and a TRELLIS_IO for each pad, and nextpnr packs each
TRELLIS_FF into the tristate register of its pad's I/O cell. slang cannot read
these two cells from the yosys simulation library, so synthesis reads empty
declarations of them from rtl/ecp5/library ahead of it. Simulation uses the
model of tristate_pad in sim/models. Its driving signal, one bit per pad, is
what the testbenches probe.

The make target pins-centre places and routes a small harness with the
project's SRAM pin constraints and PLL and counts the registers in the I/O cells.
It finds 57 output registers (19 address, CE_n, WE_n and 36 data), 36 input
registers, 36 tristate registers and the ODDRX1F of the clock, and it fails when
any count differs. Set CENTRE_SPEED to 7 or 8 to choose the grade.

Resets
------

Both resets drain the request queues first, as the flow locks section
requires. A drain stops the engine side from accepting requests and, three
engine_clk cycles later, sends an acknowledge back to sram_clk. The controller
keeps serving every request that is already in a queue, writes included, and
returns the read results to the response queues, where the engines take them.
One cycle after the acknowledge has arrived, it waits until the queues and the
pin pipeline are empty. The engine side stays closed until it sees the reset
that follows, because clock_reset drops the drain request in the cycle it
asserts the reset.

.. list-table::
   :header-rows: 1

   * - Drain
     - Done when
     - Then
   * - Engine drain (engine_drain_request)
     - Queues and pipeline empty, engine_drain_done
     - clock_reset asserts engine_reset. The response queues close with the
       engines and lose the results still in them, and the request queues
       reopen after the reset.
   * - SRAM drain (sram_drain_request)
     - Queues and pipeline empty, then three cycles with CE_n high,
       sram_drain_done
     - clock_reset asserts sram_reset. Every queue closes and reopens after
       the reset.

The longest drain in the unit test took 38 cycles. The worst case of the SRAM
drain is 62 cycles, within the 64-cycle timeout of clock_reset:

* 12 cycles for the stop to reach the engine side and the acknowledge to come
  back (two synchronizers, the three-cycle delay and one settling cycle),
* 20 requests left, five per engine, with two idle cycles before each of up to
  ten writes, 40 cycles,
* the registered choice, five cycles for the last read to leave the pipeline,
  three deselected cycles and the done register, 10 cycles.

The engine drain is the same without the three deselected cycles. Every write
that an engine handed over before a drain reaches the SRAM with defined data.

A reset without its drain (a timeout, or the power-up reset) loses the requests
still queued, because each queue is reset as a unit. An engine reset still
cannot deliver an old read result to a new context. The response queue closes
within three cycles of the reset, and a read in the pin pipeline is pushed
either into the closed queue, where it is lost, or before it closes, when it is
cleared with the queue. While the queue is closed it reports no free entry, so
no read is chosen for that engine until it has reopened.

A read that is still outstanding when the SRAM domain resets is answered by the
engine side itself, with sram_response_error set and its tag, in order, one per
cycle. This happens when a result is still in the response queue at the reset,
or when the drain times out.

The drain requests and the SRAM reset are taken into engine_clk, and the
acknowledge into sram_clk, by two-flop synchronizers (sync_bit).

SRAM interface timing budget
----------------------------

The budget of the SRAM pins at 100 MHz, with its assumed part and board
figures, is in the interface timing section.

Size and speed
--------------

The figures below are from `make ooc-centre` (yosys synth_ecp5 -nowidelut and
nextpnr out of context, grade 8), with engine_clk constrained at 106.7 MHz and
sram_clk at 133.3 MHz, a third above their targets. LUTs are the LUT4 sites
that nextpnr reports (TRELLIS_COMB), which include carry and distributed RAM.
The Fmax range covers seeds 1 to 4. The sram_controller row was measured on
commit 301c5c1 with the one-hot choice of the sequencer applied, and the
rule_tables row is from an earlier run that was not repeated.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - Flip-flops
     - DP16KD
     - Fmax
   * - rule_tables
     - 149
     - 121
     - 16
     - engine_clk 120 to 128 MHz
   * - sram_controller
     - 1,689
     - 1,406
     - 0
     - sram_clk 181 to 187 MHz, engine_clk 169 to 179 MHz
   * - Total, against the budget
     - 1,838 of 2,500
     -
     - 16 of 16
     -

The same netlist placed and routed for grade 7 (nextpnr --speed 7) reaches
sram_clk 157 to 168 MHz over seeds 1 to 4, which keeps the third in hand. Before
the one-hot choice it reached 127 to 132 MHz on seeds 1 to 3, limited by paths
from a request queue's valid flag or the registered slot through the
eligibility of each engine and the choice, eight LUTs deep.

The critical sram_clk path is now six or seven LUTs deep. On grade 7 it is the
response queue's write pointer into its free count or full flag on seeds 1
and 2, and the choice on seeds 3 and 4. On grade 8 it is the choice into
last_engine or next_write. The crossing paths between engine_clk and sram_clk
end in synchronizer stages, and nextpnr reports them at about 1.1 ns.

Checking the units
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - make test-rule-tables
     - Random lookups from four engines against the rule image, all four
       engines every cycle (fairness), host reads and writes among lookups,
       directed hit, miss, tag mismatch and port mask for all eight ports, an
       engine reset in mid-traffic with a lookup in the first cycle after it,
       and the three-cycle latency of every response
   * - make test-sram-controller
     - The clear after power-up from random contents, with a read waiting for
       it, the round trip of a lone read, four engines at full rate with random
       gaps, order and data of every read against a reference, parity error
       injection, drain and SRAM reset with writes in flight (no write with
       undefined data, no write lost), SRAM reset without a drain, an SRAM
       reset during an engine reset, engine drains and resets with requests
       queued and requests in the first cycle after them (every queued write
       performed, no old read answered), engine resets without a drain, and
       no bus contention at the SRAM model
   * - make test-centre
     - Both of the above
   * - make ooc-centre
     - Out-of-context synthesis and timing of both units
   * - make pins-centre
     - The pin registers in the I/O cells and the routed bus enable delays
       (CENTRE_SPEED=7 for grade 7)

The unit tests run in Verilator and end with a line `N passed, N failed`.
CENTRE_SEED sets the seed of the random traffic, and CENTRE_RULES the rule image
of the rule table test (tests/cases/model/rules.hex by default).
