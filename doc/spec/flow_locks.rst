Flow locks
==========

A frame that keeps flow state takes the lock of its flow entry before it reads
the entry, and gives the lock back with its state write or with its end. The
flow table is split into one region per link, so each engine keeps the locks of
its own link in a lock table of its own and no lock is shared between engines.
A requester that asks for a lock that is held waits in the lock table. Its
locked read goes to the SRAM controller only once it holds the lock, so a
waiter never blocks the engine's in-order request queue. When the holder
releases the lock, the next waiter in arrival order gets the state held in the
lock table, without a second SRAM read, and the holder's write is posted to the
SRAM.

The lock table has seventeen requesters: the sixteen contexts of the engine,
numbered 0 to 15 as the contexts are, and the host port as requester 16. A
requester holds or waits for at most one lock at a time. A frame takes at most
one lock, and the engine rules keep the locked section short and free of waits
(Microcode engine, Side operations).

Operations
----------

Four operations reach the lock table. Contexts issue them as side operations at
write back, and the host port issues the same operations for its accesses.

.. list-table::
   :header-rows: 1

   * - Operation
     - Issued by
     - Purpose
   * - FLOCK key
     - Any requester that holds no lock
     - Take the lock of flow entry key and get the entry word
   * - SREAD key
     - Any requester that holds no lock
     - Plain read of host-table word key, no lock taken
   * - SWRITE data
     - The holder
     - Write the new state, post it to the SRAM and release the lock
   * - END
     - The holder
     - Release the lock without a write (verdict, drop after the locked read,
       program fault, host read finished)

An END or a program fault reaches the lock table only when its context holds a
lock. The engine keeps a lock-owned bit per context for this, so a frame that
took no lock ends without touching the table.

The table answers a requester when it gets the lock (with the entry word) and
when a plain read returns. The effect of each operation is applied in one
cycle, as the next table gives.

.. list-table::
   :header-rows: 1

   * - Case
     - Table change
     - SRAM request
     - Answer
   * - FLOCK, key matches no entry
     - Lowest free entry e is set up with valid 1, key, tail r and state_valid
       0. r holds e.
     - Locked read of key, tag r
     - The word, when the read returns
   * - FLOCK, key matches entry e
     - next(tail(e)) := r, tail(e) := r. r waits.
     - None
     - None until r is granted
   * - SREAD
     - None
     - Plain read of key, tag r
     - The word, when the read returns
   * - SWRITE data by the holder of e
     - state(e) := data, state_valid(e) := 1, then release
     - Write of key with data
     - None, the context goes on
   * - END by the holder of e
     - Release
     - See release
     - None
   * - Release of e by r, tail(e) = r
     - e is freed
     - None
     - None
   * - Release of e by r, waiter w = next(r)
     - w holds e
     - None if state_valid(e) is 1, else a locked read of key with tag w
     - The state at once if state_valid(e) is 1
   * - Locked read result for r, good
     - state := word, state_valid := 1
     - None
     - The word
   * - Locked read result for r, error
     - None, state_valid stays 0
     - None
     - The fault outcome. r still holds the lock.
   * - Plain read result for r
     - None
     - None
     - The word, or the fault outcome on an error

The state held in an entry is therefore the last state that a holder wrote, or
the word read at the first grant if no holder has written since the entry was
set up. A locked read is sent only for a grant that finds state_valid at 0,
which happens at the first grant of an entry and after a holder's locked read
failed. A requester that gets the fault outcome for a locked read still holds
the lock. A context's frame then ends with the fault verdict through an END,
and the host port sends an END at once and reports the error flag. The END
releases the lock, and the next waiter reads the entry again.

Registers
---------

An entry is in use only while some requester holds it, and each requester
holds at most one, so seventeen entries are enough and the table is never full.

.. list-table::
   :header-rows: 1

   * - Entry field (17 entries)
     - Bits
     - Meaning
   * - valid
     - 1
     - The entry is in use
   * - key
     - 16
     - Flow-table index of the entry in the link's region
   * - tail
     - 5
     - Last requester in arrival order, the holder if nobody waits
   * - state_valid
     - 1
     - state holds the entry word
   * - state
     - 32
     - Flow entry word

