=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. A second
reading of the plan against the requirements found four more cases (S1 to S4).
Every row below held for the plan, and the plan was fixed before the affected
unit was designed. The last column names the test or run that shows the fix,
and says so where that test does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - One flow at line rate. A waiter was served only after the holder's SRAM
       write and its own second read, about 0.2 us plus 87.5 ns per pass. One
       connection in both directions of a link arrives every 336 ns, so the
       ring filled in about 0.4 ms and the latency bound broke.
     - The engine's lock table forwards the holder's state to the next waiter
       without a second read, and the write is posted. The locked section is
       at most three instructions, which the assembler enforces.
     - Assembler test that rejects a four-instruction locked section, the
       top-level scenarios ``flow``, ``one_flow`` and ``flow_states`` (one
       connection in both directions of a link at line rate for up to 1 ms,
       in ``flow_states`` with every frame changing or testing its state),
       and the full-length run of forwarded flows, in which
       sixteen flows a link carry both directions at line rate for one
       second with every ring flat at 68 words (runs/full-run-2.md).
   * - R2
     - high
     - Lock leak and deadlock. A frame that ended after its locked read
       without a write kept the lock. A waiter at the head of the in-order
       SRAM request FIFO blocked the holder's own write. The engine watchdog
       never tripped because the other direction kept retiring frames.
     - Waiters are parked in the lock table and the locked read is sent only
       once granted. A lock is released by the write or by any end of the
       holder's frame. The watchdog ages each context and each direction.
     - Murphi models with faults and resets (fourteen seeded faults caught).
       Watchdog unit test (context and direction ages, sticky trip), and the
       top-level relay_context and relay_direction scenarios, in which one
       context never retires or one direction stops while the other runs and
       the relay time is measured against the relay bound.
   * - R3
     - medium
     - Order against the model. Locks were granted in the order contexts
       reached the locked read, so two frames of one connection could update
       state in either order. Policers refilled at update time, so which ARP
       frame passed depended on pipeline jitter.
     - State updates happen in lock-grant order, which the RTL records as a
       trace that the testbench follows when it calls the model. Policers
       refill by arrival stamp.
     - Top-level testbench with overlapping frames of one flow on both ports.
       Policer unit test (stamp rule, trace order), and the top-level mixed
       and counters scenarios with ARP floods, in which the RTL's policer
       trace is applied to the model in trace order.
   * - R4
     - high
     - Counter forwarding window. Block RAM output, SECDED decode, a 64-bit add
       and re-encode take more than one cycle, so an update two or three
       cycles after another to the same index read a stale word. A double-bit
       error was rewritten with fresh check bits.
     - Every operation compares its index with all operations in flight
       through the write cycle and takes the newest value. A double-bit error
       skips the write, latches the index and flags the host.
     - Counter unit test (every distance 1 to 8 separately, single- and
       double-bit injection), and the top-level counters scenario: every
       counter against the model, the distances seen at the counter unit, and
       ECC injection read back through the host port.
   * - R5
     - high
     - One-sided FIFO reset. Port 5's RXC stopped 25 words into a frame. The
       receive reset returned the write pointer to 0 while the core side held
       300, so 724 stale words with old good marks were sent again.
     - Each clock-crossing FIFO is reset as a unit by handshake, and the open
       frame is ended as aborted.
     - Murphi model of the FIFO reset handshake, FIFO unit tests with each
       side reset alone and a stopped write clock, and the top-level rxc_stop
       and reset_rx scenarios.
   * - R6
     - high
     - Watchdog on the clock it watches. With the 25 MHz oscillator stopped,
       both PLLs lost lock, but the watchdog ran on ref_clk and the relays
       never dropped.
     - Watchdog and relay drive on the on-chip oscillator, with a ref_clk
       presence check.
     - Clock and reset unit test of the presence and lock outputs, the
       watchdog unit test at the nominal oscillator and 15 % either way, and
       the top-level relay_ref and relay_pll scenarios, which stop ref_clk or
       drop the core PLL lock and measure the relay time.
   * - R7
     - medium
     - PLL B VCO at its floor. 80 and 100 MHz share a VCO only at multiples of
       400 MHz, and a slow oscillator took it below the EHXPLLL range.
     - sram_clk from PLL A (500 / 5). PLL B runs engine_clk alone at 640 MHz.
     - PLL settings and VCO figures in the budgets, checked by the synthesis
       flow.
   * - R8
     - medium
     - Grade-7 plan untimeable. The alternate-group select relied on a
       two-cycle path that nextpnr cannot constrain, and the condition path
       was unchanged.
     - Real register stages: registered arbiter choice, registered condition
       with precomputed candidates, and the control store word registered in
       each engine before it forms any address (rows U1 and U2 give the
       pass and the lock hand-off that follow).
     - Out-of-context timing of two engines on one control store on three
       seeds of both grades (runs/engine-ooc-10.md, runs/engine-ooc-11.md)
       and the whole image on four seeds of each grade (runs/pnr-13.md,
       runs/pnr-14.md).
   * - R9
     - medium
     - SRAM clock hold. Forwarded in phase, the clock reached the pin up to
       2.94 ns after the edge while the address could change from 2.84 ns.
     - The SRAM clock is forwarded inverted and read data is captured on the
       falling edge.
     - SRAM budget of the interface timing section, with the SRAM part and
       board figures marked assumed because no part is chosen. Every SRAM
       output and captured input sits in an I/O cell register, as a placed
       harness of the centre showed on grades 8 and 7.
   * - R10
     - medium
     - SRAM write cut by reset. A write takes its address at one edge and its
       data two edges later, and a reset in between wrote reset values into a
       flow entry.
     - The SRAM domain drains before it resets, and its pin registers reset
       synchronously.
     - The top-level reset_sram scenario resets the SRAM domain with flow
       writes in flight, the SRAM model checks that no write carries undefined
       data, and the flow state is compared with the model afterwards.
   * - S1
     - high
     - Core reset alone with ten frames in engine 0. The rings and sequence
       numbers restart while the contexts keep running, so the accept verdict
       of old frame 3 was applied to new frame 3. An engine reset alone let a
       read already in the SRAM controller answer a context that now runs
       another frame.
     - A core reset aborts all engine contexts. Dispatch discards a verdict
       whose slot is not outstanding and counts it. An engine reset makes the
       SRAM controller discard that engine's outstanding read responses.
     - Murphi models with engine resets. Core and engine reset tests in the
       top-level testbench.
   * - S2
     - medium
     - Frames A (stamp 1000) and B (stamp 1084) of two flows share a policer.
       A waits for a lock, so B updates first, and A's interval 1000 - 1084
       wrapped to almost the full range and filled the bucket. The model,
       called in lock order only within a flow, could pass the other frame.
     - A negative interval counts as zero and the later stamp is kept.
       Stamps restart after a core reset. Policer updates are traced with
       their stamps and applied to the model in that order.
     - Policer unit test with an older stamp (zero interval, stamp kept), and
       the trace-ordered model in the top-level testbench.
   * - S3
     - high
     - An engine reset asserted asynchronously cleared the address and write
       enable registers of the counter RAM at slightly different times, so one
       edge wrote counter 0xABC's value into counter 0x0BC with valid check
       bits.
     - Every reset is synchronous at assertion and release, and every flop
       resets synchronously.
     - Design rule, checked by reading the RTL. Reset tests in the unit and
       top-level testbenches.
   * - S4
     - high
     - The host wrote "blocked" into flow X while context 3 held its lock.
       Context 3 then posted a state computed from the old word, and waiters
       were served from the table, so the host's write was never seen.
     - Host accesses to the flow table go through the owning engine's lock
       table as a seventeenth requester.
     - Murphi models include the host. The top-level meets scenario writes a
       flow entry through the host port while a frame holds its lock, and the
       next holder sees the host's value.

