Engine micro-architecture
=========================

This section describes the engine as built in ``rtl/engine``. The instruction
set in the microcode engine section is the contract, and nothing here changes
it. Where that section leaves a choice open, the choice made is stated under
`Choices left open by the instruction set`_.

The engine (module ``engine``) is an eight-stage pipeline shared by sixteen
contexts. A context has at most one instruction in flight, so no stage ever
has to forward a result or stall for another instruction of the same
context. Every stage boundary is a register. A block RAM output is registered
after at most one LUT, and the control store output is registered in the
engine before any logic uses it.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - Pick
     - 0
     - Choice from the registered ready mask, lock holders first. The chosen
       context leaves the ready mask, and its number and fresh flag are
       registered.
   * - Address
     - 1
     - Program counter read from distributed RAM with the registered number,
       control store address and enable presented. The L3 and L4 bases of the
       context are read and registered.
   * - Fetch
     - 2
     - Control store read. The 144-bit output is registered in the engine's
       own word register, with no logic in front of it.
   * - Word
     - 3
     - The register file and header RAM addresses are formed from the word
       register and presented: ra and rb for the two register file copies,
       and the base plus xoff for the header RAM. The descriptor, R, F, issue
       count and stack depth of the context are read.
   * - Decode
     - 4
     - Register file and header RAM outputs registered, with r0 and r31 and
       the B operand form applied in one LUT. Faults found from the word and
       the context state, descriptor sources selected for asel, csel and
       msel, return address read, issue count and stack depth of the next
       instruction formed.
   * - Operand
     - 5
     - Header extract, the three source multiplexers, rotator amount and
       mask, ALU group decode, hash table index (A xor B), multiway index, and
       the two next address candidates (condition true and false) of every
       sop but MWAY.
   * - Execute
     - 6
     - ALU with the hash table read, condition, MWAY candidates. For both
       values of the condition, whether the frame ends and which lock table
       operation is sent. Ready bit set and fresh flag cleared when the early
       flag is set.
   * - Write back
     - 7
     - Next program counter, register file, L4 base, F, stack and counts
       written, side operation sent, ready bit set when the early flag is
       clear and the context neither waits nor ends its frame.

One RTL serves both speed grades. The operand stage registers an early flag
for every instruction that does not fault and whose side is none, SWRITE, or
END with endcond 1 or 2. Execute then sets the ready bit, so the context can be
picked in the write back cycle of the instruction and its pass is seven
cycles. The flag comes from the word and the fault, which are registered a
stage before, and never from the condition, so neither timing loop grows. A
context that rejoins at the end of write back can be picked in the next cycle,
so its pass is eight cycles. The engine issues every cycle while seven or more
contexts are ready.

Early ready
-----------

A pick in write back cycle 7 starts the next pass, whose address stage is
cycle 8. Every piece of state that write back stores is written at the end of
cycle 7 and is first read by the next pass in cycle 8 or later, so no state
needs a bypass.

.. list-table::
   :header-rows: 1

   * - State
     - Written at the end of
     - First read by the next pass
   * - Fresh flag
     - Execute (6)
     - Pick (7)
   * - Program counter
     - Write back (7)
     - Address (8)
   * - L4 base and its written flag
     - Write back (7)
     - Address (8)
   * - Issue count and stack depth
     - Write back (7)
     - Word (10)
   * - F
     - Write back (7)
     - Word (10)
   * - Lock owned
     - Write back (7)
     - Pick (7) and word (10)
   * - Registers r1 to r30
     - Write back (7)
     - Word (10), as the block RAM address
   * - Return stack
     - Write back (7)
     - Decode (11)
   * - R, its source and fault pending
     - Answers only
     - Word (10)

The fresh flag is read by the pick itself, so an early instruction clears it
in execute. An early instruction always commits except an SWRITE or END that
finds the lock table queue full, and the first instruction of a frame cannot
be either because a fresh context owns no lock. The pick reads lock owned only
to put lock holders first, so an SWRITE gives its context that priority once
more in its own write back cycle, which does no harm.