.. list-table::
   :header-rows: 1

   * - Requester field (17 requesters)
     - Bits
     - Meaning
   * - holder
     - 1
     - The requester holds the lock of entry
   * - entry
     - 5
     - Entry that the requester holds or waits for
   * - next_valid
     - 1
     - Another requester waits behind this one
   * - next
     - 5
     - That requester

Timing
------

The lock table runs in engine_clk and works on one operation at a time. Write
back hands its operation straight to the table when the operation queue is
empty and the table can take it. Otherwise the operation goes into a
four-entry operation queue, which the table empties in order, so operations
still reach the table in write-back order. When the queue is full, the
instruction does not commit and its context stays ready, so it issues again on
a later pass and write back never stalls. The host port has a one-entry
operation register of its own, which the table takes ahead of both.

.. list-table::
   :header-rows: 1

   * - Cycle (FLOCK, END)
     - Cycle (SREAD, SWRITE)
     - Work
   * - 0, take
     - 0, take
     - The operation is taken from the host register, the queue head or write
       back. This happens only when no operation is in the table and the SRAM
       request register is empty. For SREAD and SWRITE the requester's own
       fields are read and registered in the same cycle.
   * - 1, match
     -
     - For FLOCK, the key is compared with the key of every valid entry, and
       the lowest free entry is found. The requester's own fields and the
       state valid flag of its entry are read. The results are registered.
   * - 2, apply
     - 1, apply
     - The table and requester fields are updated, the SRAM request register
       and the answer register are loaded. The apply waits while a read
       result is being filled in.

A read result from the SRAM port is registered in the cycle it arrives and
filled in during the next cycle, when it writes the entry state and loads the
answer register. The fill and the apply share the state write port and the
answer register, so the apply is held in a fill cycle. The engine sets the
ready bit of the answered context in the cycle the answer register is loaded,
and writes R in the next cycle from the answer register. R is first read three
cycles after the pick, so the context always sees its answer. The SRAM request
register passes its request to the controller's request queue as soon as
sram_request_ready allows.

Because only one operation is in the table at a time, a match never sees a
table that an unfinished apply is about to change, and the table needs no
bypass. SREAD and SWRITE read only the requester fields, which change in an
apply and never in a take, so they can read them in their take cycle without a
bypass either. An END also needs the state valid flag of its entry, read in
its match cycle. Only a fill can set that flag outside an apply, and a holder
sends no operation while its locked read is outstanding, so the flag cannot
change before the apply. The END keeps its match cycle because the flag's
multiplexer behind the requester's entry number was too long for the take
cycle (Engine micro-architecture, Results). The model check below shows what a pipelined table
would have to bypass.

A FLOCK or END takes three cycles and an SREAD or SWRITE two, with one more
cycle when the apply loads the SRAM request register, because the next take
waits until the register is empty again. A frame brings at most three
operations (SREAD, FLOCK and SWRITE or END), each of which can load a request,
and two read results, each of which can hold an apply for one cycle. That is at
most 3 + 4 + 4 + 2 = 13 cycles of the 26.9 engine cycles per frame at line
rate (Budgets), 48 %, while the request queue takes each request in the cycle
after its apply.

Lock hand-off
~~~~~~~~~~~~~

When the queue is empty, an SWRITE at write back in cycle w is taken in cycle w
and applied in cycle w + 1, which grants the next waiter. The waiter is ready
in cycle w + 2 and is picked in that cycle. An END is matched in w + 1 and
applied in w + 2, so a hand-off by an END takes one cycle more. A locked section holds no
TABLE, POLICE or SREAD, and its FLOCK comes before it, so every instruction of
the section lets its context rejoin the ready mask from execute (Engine
micro-architecture, Early ready). A ready context that holds a lock is picked
ahead of every other ready context (Engine micro-architecture, The two timing
loops), so each pass of a locked section takes exactly seven cycles unless
another lock holder is ready in the same cycle or the SWRITE finds the
operation queue full.