Review of the specification
---------------------------

The specification changes the plan in places: header dispatch parses the frame,
every reset is synchronous at assertion, and the instruction set, the
classification function and the reset outcomes are now concrete. These changes
were reviewed in the same way, against the requirements, the plan and the
specification only. The rows marked open stay in the known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A flow is identified by a 32-bit hash only, and the CRC is linear, so a
       SYN to a refused service can be crafted to match an established flow's
       entry and is forwarded.
     - Flow and host keys are hashed with a keyed tabulation hash (HASH) whose
       4,096-bit key the host writes through HASH_KEY, and the tables are
       cleared after each new key. The protocol enters the flow hash through
       a first step of its own, and an IPv6 address through a digest of one
       step per word instead of an xor fold. An IPv6 source folded onto an
       open flow's address and a UDP flow from lo xor 0x17 beside a TCP flow
       from lo therefore no longer hash alike under every key. A frame of no
       open flow matches an entry with a chance of at most c f x 2^-16, where
       f is the occupied fraction of the flow table, c is 4 for an IPv4 frame
       (6 with IPv6 flows open) and 12 for an IPv6 frame, and each hash step
       is taken as a fresh random value (classification section). Still
       open: the public default key until the host writes one, and what a
       sender learns from the frames that pass, because tabulation is not a
       pseudorandom function.
     - Simulator tests test_default_hash_key and test_default_key_spreads,
       the model's hash vectors, the program tests under a random key, the
       engine co-simulation with the key written through its port, the model
       test test-forged (both constructions and match counts under three
       keys) and the top-level forged_flows scenario.
   * - T2
     - high
     - An allowed SYN whose index collides with a live flow replaced the live
       entry, and the live session's next frames were dropped with rule 10.
     - A new flow is created only into a FREE, CLOSING or invalid entry.
       Otherwise the SYN is dropped with rule 11 and the live flow is kept.
     - Reference model cases for every free and live state, and the program
       tests test_live_entries_are_kept and test_colliding_flows.
   * - T3
     - medium
     - END could take its rule only from cval or R, so a frame that created a
       flow had to repeat its service lookup, and a refused one did so under
       the lock.
     - END takes its rule from any side source, including a register.
     - Assembler test test_end_rule_sources and the engine testbench that runs
       the program.
   * - T4
     - medium
     - The SRAM powers up with random contents, so 15 of 16 first reads failed
       their parity check and faulted good frames.
     - The controller clears the SRAM after power-up before the links leave
       bypass, and an SRAM reset that ends before the clear has written every
       word starts it again from word 0.
     - SRAM controller unit test (exactly 524,288 clearing writes).
   * - T5
     - medium
     - A TABLE or SREAD inside the locked section held the lock for about
       412 ns, longer than the 336 ns between two frames of one flow. On
       grade 7 the grant-to-grant time has less than two cycles in hand.
     - The assembler rejects any wait inside a locked section. The
       reorganized engine passes one flow's lock from frame to frame in 23
       engine cycles, 24 when the section ends with END, against 26.88
       cycles between two frames of one engine at line rate (row U2); the
       same cycle counts hold on both grades.
     - Assembler test test_wait_inside_locked_section_is_rejected, the
       engine case ``lock_handoff`` and the top-level scenario ``one_flow``.
       The thin margin is listed in the known issues.
   * - T6
     - medium
     - A posted flow write still in the request FIFO was lost by an SRAM or
       engine reset after its frame had been forwarded.
     - Both resets perform every request already in the request FIFOs.
     - Flow-lock models with resets, SRAM controller unit test.
   * - T7
     - medium
     - After a core reset, waiters and late responses of aborted contexts were
       undefined and could fault the next frame in the same slot.
     - A core reset always resets the engine domain with it.
     - Clock and reset unit test, top-level core reset test.
   * - T8
     - medium
     - An engine reset lost rule counter increments and had no unit to count
       the faulted frames.
     - The counter unit resets only at power-up, board reset and PLL lock
       loss. A rule counts a frame when dispatch applies its verdict, through
       a count FIFO with the same resets, and dispatch counts the frames that
       a reset faulted.
     - Counter unit test of the reset rule, and the top-level reset_engine
       scenario, after which every counter still matches the model.
   * - T9
     - medium
     - A host flow-table read had no tag and could miss its SPI byte.
     - The host reads with tag 16 in two steps, with a busy status.
     - Engine register unit test (SRAM_DATA busy until the data arrives), and
       the top-level meets scenario.
   * - T10
     - medium
     - The host table is direct-mapped, so two colliding addresses cannot both
       be blocked, and a blocked host can still be reached as a server.
     - Open. The host table blocks the source of opening frames, as the
       classification section now states. Listed in the known issues.
     - None.
   * - T11
     - medium
     - A host reset cleared CONTROL and put every link into bypass.
     - CONTROL, FAULT_ACTION and the interrupt enables reset only at
       configuration, a board reset and a PLL lock loss.
     - Host port unit test, and the top-level reset_host scenario with a
       transfer in progress.
   * - T12
     - low
     - Undefined encodings, a FAULT_ACTION contradiction, the global clock
       count, the loader scope, stamp aliasing after a long halt, missing
       meeting cases, the watchdog threshold, the issue-rate claim, and two
       IPv6 addresses that fold to one value.
     - Text fixed for all but the stamp aliasing, which is listed in the
       known issues. The IPv6 fold is replaced by the address digest (T1).
     - Simulator test test_reserved_encodings_fault.
   * - T13
     - medium
     - An engine reset of 30 us at full load leaves about 90 frames a link in
       the rings, and dispatch drains them at 1.32 times the arrival rate, so
       frames that arrive after the release still waited up to 4.03 us.
     - The resets section states the rule: after an engine reset alone of
       length t, the bound holds for every frame whose last byte arrives more
       than 3.2 t + 1 us after the release. Frames before that point are
       reported, not held to the bound.
     - The top-level reset_engine scenario at full line rate, which checks
       every frame after the stated point and prints the drain figures.
   * - T14
     - high
     - Synthesis folded the two power-on flops, which had no reset and no
       initial value, to constant 1, so the image never requested its SRAM
       clear after configuration. Every RTL simulation used the power-on
       model, which starts from zero.
     - The flops have an initial value of zero.
     - The gate-level run (make test-gate), which fails unless the clear
       writes all 524,288 words after board_reset_n rises.
   * - T15
     - medium
     - Two synchronizers were fed through logic in the source clock: the NOR
       of the sixteen context busy flags into core_clk and the OR of two
       reset requests into sram_clk. Either can glitch and be sampled as a
       false idle or a short request.
     - Both are registered in their source clock before they cross.
     - The clock-crossing check of make pnr, which lists every crossing of
       the synthesized image and fails on one that no kind of the clock
       crossing section matches.