Write back sets no ready bit for an early instruction. An uncommitted SWRITE or
END leaves every piece of state as it was, so a pick made in its write back
cycle reads the same program counter and issues the same instruction again,
and a context that was not picked then stays ready. When an END with endcond 1
or 2 does end the frame, write back clears the ready bit, and the address stage
drops a pick that was made in the write back cycle (finished_valid and
finished_context name the context for one cycle). The dropped pick costs one
issue slot and reaches neither the fetch stage nor the heartbeat. A new frame
can be installed in the slot at the end of the drop cycle at the earliest.

A descriptor is taken into an intake register whenever that register is empty,
and is installed in its context in the next cycle if the slot is free. Install
clears the context state and sets the ready bit, so the first instruction of a
frame is picked two cycles after the descriptor was taken. The descriptor
fields and bases are written in the cycle after the install, from the intake
register, which holds the descriptor until then. The address stage of the
first pick reads the bases in the cycle after that write. The write is delayed
to keep the load on the install flag small (see Results). Bit c of context_start is asserted for exactly one cycle
per frame installed in context c, in the first cycle in which context_busy[c]
reads 1. The watchdog's stall monitor clears the age of the context on it.

Context state
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Storage
     - Written by
     - Read in
   * - Program counter
     - Distributed RAM, 16 x 10
     - Write back
     - Address
   * - Issue count and stack depth
     - Distributed RAM, 16 x 11
     - Write back
     - Word
   * - Return stacks
     - Distributed RAM, 128 x 10
     - Write back (CALL)
     - Decode
   * - Descriptor fields
     - Distributed RAM, 16 x 86
     - Descriptor install
     - Word
   * - Dispatch L3 and L4 bases
     - Distributed RAM, 16 x 14
     - Descriptor install
     - Address
   * - L4 base written by the program
     - Distributed RAM, 16 x 7, and a written flag per context
     - Write back (rd = 31)
     - Address
   * - R from table lookups
     - Distributed RAM, 16 x 32
     - Table response
     - Word
   * - R from SRAM reads and lock grants
     - Distributed RAM, 16 x 32
     - Lock table answer
     - Word
   * - Source of R (zero, table or SRAM)
     - Flip-flops, 16 x 2
     - Install, responses
     - Word
   * - Ready, busy, fresh, F, fault pending, lock owned, waiting flags
     - Flip-flops, 16 each
     - Several
     - Several
   * - Registers r1 to r30
     - Two DP16KD, 512 x 32 each, written together
     - Write back
     - Word (address), decode (data)
   * - Header slots
     - One DP16KD, 512 x 32, written in core_clk
     - Dispatch
     - Word (address), decode (data)
   * - Hash key
     - Distributed RAM, eight tables of 16 x 32
     - Hash key write port
     - Execute

Every memory has one writer. R has two memories because a table response and
an SRAM answer can arrive in the same cycle, and a two-bit source per context
says which one holds the current R. The fresh flag is set when a frame is
installed and cleared by its first committed instruction. While it is set, the
program counter, issue count and stack depth read as zero, which saves a
second write port on those memories.

Distributed RAM contents and block RAM contents are not reset. Every
flip-flop resets synchronously on reset.

The two timing loops
--------------------

The loop from the ready mask to the control store address is cut by the pick
register and costs one cycle, the pick. Two searches run side by side, one
over the ready contexts that own a flow lock and one over every ready
context, each with its own last-grant pointer. Each subtracts the one-hot bit
above its last grant from its mask written out twice, which clears the lowest
set bit at or above that position, so the wrap-round search is one carry chain
and one LUT. The lock holders' search wins whenever one of them is ready, and
only the pointer of the search that won moves. That costs one multiplexer
level after the two carry chains. A context can be picked at most once a
pass, so the lock holders can hold off the other contexts only while seven or
more of them hold locks, and every locked section ends within three passes. The address stage then reads the program
counter with a registered number. A context leaves the ready mask in the cycle
it is picked, so it cannot be picked twice.