One frame of a flow therefore holds the flow for one cycle from its grant to
its first pick, three passes of seven cycles and a hand-off of one cycle,
23 engine cycles from its grant to the next grant of the flow when its locked
section is three instructions long and ends with SWRITE. At 12.5 ns a cycle
that is 287.5 ns. Ending with END it is 24 cycles (300 ns).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Grant of the holder (apply), ready bit set
     - 0
   * - First pick of the holder
     - 1
   * - Third pick, the SWRITE
     - 15
   * - Write back of the SWRITE, taken by the table
     - 22
   * - Apply, grant of the next holder
     - 23

One flow in both directions of a link at line rate brings a frame every
336 ns to one engine (Budgets), which leaves 48.5 ns. The budget does not
cover operations of other frames that the table takes ahead of the SWRITE, such
as the FLOCK of the next frame of the flow, each of which adds three cycles
(37.5 ns), or four (50 ns) when it loads an SRAM request, and the same for an
END, or two or three for an SREAD or SWRITE. Most frames hold the flow for two passes, 16 cycles or
200 ns, which leaves 136 ns. Over one frame of three passes and one of two,
the flow is held for 39 of the 53.76 cycles (672 ns) in which the two frames
arrive, which leaves room for three FLOCKs ahead that load an SRAM request. In
the classification program only three paths hold a flow for three passes, and
each changes the TCP state of the flow: the answer to an opening SYN (table
tcp_answer), a FIN or RST on an established flow (table tcp_finish) and an RST
on a half-open or closing flow (tcp_reset). An established TCP flow and every
UDP frame hold the lock for two passes.

The take from write back, the ready bit set with the answer register and the
pick of lock holders first came with the eight-cycle pass. Without them the
hand-off took 28 cycles (350 ns) for three passes of eight cycles. The early
ready bit and the take of an SWRITE without a match cycle then took it from
26 cycles to 23. The engine unit testbench checks the 23 cycles in the
case lock_handoff, with eleven other contexts ready, on a locked section whose
second instruction is an END with endcond 1 that does not end.

SRAM requests and their order
-----------------------------

All SRAM requests of an engine leave through its one request register into its
request queue, in the order of their applies, and the controller performs one
engine's requests in request order (Rule tables and SRAM controller). A new
operation is taken only once the request register is empty. Two rules follow:

* A locked read of a key that is sent after the key's entry was freed is behind
  the write that freed it, so it returns that write's state.
* No request in the queue belongs to a requester that waits for a lock,
  because a waiter sends nothing, so a holder's write never queues behind a
  waiter.

.. list-table::
   :header-rows: 1

   * - Request field
     - Bits
     - Value
   * - sram_request_write
     - 1
     - 1 for SWRITE
   * - sram_request_address
     - 17
     - Bit 16 set for SREAD (host table), bits 15:0 key
   * - sram_request_data
     - 32
     - SWRITE data
   * - sram_request_tag
     - 5
     - Requester, 16 for the host

The controller returns the tag with every read result, and the engine routes
the result by it to the lock table (locked read) or to the waiting requester
(plain read).

Grant order and the trace
-------------------------

State updates within a flow happen in lock-grant order, because only the holder
writes and the holders of one key follow each other in grant order. Grants to a
key follow the order in which FLOCK operations for that key are applied.

The engine records every grant in the cycle of the apply that makes it, on
trace_grant_valid with the port in link (trace_grant_port) and the 6-bit
sequence number (trace_grant_seq) of the granted context's frame. A grant to
the host is marked by trace_grant_host, with port and sequence number 0. The
testbench calls the reference model for a frame at its grant, in trace order,
and for a frame that took no lock at its end, and it applies a host write to
its model tables at the host's grant.

Host requester
--------------