Review of the grade-7 changes
-----------------------------

The move to grade 7 changed the architecture: the engine registers the control
store word and its pass grew to eight cycles, write back hands lock operations
straight to the table, lock holders are picked first, the transmit gap rule
changed and the header RAM order gained an assertion. These changes were
reviewed in the same way, against the requirements, the plan and the changed
specification only, and the interface budgets were recomputed for grade 7.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 26 26

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The latency budget used 150 ns for an SRAM round trip against about
       230 ns through the lock table, and left out the wait in dispatch and
       the lock wait when both ports of a link end frames of one flow
       together. A tagged IPv6 SYN on the 23-issue path behind a three-pass
       RST of its own flow reached 4.213 us with the eight-cycle pass.
     - A context whose instruction neither ends the frame nor waits rejoins
       the ready mask one cycle early, so a plain pass is seven cycles, and
       SREAD and SWRITE pass the lock table in two cycles. The budget is
       derived again with every wait (3.963 us).
     - The top-level scenario ``latency_pair``, which sweeps the phase between
       the two ports and measures 3.861 to 3.893 us on seeds 1 to 6
       (runs/latency-pair-2.md), and the engine case ``pass_length``.
   * - U2
     - high
     - The eight-cycle pass made one flow's grant-to-grant time 28 cycles
       (350 ns) for a three-pass locked section, against 336 ns between two
       frames of one engine at line rate.
     - Direct take from write back, an early ready bit on a grant, lock
       holders picked first and the shorter table operations: 23 cycles
       (287.5 ns), 24 when the section ends with END.
     - The engine case ``lock_handoff`` and the top-level scenarios
       ``one_flow`` and ``flow_states``.
   * - U3
     - medium
     - The latency check left out the whole wait behind the previous frame,
       even while that frame was itself waiting for its verdict, so a growing
       backlog was hidden (2.648 us reported where frames waited 168 us).
     - The check leaves out only the time in which the frame, once its
       verdict is taken, waits while the port sends earlier frames and their
       gaps.
     - The planted fault ``lock_slow``, now caught by the latency check, and
       every top-level scenario (runs/latency-rule-1.md).
   * - U4
     - medium
     - Every clock of the top-level bench was rounded to the 1 ps step and
       Verilator cast the time to whole nanoseconds, so offsets below about
       250 ppm never took effect and the transmit gap rule was never
       exercised by a clock offset.
     - Each clock keeps exact edge times, each is measured against its
       request, and the full-length mixes hold one port 200 ppm above its
       egress for the whole segment.
     - The clock check of every scenario, seen to fail on the old driver, and
       the full-length runs of the release.
   * - U5
     - medium
     - The transmitter shortened the gap whenever a second frame waited,
       which at line rate was almost every gap.
     - 12-byte gaps, and 8 bytes only while four or more forwarded frames
       wait behind the frame being sent.
     - The gap testbench of ``make test-port`` and the short-gap count of the
       forwarded full-length run.
   * - U6
     - medium
     - One SRAM data bus enable register drives all 36 data pins and reaches
       the far byte lanes up to 6.8 ns after the edge on the whole image, so
       the turnaround from a write to a read overlapped on both grades.
     - Each data pad takes its enable from the tristate register of its own
       I/O cell, 2.93 to 3.73 ns to the pad on either grade.
     - ``make io-budget SPEED=7`` and ``SPEED=8`` on the routed seeds, which
       fail a data pad whose enable does not come from its own I/O cell
       (runs/io-timing-grade7.md, runs/sram-bus-enable.md).
   * - U7
     - low
     - The header RAM order assertion failed an early read but not a write to
       a slot whose context was still busy.
     - The assertion also fails such a write.
     - The planted design fault ``busy_late``.