The loop from the condition to the next program counter is cut after execute
and costs one cycle, write back. The operand stage forms both next address
candidates and the multiway index, and execute ORs the index, and for the true
candidate the condition bit, into the MWAY target. Execute registers the
condition, and write back picks a candidate with one LUT before the program
counter write. The end of the frame and the lock table operation are prepared
the same way, so write back only picks between two prepared values before it
commits.

Three more paths needed work to reach 107 MHz on grade 7:

* The control store output is registered in the fetch stage, in a 144-bit
  word register of each engine, and the register file and header RAM
  addresses (base multiplexer, 7-bit add, block RAM address) are formed from
  that register in the word stage. Formed straight from the store output, this
  path limited every out-of-context run of one engine (9.23 ns on grade 7,
  seed 1), and in the image one store port serves each of the two engines
  beside it. The register costs one cycle of every pass.
* The ALU decodes its operation into a one-hot group select in the operand
  stage, uses one adder for ADD, SUB and the MINU and MAXU comparison, and
  leaves the choice of A or B for MINU and MAXU to write back.
* The HASH index ``a xor b`` is registered at the end of the operand stage,
  so execute starts with the distributed RAM read. With the XOR in execute,
  the ALU result arrived 0.2 to 0.4 ns later on grade 7 than with the CRC it
  replaced.

The engine's out-of-context run records give the runs that led to this
arrangement.

Hash key
--------

HASH reads the key from eight tables of sixteen 32-bit words in distributed
RAM (module ``engine_hash``), one table per nibble of the index. The reads are
asynchronous and the eight words are XORed in the same cycle, so HASH keeps
the place and latency of the other ALU operations. The tables map to 64
TRELLIS_DPR16X4 per engine.

The host writes word K[n][i] through hash_key_write, hash_key_address (bits
6:4 table n, bits 3:0 entry i) and hash_key_data. The write is registered on
entry, so a HASH whose execute cycle is the cycle of the pulse or the next one
reads the old word, and one two or more cycles later reads the new word. A key
changed while frames run gives frames a mixture of two keys, so you must write
the key while the links are in bypass and then clear the flow and host tables,
because their entries were indexed with the old key.

The tables are loaded with the default key of the instruction set at
configuration and are not reset, so an engine reset keeps the key that the
host wrote. The default key is public. It must not be affine in the word
number, because with such a key the constant parts of the eight words cancel
and the hash takes only sixteen values.

Side operations
---------------

TABLE and POLICE requests go into one sixteen-entry queue in distributed RAM.
A context waits for its own answer, so the queue holds at most one request
per context and never fills. A POLICE request is marked with
table_request_police and carries the frame length (DLEN bits 10:0), arrival
stamp and sequence number of the frame in table_request_length, _stamp and
_seq. The stamp travels with the instruction from decode to write back, so
the request takes the fields of the issuing context's frame. The answer
returns on the table response port like a table lookup, and R receives bit 0
of the word (1 conform, 0 exceed). The queue is 74 bits wide, and the policer
fields take 13 of its 19 distributed RAMs.

An END or a fault pushes the verdict, with the frame length in bits 35:25,
into a sixteen-entry queue and the context is free at once. The engine sends
no counter update, because dispatch counts the rule and length when it
applies the verdict (Rule counters and policers, Counting). A slot gets a new
frame only after its verdict has reached dispatch, so each slot has at most one
verdict in the queue and it never fills. When the verdict stream backs up, the
verdicts wait in the queue and every context goes on running.

FLOCK, SREAD, SWRITE, and the end of a frame whose context holds a lock, send
an operation to the lock table. Write back hands it to the table directly when
the four-entry operation queue in front of the table is empty and the table
can take it, and pushes it into the queue otherwise. When that queue is full,
write back does not commit the instruction. Its context goes back to the ready
mask with its state unchanged and issues the same instruction on a later pass.
A replay is not counted as an issued instruction.