The host port reaches flow-table and host-table words of link e through the
lock table of engine e. A flow-entry read is a FLOCK followed by an END, and a
flow-entry write is a FLOCK followed by an SWRITE. A host-table read is an
SREAD, and a host-table write is an SREAD of the word followed by an SWRITE
that holds no lock. The lock table sends that SWRITE to the word of the host's
last SREAD, because host-table words are never locked. The host waits for a held lock like a context, and its value is seen by
every later holder. The host port issues its second operation in the cycle
after its answer, because it holds the write data before it sends the FLOCK, so
the host holds a lock for a few cycles only. A host write is complete once its SRAM write has entered the request queue,
and SRAM_DATA then reads back with status 0. A host
access to an engine in reset, or cut by an engine reset, ends with the error
flag (Host port).

Resets
------

An engine reset clears every lock table, and a core reset does the same because
it resets the engine domain with it (Resets). Before engine_reset rises, the
SRAM request queues drain, so that no posted write is lost:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - clock_reset raises engine_drain_request to the SRAM controller. The
       engine side of every request queue closes. A request in an engine's
       request register waits there.
   * - 2
     - The controller performs every request already in a queue or head
       register, writes included, and returns the read results to the
       response queues. The engines keep running and take them.
   * - 3
     - When the request queues, head registers and pin pipeline are empty, the
       controller raises engine_drain_done, and clock_reset asserts
       engine_reset. The drain has the timeout of the SRAM drain (64 sram_clk
       cycles).
   * - 4
     - Lock tables, operation queues, host operation registers, request
       registers and the fill and answer registers are cleared. The response
       queues are reset with the engines, as a unit, and lose the results
       still in them.
   * - 5
     - The engine side of the queues opens when engine_reset falls.

The frames held by the engine get the fault verdict, and a host access in
progress ends with the error flag. A write that was applied but was still in
the request register at step 4 is lost. Every frame and host access that could
have seen its state is ended by the same reset, because a host write is
acknowledged only after its request has left the register. No read result from
before the reset can reach a context after it, because no read is left in the
SRAM pipeline and the response queues are reset with the engines. If the drain
times out, which needs a stuck controller, the requests still queued are lost.

An SRAM reset drains as the SRAM controller section states. For the lock table
it means this:

* From the drain request until the SRAM domain leaves reset, the request
  register waits, the table takes no new operation and the operation queue
  fills, after which instructions replay. No request is refused, so no write is
  lost.
* A read whose result is still in the response queue at the reset is answered
  by the engine side with sram_response_error. For a locked read the requester
  keeps the lock with state_valid at 0 and ends with the fault outcome, and
  the next waiter reads the entry again once the SRAM is back.

Model checking
--------------

The protocol is model-checked in Murphi with two models in formal/murphi. You
need rumur (Debian package rumur) and a C compiler. ``make model`` builds and
runs both verifiers, each with a limit of five minutes, and passes only if
neither finds an error. ``make model-faults`` runs
fourteen copies of the models, each with one planted fault, and passes only if
every copy stops with the expected kind of error. Both targets run outside CI
and write to build/model/.

flow_lock_messages.m models the messages between four requesters (three
contexts and the host), one engine's lock table and the SRAM controller, with
two flow keys and two data values. The operation queue holds two operations,
the request queue two requests and the response queue two results. A message
that a state does not expect is an error. Frames end with and without a write,
locked reads fail, and engine and SRAM resets come at any point.

flow_lock_pipeline.m models the lock table cycle by cycle as specified above,
with three requesters (two contexts and the host) on one flow key, two entries,
an operation queue of two, a request queue of two, the SRAM pipeline with its
address phase and its data phase two cycles later, and a response queue of one.
engine_clk and sram_clk cycles interleave freely, and the controller may skip a
cycle for another engine. It holds an operation back only where this section
does (a full operation queue, a waiting request register, the fill hold and a
closed queue during the engine and SRAM drains), it includes the three
deselected cycles of the SRAM drain, and it has no bypass.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - At most one entry per key and one holder per key, and every granted
       requester is the holder of its key's entry.
   * - Data
     - Every grant carries the last state written to its key by any requester,
       the host included, and every valid entry state equals it. The pipeline
       model also checks that no SRAM write has undefined data.
   * - Order
     - Grants to a key follow the order of arrival at the table, and every
       locked SRAM read returns the last state posted before it.
   * - Responses
     - The count of outstanding reads matches the reads in flight, and no
       result of a reset frame is delivered.
   * - SRAM requests
     - An operation sends at most one request, and the pipeline model never
       overwrites a waiting request.
   * - Deadlock
     - Every waiting requester has its operation or read in flight, or waits
       behind a holder that can still act, and every held entry has such a
       holder. The message model also checks that queued work always has an
       enabled step.