The lock table (module ``lock_table``) follows the flow locks section cycle
for cycle, one operation at a time. A FLOCK or END is taken, matched and
applied in three cycles. SREAD and SWRITE need neither the key compare nor the
state of the entry, so the table reads the requester's own fields as it takes
them and applies them in the next cycle. The host is requester
16, and its one-entry register in the engine is taken ahead of the queue and
of write back. The table sends every SRAM request, SREAD included, through one request register that
it holds until sram_request_ready takes it. The table has seventeen entries.
Entry 16 and requester 16 keep their fields in registers, and entries and
requesters 0 to 15 in distributed RAM of sixteen words, because a seventeenth
word would double every one of those memories. The keys are flip-flops and are
compared all at once in the match cycle.

Every SRAM read result is registered where it enters the engine, with a flag
that says whether its requester waits for a locked or a plain read, and is
filled in by the table in the next cycle. The table's answer register then
writes R, or answers the host. The ready bit of the context is set one cycle
earlier, from the wake_valid and wake_requester outputs of the table, which
are the next value of the answer register. R is first read in the word stage,
three cycles after the pick, so the context always reads its answer.

When the queue is empty, the table takes the holder's SWRITE in its
write-back cycle and applies it in the next cycle, which grants the next
waiter. An END is applied a cycle later. The new holder is picked in the cycle after the apply. The pick of
lock holders first keeps each pass of a locked section at seven cycles. The
flow locks section gives the budget that follows (Flow locks, Lock hand-off).

Faults
------

.. list-table::
   :header-rows: 1

   * - Cause
     - Found in
   * - Nonzero bits 143 to 134, aop 14 or 15, sop 7, side 7, xbase 3, mw
       above 5, endcond 3
     - Decode
   * - Misaligned extract (lane plus xsize above 3)
     - Decode, from the lane formed in the word stage
   * - CALL with eight entries, RET with none
     - Decode
   * - FLOCK while owning a lock, SWRITE without one
     - Decode
   * - 65th committed instruction of a frame
     - Decode
   * - Error on an SRAM read result
     - Marked when the answer arrives, and the next instruction of the
       context faults in decode

A faulting instruction has no other effect. It ends the frame with verdict 2
and rule 13, releases a lock the context owns and adds one to fault_count.

Reset
-----

reset is the engine_clk domain reset. While it is asserted, desc_ready and
host_lock_ready are 0, every valid output is 0 and responses are ignored.
After it, every context is free, every queue is empty and the lock table holds
no entry. The register file, header RAM and distributed RAM keep their
contents. A frame starts with its registers undefined, as the instruction set
states, and r0 and r31 are produced by logic.

The engine has no halt input. It asserts cs_enable only while a context holds
a frame, so once dispatch stops and every verdict has left (context_busy is
0), the control store ports of the engine are idle and the host can write the
store.

Choices left open by the instruction set
----------------------------------------

* Register r31 as a source reads as the L4 base, zero-extended. The
  instruction set leaves the value undefined and the assembler rejects such a
  read, so no program relies on it.
* The MWAY address is the target ORed with the index. With the aligned targets
  the assembler requires, this equals the sum.
* A descriptor that names a busy slot waits in the intake register, with
  desc_ready at 0, until the slot is free. Dispatch never sends one.
* A table or SRAM response for a context that is not waiting for one is
  ignored.
* sram_request_tag carries the requester on writes too.
* A POLICE request carries the whole 16-bit key source in table_request_key,
  and the policer unit uses bits 3:0. table_request_table holds the table
  field of the word and has no meaning for a POLICE.
* A TABLE, SREAD or POLICE inside a locked section is not checked by the
  engine. The assembler rejects such a program.

Ports
-----

The signals, widths and encodings are those of the unit interfaces section.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Clock
   * - Clock and reset
     - clk (engine_clk), reset (engine_reset)
     -
   * - Header RAM write
     - core_clk, header_write, header_address[8:0], header_data[31:0]
     - core_clk
   * - Descriptors
     - desc_valid, desc_ready, desc_data[103:0]
     - clk
   * - Verdicts
     - verdict_valid, verdict_ready, verdict_data[35:0]
     - clk
   * - Control store
     - cs_address[9:0], cs_enable, cs_data[143:0]
     - clk
   * - Rule tables and policers
     - table_request_valid, _ready, _context, _port, _table, _key, _police,
       _length[10:0], _stamp[31:0], _seq[5:0]; table_response_valid,
       _context, _data
     - clk
   * - Hash key
     - hash_key_write (pulse), hash_key_address[6:0], hash_key_data[31:0]
     - clk
   * - SRAM
     - sram_request_valid, _ready, _write, _address[16:0], _data[31:0],
       _tag[4:0]; sram_response_valid, _tag[4:0], _data[31:0], _error. Tag 16
       is the host.
     - clk
   * - Host lock requester
     - host_lock_valid, _ready, _operation[1:0] (0 FLOCK, 1 SREAD, 2 SWRITE,
       3 END), _value[31:0] (key in bits 15:0, or the SWRITE data);
       host_lock_answer_valid, _error, _data[31:0]; host_lock_write_done, in
       the cycle the host's SWRITE request is taken
     - clk
   * - Status
     - context_busy[15:0], context_start[15:0] (pulse per installed frame),
       fault_count[15:0] (wraps), heartbeat (toggles on every issue)
     - clk
   * - Trace
     - trace_grant_valid, _host, _port, _seq[5:0] in the apply cycle of every
       lock grant; trace_end_valid, _port, _seq[5:0], _verdict[1:0],
       _rule[11:0] at every frame end
     - clk

The parameter ENGINE (0 to 3) only labels simulation messages.

The control store (module ``control_store``) is 1K x 144 in eight DP16KD. Port
A reads for one engine (a_enable, a_address, a_data) and takes the host writes
(host_write, host_address, host_data). Port B reads for the other engine
(b_enable, b_address, b_data). Reads have a latency of one cycle with no
output register. The parameter INIT_FILE names a ``$readmemh`` file, and the
default empty string leaves the store uninitialised. A read of a word in the
cycle the host writes it returns an undefined value.

Results
-------

Out of context, two engines on ports A and B of one control store, as in the
image (module ``engine_ooc``), with ``synth_ecp5 -nowidelut`` and
``nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static
--freq 107``. The runs below are those of ``make -f mk/engine.mk ooc-engine``,
seeds 1 to 3 on both grades, on the seven-cycle pass (the engine's
out-of-context run records give the runs that led to it).

.. list-table::
   :header-rows: 1

   * - Grade
     - Seed
     - Maximum frequency
     - Limiting path
     - Delay
   * - 8
     - 1
     - 129.40 MHz
     - Lock owned flags to the picked context number (pick)
     - 7.73 ns
   * - 8
     - 2
     - 126.39 MHz
     - Lock owned flags to the picked context number (pick)
     - 7.91 ns
   * - 8
     - 3
     - 134.61 MHz
     - Lock owned flags to the picked context number (pick)
     - 7.43 ns
   * - 7
     - 1
     - 117.45 MHz
     - Lock owned flags to the picked context number (pick)
     - 8.51 ns
   * - 7
     - 2
     - 112.49 MHz
     - Lock owned flags to the picked context number (pick)
     - 8.89 ns
   * - 7
     - 3
     - 115.86 MHz
     - Operand word to the multiway index (operand)
     - 8.63 ns

No run is limited by a path from the control store. With the seven-stage
pipeline, the same flow on one engine beside its store reached 126.63, 133.26
and 132.17 MHz on grade 8 and 108.37, 112.80 and 114.77 MHz on grade 7, and
every one of those runs was limited by the header RAM address formed from the
store output (9.23 ns on grade 7, seed 1). With the eight-cycle pass the
grade-7 runs reached 112.88, 116.21 and 113.01 MHz, limited by the pick, the
wake-up from the lock table and the key match.