Both models use symmetry over requesters, keys and values, and undefine every
idle field.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - flow_lock_messages.m
     - 2,735,737
     - 11,863,111
     - 18 s
   * - flow_lock_pipeline.m
     - 5,346,580
     - 26,996,862
     - 27 s

The times are wall clock on the shared build machine under load, and the run
record gives the figures of every run.

The models leave out the following:

* Other engines. They share only the controller, which keeps each engine's
  requests in order.
* Cycle counts. Neither model checks the bound on the locked section or the
  latency of a handover.
* Liveness under fairness. Deadlock is checked as the invariants above, which
  find a waiter with nothing left to wake it. rumur's own liveness check was
  dropped, because its proof after the search would have taken hours on the
  message model.
* Host-table writes by the host, which take no lock, the drain timeouts, and
  the host register's place ahead of the queue. The host's operations go
  through the same queue as a context's.
* In the pipeline model, the second flow key, the take and match cycles merged
  into one (nothing can change a key or a valid bit between them), the
  registered fill and answer merged into the cycle in which a result arrives,
  and the read capture registers merged into the data phase. The model takes
  an operation from the queue in the cycle after write back pushed it. The
  RTL takes it from write back directly when the queue is empty. A FLOCK or
  END is matched one cycle later, so its apply comes in the same cycle in
  both. An SREAD or SWRITE is applied one cycle earlier in the RTL, which is
  what the model does with that operation written back one cycle sooner. The model
  issues operations in any cycle that the requester's state allows, so the
  order of operations is the same and the model needed no change.
* In the message model, request queues deeper than two. A request queue of
  three did not finish within five minutes.

Findings
~~~~~~~~

No error was found in the protocol as specified. The counterexamples below were
found on the protocol as first planned and on the designs that were weighed
against this one, and each gave a rule above.

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Fix in the protocol
   * - Host write straight to the SRAM while a frame holds the entry
     - The waiters were served the table state, which the host write had made
       stale
     - The host is the seventeenth requester and waits for the lock
   * - Engine reset with a locked read in flight
     - The read result reached the context's next frame, which waited for a
       read of its own
     - No read is left in the SRAM pipeline at the reset, and the response
       queues are reset with the engines
   * - Engine reset with a posted write queued, queues reset at once
     - The write was lost, and the next locked read returned the older state
     - Engine drain before engine_reset
   * - END after a locked read without a release (drop path, fault)
     - The next FLOCK of the key waited forever
     - Every END and fault of a holder releases
   * - Waiter placed behind the holder rather than at the tail
     - The third requester was granted before the second
     - Waiters are chained at the tail
   * - Holder's write posted but not kept in the entry
     - The next waiter got the state of the first read
     - SWRITE writes the entry state before it releases
   * - Next waiter granted with a second SRAM read
     - The SWRITE had to send two requests, its write and the waiter's read,
       through one request register
     - The next waiter gets the state from the table
   * - Pipelined table without bypass, FLOCK of one key in two cycles in a row
     - The second match missed the entry that the first was setting up, and a
       second entry was set up over it
     - One operation in the table at a time
   * - Pipelined table, END that frees an entry followed by a FLOCK of its key
     - The FLOCK matched the entry being freed and was chained to it after the
       entry had been set up again for another key
     - One operation in the table at a time
   * - Pipelined table, free entry chosen in the match cycle
     - Two FLOCKs of new keys in a row chose the same free entry
     - The free entry is found in the cycle before the apply, with no apply
       between
   * - Apply in the cycle of a locked read result, one state write port
     - The read result won the port, the SWRITE state was dropped, and the next
       waiter got the older state
     - The apply is held in a fill cycle
   * - SRAM write data registers reset between address and data phase
     - The SRAM stored undefined data
     - The SRAM drain empties the pin pipeline before the reset
   * - SRAM reset without a drain
     - Queued writes were lost, and the next locked read returned an older
       state
     - The SRAM drain