Three forms of the seven-cycle pass missed 107 MHz on grade 7 before this one.
The ready bit is written as a set mask and a clear mask, because the wake-up
reached it through the priority chain of the per-context loop (9.83 ns). The
descriptor fields are written in the cycle after the install, because the
install flag, which enabled every field write, was placed across the die
(10.43 ns). An END keeps its match cycle in the lock table, because the state
valid flag of its entry, read at the take through the requester's entry
number, took 9.71 ns.

.. list-table::
   :header-rows: 1

   * - Resource
     - Two engines and control store
     - Budget
   * - LUTs (TRELLIS_COMB, distributed RAM included)
     - 10,518 (about 5,253 per engine, 11 control store)
     - 4,500 per engine and 400 per control store
   * - Distributed RAMs (TRELLIS_DPR16X4)
     - 396
     -
   * - Flip-flops
     - 5,866
     -
   * - Block RAMs
     - 14 (3 per engine, 8 control store)
     - 3 per engine and 8 per control store

Against one engine of the seven-stage pipeline (5,046 LUTs, 2,738
flip-flops), an engine takes about 106 more LUTs and 186 more flip-flops. The
word register takes 144 of the flip-flops, and the other word stage registers
and the pointer of the second search take the rest. The LUTs are about what
the second search (a 32-bit carry chain and the multiplexer behind it) and the
38-bit operation multiplexer in front of the lock table need. The seven-cycle
pass adds about 100 LUTs, 9 flip-flops and 2 distributed RAMs per engine, for
the set and clear masks of the ready bits, the drop of a pick after an END and
the second read of the requesters' entry and next waiter in the lock table.
The control store alone maps to exactly eight DP16KD and 11 LUTs (the port A address
multiplexer). The hash unit alone maps to 64 TRELLIS_DPR16X4, 104 LUT4 and 40
flip-flops. Each distributed RAM occupies six TRELLIS_COMB sites, so the key
tables cost about 380 LUTs and their XOR tree about 100. The engine is about
750 LUTs, 17 %, over its budget. The seventeenth requester and entry of the
lock table cost about 300 LUTs, and the seventeen key comparators of the
table alone about 320.

Testing
-------

``make -f mk/engine.mk test-engine`` builds the unit testbench with Verilator,
generates the cases with ``tb/unit/engine/engine_cases.py`` and runs them, then
runs a four-state check in Icarus. ``make -f mk/engine.mk ooc-engine`` repeats
the timing runs above on seeds 1 to 3 of both grades, six runs side by side,
and prints the limiting path of each. It fails if a run is missing, crashed or
misses 107 MHz, if the control store does not map to eight DP16KD or if the
hash unit does not map to 64 TRELLIS_DPR16X4.

The case generator holds a small encoder for microinstructions and an
interpreter written from the instruction set, which gives the expected verdict,
rule and the lookups of every frame. The testbench loads each program through
the host write port, writes the header slots in core_clk, takes a free slot at
random for every frame and answers table, policer and SRAM requests in order
after a random latency, with random ready on both request streams and on the
verdict stream. Every policer request is answered with a pass. The hash key
write port is tied off, so HASH is checked against the default key only. It
compares, for every frame, the verdict, rule and the sequence of table keys,
policer requests and SRAM reads, the rule and length that every verdict
carries, and at the end the SRAM contents, the number of frame ends, the
fault count and that the engine is idle.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - alu, alu_immediate
     - Every ALU operation on edge and random operands, every B form, rotate
       and shift amounts from 0 to 31
   * - conditions
     - Every condition on every source, both halves, masks
   * - sequencer
     - NEXT, JUMP, BRT and BRF both ways, calls eight deep and returns, MWAY
       with and without the condition bit, wrap from 1023 to 0
   * - extract_slot, extract_bases, extract_wrap
     - Every lane and size on every base, offsets wrapping at 128, L4 written
       with rd = 31 and read as r31
   * - descriptor
     - DCLASS, DLEN, DSTAMP, R, F and ZERO into the ALU and the multiway
   * - side
     - TABLE with every key source, R included, tables and ports, SREAD, FLOCK
       and SWRITE, END with every endcond and verdict and a rule from cval and
       from every keysel source
   * - faults
     - Every fault cause, and a frame of exactly 64 instructions that does not
       fault. The former reserved side 6 is now a POLICE of policer 0, whose
       request fields are compared.
   * - fairness
     - Sixteen equal frames started together finish within 64 cycles
   * - interleave, backpressure
     - 400 and 200 frames over sixteen contexts with lookup latencies up to 40
       and 60 cycles, and long stalls of the verdict and SRAM streams
   * - locks, locks_stalled
     - 160 and 80 frames on two flow entries, some releasing without a write
       and some faulting after the locked read. The testbench replays the
       grants in trace order and checks that every frame sees the value left by
       the holder before it, or the word its own locked read returned, and
       that the SRAM ends with the last value.
   * - reset
     - An engine reset in mid-traffic, after the SRAM requests have drained,
       with a descriptor offered in the first cycle after it. Every port is
       closed during the reset, and the frames after it complete as expected.
   * - lock_forward_after_write, lock_drop_after_read, lock_fault_after_read,
       lock_three_waiters_order, lock_back_to_back_same_flow,
       lock_write_during_fill, lock_host_write_under_lock,
       lock_reset_read_in_flight, lock_reset_posted_write,
       lock_sram_reset_locked_read
     - The engine-level cases of the flow locks section, each with the number
       of locked SRAM reads it must cause where the section gives one. The SRAM
       reset is modelled by answering the queued reads with an error and
       closing the request stream for 60 cycles.
   * - lock_handoff
     - Five frames of one flow, each with a locked section of three passes,
       while eleven frames without a lock keep the other contexts ready.
       From the third grant on, each grant must come at most 23 cycles after
       the one before. The first holder waits for its locked read, so the
       second grant is not timed.
   * - pass_length
     - One frame alone, so every control store read is its own. The pass
       after each instruction must be seven cycles for ADD, a taken BRT, CALL,
       RET, SWRITE and an END with endcond 1 that does not end, exactly eleven
       for a TABLE answered in the cycle after its request leaves, and at
       least eight for a FLOCK.

Each check was seen to fail on a copy of the RTL with one fault planted:
seventeen faults, among them a wrong shift mask, a strict GE, a lost lock
handoff, a handoff that reads the SRAM although the entry holds the state, a
waiter chained to itself instead of the tail, a wrong extract lane, a budget of
63, a wrong return address, a CRC with a wrong polynomial (in the CRC unit
that HASH replaced), MINU for MAXU, DCLASS for DLEN, the END rule taken from R
instead of the keysel source, a lost multiway condition bit, a missing queue
reset (found by the four-state check), a busy flag without reset (found by the
reset cases and the four-state check) and a fixed-priority pick (found by the
fairness case).

The keyed hash and the policer request were checked the same way. The cases
fail on a default key with two words of one table exchanged, on a hash index
without operand B, on a POLICE sent without its police flag, on a policer
request with the sequence number as its length, and on side 6 still decoded
as reserved. They pass with a POLICE that does not make its context wait,
because no case reads R after a POLICE, and they cannot see a fault in the key
write port, which is tied off. The stamp of every policed frame in the cases is
0, and context_start is checked only for unknown values.

The case lock_handoff failed with 38 cycles between grants when lock holders
were not picked first, and with 27 cycles when write back did not hand its
operation to the table or when the ready bit waited for the answer register,
on the eight-cycle pass. With the early ready bit disabled (the early flag
tied to 0), it fails with 25 cycles and pass_length fails on its first pass
(8 cycles). With a match cycle for every lock table operation, lock_handoff
fails with 24 cycles. With the fresh flag cleared only in write back,
pass_length fails with 11 control store reads in place of 10, because the
second instruction of the frame is fetched from address 0 again. No other
case sees this fault, because their first instructions can be issued twice
without a visible effect. A missing drop of the pick after an END that ends
fails six cases with a verdict for an idle slot, and so does a ready bit left
set by such an END (two cases). Own fields read from the previous requester
at the take fail 17 cases on a timeout.