Decisions
~~~~~~~~~

The following were decided while writing the models.

* The table works on one operation at a time instead of one per cycle. It
  needs no bypass, and it uses at most 52 % of the cycles at line rate.
* The table has seventeen entries, one per requester, so it can never be full.
* The SRAM port never refuses a request. During a drain, requests wait in the
  request register, so a write is never dropped while the table already holds
  its state.
* A requester whose locked read fails keeps the lock without a state and
  releases it through its END, and the next waiter reads again.
* An engine reset drains the request queues first. What it can still lose is a
  write in the request register, together with every frame that saw it.
* A core reset acts on the locks as an engine reset does.
* The host takes its place ahead of the queue, issues its second operation at
  once and is acknowledged only when its write is queued.

Testbench cases
---------------

Every counterexample above has a case below, for the engine unit testbench or
the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Name
     - Stimulus
     - Expected outcome
   * - lock_host_write_under_lock
     - Host write of a flow entry while a frame holds it and two frames of the
       flow wait
     - The host write is granted after the holder, the second waiter sees the
       host's value, and the SRAM ends with the model's state
   * - lock_reset_read_in_flight
     - Engine reset while a locked read is in the SRAM pipeline, then a frame
       on the same context in the first cycle after the reset
     - The old result is never delivered, the new frame gets its own read,
       and the reset frame gets the fault verdict
   * - lock_reset_posted_write
     - Engine reset with an SWRITE queued for the SRAM, then a FLOCK of the
       same flow after the reset
     - The write reaches the SRAM, and the FLOCK returns the written state
   * - lock_drop_after_read
     - A frame that drops after its locked read, with a second frame of the
       flow waiting
     - The second frame is granted with the state read by the first, without
       an SRAM read
   * - lock_fault_after_read
     - A program fault in the locked section, with a waiter
     - The fault verdict, the lock released, and the waiter granted
   * - lock_three_waiters_order
     - Three frames of one flow arrive while a fourth holds it
     - Grants and state writes follow arrival order, and the trace shows it
   * - lock_forward_after_write
     - Two frames of one flow back to back on one engine
     - The second frame sees the first one's state, and only one locked
       SRAM read is issued
   * - lock_back_to_back_same_flow
     - FLOCK of one flow by two contexts in consecutive write-back cycles, the
       first with no entry
     - One entry, one locked read, grants in issue order
   * - lock_release_then_flock
     - END that frees the entry of a flow, and a FLOCK of the same flow by
       another context in the next write-back cycle
     - The FLOCK sets up the entry again, its locked read goes out after the
       release, and it is granted
   * - lock_two_new_flows
     - FLOCKs of two flows without entries in consecutive write-back cycles
     - Two entries, two locked reads, both granted
   * - lock_write_during_fill
     - SWRITE applied while a locked read result of another flow arrives
     - Both states are kept, and the next waiter sees the written state
   * - lock_sram_reset_write_in_flight
     - SRAM reset with writes between address and data phase and in the
       request queue
     - Every write reaches the SRAM with defined data, three deselected
       cycles come before the reset, and the flow state matches the model
   * - lock_sram_reset_locked_read
     - SRAM reset while a locked read result waits in the response queue, with
       a waiter on the flow
     - The holder's frame gets the fault verdict, and the waiter reads the
       entry again after the reset and is granted

The engine unit testbench runs every case above except
lock_sram_reset_write_in_flight, which the SRAM controller unit test covers
with its drain-before-reset case. lock_release_then_flock and
lock_write_during_fill reach their exact cycle only by the timing of the
stimulus, which the testbench does not check.
