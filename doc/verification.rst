Verification
============

The top-level testbench runs kenema_acl_top in Verilator and checks it at its
pins against the reference model. Eight link partners drive the RGMII receive
pins with clocks of their own, eight monitors take the frames back from the
transmit pins, a cycle model of the SRAM answers on the SRAM pins, a clause 22
PHY model on each side answers the management pins, and an SPI host reaches
the register map through the host port. A C++ bridge, called
through DPI, generates the frames, keeps the scoreboard, drives the host port
and calls the model in the order that the engines grant their flow locks. A
few checks read the design by hierarchical name. Every such path is in one
file, except the nets of the reset checks, which a bind statement names. Every run ends with the line ``N passed, N failed``, and the exit code is
non-zero when anything failed.

Running the tests
-----------------

You start everything from the top of the checkout. The simulator is built in
``build/top_tb/`` and every run writes its log there.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Where
   * - ``make test-top``
     - The short scenarios below against the design, eight at a time
     - CI
   * - ``make test-top-clear``
     - ``clear_control`` on the image as delivered, with the power-up SRAM
       clear
     - CI
   * - ``make test-top-clear-all``
     - The three scenarios of the power-up SRAM clear on the same build
     - outside CI
   * - ``make test-top-full``
     - One second of minimum-size frames on all eight ports, 11.9 million
       frames, in 20 segments, with ``MIX=forward`` nearly all forwarded
     - outside CI
   * - ``make test-gate``, ``make test-gate-four-state``
     - The synthesized netlist with mixed traffic in Verilator, and four-state
       after reset in Icarus
     - outside CI
   * - ``make test-top-stand-in``
     - The scenarios that the behavioural stand-in supports
     - by hand
   * - ``make test-top-faults``
     - The stand-in with each of its planted faults, then the design with
       each design fault, every one of which must fail
     - by hand

The targets take these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``TOP_TB_BUILD``
     - ``build/top_tb``
     - Folder of the simulators, logs and the swap program
   * - ``TOP_TB_RULES``, ``TOP_TB_SRAM``
     - ``build/kasm/rules/default/``
     - Rule table and SRAM images, compiled from ``tests/cases/default.rules``
   * - ``TOP_TB_PROGRAM``
     - ``build/kasm/program.hex``
     - Classification program, from ``make program``
   * - ``TOP_TB_SEED``
     - 1
     - Seed of the first scenario, the others take the following seeds
   * - ``TOP_TB_JOBS``
     - 8
     - Simulations run at the same time
   * - ``TOP_TB_ABSENT``
     - empty
     - Probes to leave out of the build (``MAC``, ``ENGINE``, ``COUNTERS``,
       ``MEMORIES``, ``SRAM_DRIVE``, ``RULE_COUNTERS``, ``POLICERS``,
       ``RING``, ``DISPATCH``, ``HEADER_RAM``). A check that needs a probe
       left out is reported as failed. Leaving out ``RING`` also leaves out
       ``DISPATCH``.

The runner prints the progress of every scenario with its name in brackets,
then one result line per scenario, and last the sum of all checks. A scenario
listed in ``tests/known_misses.txt`` as ``test-top/<scenario>: reason`` is
still run and reported, but does not fail the target. To run one scenario by
hand, call the simulator with plusargs:

.. code-block:: sh

   build/top_tb/design/Vtop_tb +scenario=tests/cases/top/mixed.scn \
       +rules=build/kasm/rules/default/rules.hex \
       +sram=build/kasm/rules/default/sram.hex \
       +program=build/kasm/program.hex +swap_program=build/top_tb/drop_all.hex \
       +seed=3 +frame_log=build/top_tb/frames.log +sram_dump=build/top_tb/sram.hex

``+frame_log`` writes one line per frame with its identity, kind, sequence
number, model and design verdicts, latency and flow entry. ``+sram_dump``
writes every nonzero SRAM word at the end in the image format of the model.
``+progress_us`` sets the interval of the progress lines. Two environment
variables add detail to the log: ``TOP_TB_HOST_LOG`` prints every host access
and ``TOP_TB_FLOW_DEBUG`` every lock grant with its flow entry.

At time zero the testbench loads the rule image into the rule table memory
and the program into both control stores with ``$readmemh``, and opens the
model with the same rule and SRAM images, so the design and the model start
from the same tables. The model is given the design's default hash key, and a
run whose model starts from another key fails one check.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/top_tb.sv``
     - The top, reference clock, power-up, SPI host, scenario runner, probes
       and forces
   * - ``tb/top/rgmii_source.sv``
     - One link partner: its receive clock and the RXD and RX_CTL nibbles
   * - ``tb/top/rgmii_sink.sv``
     - One transmit monitor
   * - ``tb/top/mdio_phy.sv``
     - The clause 22 PHY model of one side
   * - ``tb/top/clock_meter.sv``
     - The meter that times the edges of one clock
   * - ``tb/top/reset_checker.sv``
     - The port checks around domain resets, bound into kenema_acl_top
   * - ``tb/models/sram_model.sv``
     - The SRAM cycle model
   * - ``tb/top/frames.cpp``
     - The frame generator and the keyed flow hash
   * - ``tb/top/bench.cpp``
     - Scoreboard, SRAM contents, host operations, counter, policer and relay
       checks, scenario reader and the DPI functions
   * - ``tb/top/probes.svh``
     - Every hierarchical path into the design
   * - ``tb/top/run_top.py``
     - The runner, with the segments of the full-length run
   * - ``tb/top/stand_in/``
     - The behavioural stand-in for the design
   * - ``tests/cases/top/``
     - Scenario files, the swap program and the lists of planted faults

Clocks
~~~~~~

ref_clk runs at 25 MHz with an offset that the scenario sets, and the PLL
models get the same offset through their ppm control. The oscillator model
runs at the percentage that the scenario gives. Each receive clock runs at
125 MHz with an offset of its own that drifts along a triangle, so the phase
of every receive clock against core_clk moves throughout the run. Most
scenarios spread the offsets from 20 to 100 ppm, half of the ports fast and
half slow. ``rx_offset`` runs every receive clock 3 % fast on purpose.

Every clock source keeps the ideal time of its next edge in real picoseconds
and waits for the rounded difference to it, so no edge is more than 0.5 ps
from its ideal time and the offset holds over the whole run. Waiting for the
half period itself would round it to the 1 ps time step, which loses any
offset below 250 ppm on a receive clock. A meter on each clock times windows
of rising edges, and the testbench prints every clock's offset as requested
and as measured, and each receive clock's offset against ref_clk. A clock
that is never timed, or whose measured offset is more than 1 ppm from the
requested one, fails the run.

The PHYs are taken to be strapped for internal delay on receive and none on
transmit, as the plan assumes for the board. The source therefore changes RXD
and RX_CTL halfway between two RXC edges. The low nibble and RX_DV come before
the rising edge, the high nibble and RX_DV xor RX_ER before the falling edge.
The monitor takes the low nibble and TX_EN at the rising edge of TXC and the
high nibble at the falling edge. A frame has seven preamble bytes and the SFD,
and the generator leaves at least 12 bytes between frames.

Host port
~~~~~~~~~

The SPI host drives spi_sck in mode 0 at host_clk / 8, the fastest rate the
port allows, scaled with the reference offset so that it never runs faster.
spi_mosi changes half a period before each rising edge, spi_miso is sampled
at the rising edge, and spi_cs_n stays high for 160 ns between transfers. A
write takes 9.2 us and a read 11.8 us. Every read checks its status byte,
which must be 0x00 unless the scenario expects a domain in reset or a busy
SRAM_DATA. The scenario commands below queue host accesses, and the bridge
checks each answer against the model.

The loader writes only the words of a program image that are nonzero and
differ from what the stores hold, because the other words are unreachable
from the new program. A swap between the classification program and the
one-word test program therefore takes six writes.

A hash key set by ``hash_key`` invalidates every SRAM entry, as the host
register map warns. The testbench clears its SRAM model and reopens the model
with empty tables instead of writing 256K words through the port.

PHY management
~~~~~~~~~~~~~~

Each side has one clause 22 PHY model on phy_mdc, phy_mdio and phy_reset_n. It
takes a frame after at least 32 ones of preamble, answers only the address that
the scenario gives it, and holds 32 registers of 16 bits. Register r starts at
0x0140 + r on the left and at 0x1140 + r on the right, and returns to that
value while phy_reset_n is low, when the model also ignores MDIO. In a read the
model leaves the first turnaround bit to the pull-up, then drives the second
to 0 and each data bit after the output delay that the scenario sets, up to
the 300 ns that clause 22 allows. A scenario can also have it leave the
turnaround undriven.

From the start bits to the last bit of every frame the model measures the
following, with T the host_clk period of 20 ns corrected by the reference
offset:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Passes when
   * - MDC period and high time
     - Within 0.1 ns of 22 T and 11 T
   * - MDIO change by the master after the last MDC rise (hold)
     - At least 12 T less 0.1 ns
   * - MDIO change by the master before the next MDC rise (setup)
     - At least 10 T less 0.1 ns
   * - MDIO driven by the master while the PHY drives it
     - Never, at any MDC rise, through a probe of the design's MDIO enable

The testbench compares each frame's operation, PHY address, register and
write data with the MDIO write that started it, and the data of each host
read of MDIO with the bits the PHY sent. A write's turnaround must read 10 on
the line, and so must a read's when the PHY drives it. After a read whose
turnaround the PHY left undriven, bit 30 of MDIO must read 1, and 0 after any
other read. The register map does not define that bit yet, and it reads 0, so
the scenario that leaves the turnaround undriven fails until the master
reports it.

Two further checks run on both sides in every scenario, from time zero,
whatever the frames. Every MDC high and low phase must last at least 160 ns
and every period from rise to rise at least 400 ns (IEEE 802.3 clause
22.2.2.11). Clause 22 sets no maximum, so MDC may rest low in a reset. Each
length is taken between the edges at the pins, with the reference offset in
it, and only 2 ps are allowed for the rounding of the edges to the time step.
A fast reference therefore shortens every phase that the check sees, and
``mdio_fast_reference`` runs at the 100 ppm limit of the budgets. The second
check requires both phy_reset_n pins to be low from the fourth host_clk edge
of host_power_reset until it falls, which covers configuration, every board
reset and every PLL lock loss. A run that sees no MDC period on a side, or no
host power reset, fails that check as one that cannot run. The summary gives
the shortest phase and period per side and the host_clk cycles checked in
power reset.

A host domain reset abandons the management frame on the line and releases
MDIO. The PHY model then drops the frame at the rise of host_reset, together
with any bit it was about to drive, and waits for a new preamble. A real PHY
would take the rest of the frame from the pull-up, which clause 22 leaves
undefined.

The unit testbench of mdio_master (``make test-host``) runs host_clk at
19.998 ns, 100 ppm fast, and holds every MDC phase to the same clause 22
limits in nanoseconds. In host_clk cycles it requires a period of 22, every
high phase of 11 (also one that a reset lands in), every low phase of 11, and
the first rise 11 cycles after the last edge of a reset that meets a low
phase. MDIO must change at least 12 cycles after a rise and 10 cycles before
the next, and busy must fall 1,409 to 1,430 cycles after start is taken. The
reset sweep lands a reset at each of the 22 phases with lengths of 1, 2, 5,
11, 12, 22 and 33 cycles.

Traffic
~~~~~~~

The generator makes each frame when its port is ready to send it, so it can
react to resets. Every frame carries its identity twice, in the
source MAC address (0x02, the port, a 32-bit serial number) and as the serial
number in the first four bytes after its headers. The ``mixed`` traffic holds
these frames:

* TCP connections between the two ports of a link, opened from either side,
  with SYN, SYN and ACK, ACK, data, FIN or RST, and UDP flows in both
  directions, over IPv4 with and without options and over IPv6, some tagged,
  to services that the rule image has and does not have,
* opening frames from the hosts of the SRAM image, blocked and not blocked,
* frames of the flows that the SRAM image already holds,
* ARP, other EtherTypes, IPv4 and IPv6 ICMP, IPv4 fragments, a bad IPv4 header
  checksum or length, other IP protocols, IPv6 with a hop-by-hop or fragment
  header, one, two and three VLAN tags, short TCP, UDP and ICMP headers,
* bad FCS, runts from 20 bytes, oversize frames up to 1,606 bytes and frames
  with RX_ER.

The generator reads the service ports, VLANs, EtherTypes and ICMP types from
the rule image. It recovers a source address for every host entry and a key
for every flow entry of the SRAM image by finding a value that the keyed hash
maps to the entry: the low and high 16 bits of the value each select four key
words, so the low halves are tabulated and each high half is looked up.
85 % of the frames are as short as their headers allow, at least 64 bytes, and
the rest run up to 1,526 bytes. The ``minimum`` traffic is 64-byte frames only,
and ``arp`` is an ARP flood of 64-byte frames, which the program polices with
policer 0.

``flow`` is one TCP connection to service 502 that both ports of a link carry
at line rate once it is open. Its SYN waits until 5 us after the link's first
frame, because a frame that starts while a receive FIFO still reopens after
power-up may be refused, and a refused SYN leaves every later frame of the
connection without a flow. Until the handshake is done the ports send ARP
frames. The client's address is the lower one, so the client's port sends in
the lo-side orientation and the server's port swapped.

``flow_states`` is also one TCP connection to service 502 per link, on a flow
entry that no other flow and no entry of the SRAM image holds, but every frame
of it tests or changes its state. Both ports step through SYN, SYN and ACK,
ACK, FIN with ACK and RST with ACK at line rate, the second port one step
ahead, and each port skips a step one time in eight, so the two directions
meet in every state. Most of these frames hold the flow lock up to a state
write. Which frame of a pair is granted first decides the verdicts, and the
model follows the grant order as everywhere else. The ports send frames to
the stateless UDP service 514 for the first 5 us.

``pair LINK PERIOD FIRST LAST STEP`` gives both ports of a link to one tagged
IPv6 TCP flow to service 502 with VLAN 100, 82-byte frames. The low port sends
RST frames, which clear the entry in three locked passes when the flow is
half-open. The high port sends SYN frames from a source whose host entry
matches with action 2, so each takes the 23-issue path and opens the flow
again. The command writes that host entry into the SRAM and the model before
the run. Frame k of the low port ends at a start time plus k periods, and
frame k of the high port an offset later, which steps from FIRST to LAST and
back by STEP. At the end the testbench prints the worst latency of both frames
for each offset, the worst frame of each side with its lock grant, verdict
and transmit times, and fails every frame whose net latency reaches 4 us (Budgets,
Latency, Measured worst case).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - MAC interface
     - Every frame reaches the MAC to packet buffer stream exactly once, in
       order, with the status of its kind. A good frame arrives intact.
   * - Verdict
     - The engine ends every stored frame with the verdict and rule number of
       the model, or of the swapped program. A fault verdict passes only inside
       a reset window. No frame stored in logical bypass is classified.
   * - Egress
     - A forwarded frame leaves on the partner port intact, after its verdict
       or unclassified in bypass, in arrival order, exactly once. A dropped or
       refused frame never leaves.
   * - Wire format
     - Seven preamble bytes and the SFD, no TX_ER, at least 8 bytes of gap,
       from the first scenario command on.
   * - Latency
     - Below 4 us for every frame outside a reset window or a forced stall.
       After an engine reset alone, the frames that end before the point of
       the specification (Resets, Latency around a reset) are reported apart
       and every later frame is held to the bound.
   * - Flow state writes
     - Every SRAM write to a flow entry carries the next state that the model
       reached for it, in lock-grant order, and every state reaches the SRAM.
       A host write under a lock is the entry's state from the host's grant on.
   * - SRAM pins
     - No write of undefined or corrupt data, no bus contention, no burst
       cycle, no access during the SRAM reset, three deselect cycles before it.
   * - Tables at the end
     - Every SRAM word equals the model, with correct byte parity.
   * - MAC counters
     - Every counter equals what the MAC stream and the transmit pins showed
       since the last core reset. A frame whose last byte leaves the pins
       while the core domain is in reset was finished before the reset and is
       not counted. rx_fifo_drops must not exceed the frames of a reset
       window that never reached the MAC stream. Such a frame is counted once
       a later frame of its port has reached the stream, or 2 us after its
       last byte.
   * - Rule counters
     - All 4,096 counters in the counter memory, read by hierarchical name,
       have a zero syndrome and equal both the model and the sum of the
       updates seen at the counter unit. Every counter the model holds as
       nonzero reads the same through the host port, low word first.
   * - Rule counts at the end
     - In every run, each counter in the counter memory equals the counts of
       the verdicts that dispatch applied, as described below.
   * - Count FIFO room
     - No link writes a count into its count FIFO while the FIFO shows no
       free entry, so no count of an applied verdict is refused.
   * - Policers
     - Every traced policer update gives the outcome of the model's policer
       when applied in trace order, the model takes each outcome once for its
       frame, and the 64 policer registers read what the model holds.
   * - Host port
     - Every read has the expected status byte and value. A read of a domain
       that stayed in reset for the whole transfer is refused with status 1, a
       refused read overlaps a reset, and a write to a domain in reset is
       discarded.
   * - Relays
     - relay_drive of the links concerned falls inside the window of the
       specification (Budgets, Relay bound), the other links stay inline, the
       cause bits read from WATCHDOG, and a trip holds until the host clears
       link enable.
   * - Recovery
     - Every reset ends, every engine gives verdicts after it, and a port
       whose clock stopped carries frames again.
   * - Ports around resets
     - No port in the table of the specification (Resets, First cycle after a
       reset) takes a transfer while the logic behind it is in reset. In the
       first cycle after a release every port except the egress push refuses
       what it is offered, and a port whose sender is outside the reset has a
       transfer offered.
   * - PHY management
     - The frame, timing and turnaround checks above, phy_reset_n as
       CONTROL bits 17:16 set it, every MDC phase against clause 22, and both
       phy_reset_n pins low through every host power reset.
   * - Header RAM order
     - Every read of a header RAM slot whose context holds a frame comes at
       the fourth engine_clk edge after the slot's last write or later. A slot
       never written since power-up is not checked. An engine that ends frames
       with no such read fails the check as one that cannot run.
   * - Header RAM slot reuse
     - No header RAM write goes to a slot whose context is busy. An engine
       that ends frames with no header RAM write fails the check as one that
       cannot run.
   * - Flow frames
     - With ``flow_frames``, every frame of the link's connection that is
       forwarded leaves within 4 us of its last byte, with the wait behind
       earlier frames included, and with ``forwarded`` none is dropped.

Latency runs from the end of the last byte at the receive pins to the rising
TXC edge of the first preamble byte, less the time in which the transmit port
was busy with earlier frames and their gaps (Budgets, Latency). The testbench
keeps a running total of busy time for each transmit port. A frame adds the
time from the rising TXC edge of its first preamble byte to the end of its
last byte, and its gap adds 96 ns, or less when the next frame starts sooner,
so an 8-byte gap adds 64 ns. The total is taken for each frame when dispatch
takes its verdict (at the end of its last byte in for a frame in bypass), and
again at the start of the frame on the transmit pins, and the difference is
subtracted, so the time the port is busy while the frame is still being
classified counts. The gate-level bench sees no verdict and takes the first
total at the last byte in, which leaves out more. The rule does not depend on the gap that
the transmitter chooses, and a frame that waits behind earlier frames which
are themselves still waiting for a verdict has that wait counted. The summary
gives the maximum and where it occurred, and the maximum with the whole wait
behind earlier frames included.

The verdict check follows the specification (Unit interfaces, Dispatch to
engine). A sequence number counts the good frames of a port stored in its ring,
modulo 64, so the testbench numbers every good frame that it sees end on the
MAC to packet buffer stream of its port. An engine names a frame by port in
link and sequence number in its trace, and the testbench takes the oldest
stored frame of that number that still waits, because more than 64 frames can
wait in a ring behind a stall. It calls the model for a frame at its lock
grant, or at its end if it took no lock, which is the order in which the
design changes flow state, and compares verdict and rule at its end. A grant
traced for the host applies the host's pending flow write to the model.

The policer trace names each update by engine, port in link and sequence
number. The testbench applies the update to the model's policer, compares the
outcome and keeps it. When the model reaches the POLICE of that frame, its
hook returns the kept outcome, so the model's verdict follows the design's
order of updates. Host writes to the POLICER registers are applied to the
model as well. An update whose frame still waits for its verdict when an
engine or core reset begins, or that is traced during such a reset, stays
applied to the model's policers, because the design applied it too. The model
may never classify that frame, so the update is listed at the end of the run
but not counted as unused.

The header RAM order is checked at the ports of each engine's header RAM.
Dispatch writes a slot in core_clk, and the engine reads it in engine_clk
after the slot's descriptor has crossed the descriptor FIFO. A descriptor
written at a core_clk edge moves the FIFO's Gray write pointer at that edge,
passes two synchronizer stages and the registered empty test at the next three
engine_clk edges and is readable after the fourth, which gives the bound of
four edges. The RAM has no read enable and samples an address at every edge,
so an edge counts as a read only while the context of the addressed slot is
busy, as the engine's context_busy output shows. At the end of each run the
testbench prints, per engine, the reads checked, the early ones, the closest
read in engine_clk edges, the most contexts busy at once and the most lock
requests waiting at the lock table's ports, each counted from the FLOCK taken
to its grant.

The same block checks slot reuse at each core_clk edge that writes the header
RAM, against context_busy of the slot's context. Dispatch hands a slot back
only after the slot's verdict has crossed into core_clk, several engine_clk
edges after context_busy falls, so the check does not depend on the order of
two clock edges that meet. The testbench prints, per engine, the writes
checked, those into a busy slot and the fewest engine_clk edges between a
context going idle and the next write to its slot.

The counter unit is probed at its update inputs. Two updates of one rule in
different engine_clk cycles count at their distance, and ``distances`` fails
unless every distance from 1 to 8 cycles occurred.

The updates only show what the design counted, so at the end of every run the
counter memory is also held to the fates of the frames. A rule counts a frame
when dispatch applies the frame's verdict, which is when dispatch passes the
frame's result to egress. The testbench probes that result at the port pair of
each link and gives every traced verdict one of three fates. It is applied
when dispatch took the verdict and the result carries the verdict's code. It
is faulted when the result is the fault of the sweep that follows an engine
reset. It is lost when a core reset ends it first. Only an applied verdict
counts, with the frame's length in bytes. Some counts are left open, and the
counter may then hold the value with or without them:

* a fault verdict that dispatch applies,
* a verdict applied while a core or engine reset window is open, whose result
  the sweep could also have given,
* a verdict that dispatch took but whose result never appeared, because a core
  reset cut it or a force held it back from egress,
* a count applied less than 2 us before a power-level reset of the counter
  unit or before the memory is read.

A take or result within 100 ns of the rise of core_reset still belongs to the
frames from before it, because each link takes the reset through a register of
its own. Counters whose word has a nonzero syndrome and counters that the host
cleared are left out, and the summary line gives how many. A frame that the
sweep faults before its verdict is traced is retired at its result, so that a
later frame with the same sequence number cannot take its place. Without the
dispatch probe (the stand-in) every traced verdict other than a fault counts
at once.

Undefined values do not exist in Verilator. Every run therefore starts each
register of the design from a random value drawn from the seed, and the SRAM
model checks the byte parity of every write. A write of a register that reset
or the data path never set is then caught with a probability of 15 in 16. The
same checks use ``$isunknown`` and catch it every time in a four-state
simulator.

SRAM model
~~~~~~~~~~

The model is a 512K x 36 pipelined SRAM with no turnaround, clocked by the
sram_clk pin, which carries the SRAM domain clock inverted. At each rising edge
it takes a new operation when ADV/LD_n is low and CE_n is low, with WE_n and
the byte write enables BW_n. A write takes its data at the second rising edge
after its address. A read drives its data from the next rising edge to the one
after, while OE_n is low. The contents live in the bridge, start from the SRAM
image with even byte parity in bits 35 to 32, and go to ``+sram_dump`` at the
end.

.. list-table::
   :header-rows: 1

   * - Timing
     - Assumed figure
   * - Clock to output valid
     - 3.0 ns
   * - Output hold from clock
     - 1.0 ns
   * - Clock to output on
     - 1.0 ns
   * - Clock to output off
     - 3.0 ns

These are assumed figures, as in the SRAM interface budget. Outside its valid
window the model drives random data, so a capture at the wrong edge shows as a
parity error. Bus contention is found through a probe of the design's data
output enable, because Verilator cannot tell from the pins whether the design
drives them.

Power-up SRAM clear
~~~~~~~~~~~~~~~~~~~

Every other build sets SRAM_CLEAR to 0, because the clear takes 5.24 ms of
simulated time. ``make top-tb-clear`` builds the same testbench with
``TB_SRAM_CLEAR`` defined, which keeps the image as delivered, in
``build/top_tb/clear/``. At time zero the SRAM model is filled with random
words drawn from the seed, so that about 15 words in 16 have bad parity, as a
real part powers up. The clear leaves every word zero, so the targets give the
model an empty SRAM image (``+sram=/dev/null``). A run whose image holds any
word fails as a check that cannot run.

The testbench keeps a map of the words written since the SRAM domain last left
reset. A reset that begins before every word has been written empties the map,
and the clear has finished once the map is full. The checks are these:

* Until the clear has finished, SRAM writes are not held to the flow state
  check.
* When the last word is written, every word must hold zero with good parity.
* A STATUS read with bit 4 at 0 fails while the clear has not finished.
* A STATUS read with bit 4 at 1 fails if it started more than 1 us after the
  last word, which leaves time for the synchronizer into host_clk.
* After the clear has finished, 16 zero writes in a row from word 0 up are a
  second clear and fail.
* At the end the clear must have finished, an SRAM domain reset must have
  begun during it, and STATUS bit 4 must have been read both at 1 and at 0.
  A run with an SRAM domain reset after the clear must also have held a
  table word at that reset. Otherwise the run fails.

The progress lines give the number of words written since the last reset.

Scenarios
---------

Each scenario is a file in ``tests/cases/top/`` with one command a line.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``title``, ``ref_ppm``, ``osc_percent``, ``rxc``, ``mix``
     - Name the run, offset the reference, the oscillator and the receive
       clocks (``same`` gives every port the same offset), choose the traffic
   * - ``run T``, ``drain T``
     - Send traffic for T, or stop sending and wait up to T for the design
       to empty
   * - ``write A D``, ``read A V [M]``, ``wait A V M T``
     - Host write, host read compared under a mask, host reads until the
       value matches or T has passed
   * - ``control set M``, ``control clear M``
     - Set or clear CONTROL bits, keeping the others
   * - ``load main``, ``load swap [discard]``
     - Load the classification program or the swap program through LOADER.
       With ``discard`` the engines run, and STATUS bit 0 must be set after.
   * - ``hash_key S``
     - Write a random key from seed S to HASH_KEY before any traffic
   * - ``forged L``
     - Give link L (2 or 3) to a fixed list of frames that build both forged
       flow constructions of the specification (Classification, Forged flow
       matches) against open flows. Each frame is sent after the verdict of
       the one before, and its verdict, the model's and the number of live
       flow entries of the link must equal the ones listed with it.
   * - ``reset D T [waiting]``
     - Reset domain D through CONTROL for at least T, with reads of the domain
       during and after the reset. With ``waiting`` (engine only) the reset
       is held until every link has a committed frame waiting for dispatch,
       and a link still without one 400 us after T fails as a check that
       cannot run.
   * - ``reset_forced D T``
     - Force the reset request at clock_reset, where no register reaches it
       (the oscillator domain)
   * - ``reset_across D T``
     - Force the core or engine reset request at clock_reset for at least T,
       with reads of the domain back to back, and release it while a read is
       on the SPI port and every port receives a frame with at least 32 bytes
       to go
   * - ``drain_rule``
     - Require frames after the point that the latency rule sets after an
       engine reset
   * - ``phy S A T [no_turnaround]``
     - Give the PHY of side S (``left``, ``right``) address A and output
       delay T, and have it leave the read turnaround undriven
   * - ``mdio S write P R D``, ``mdio S read P R [V]``
     - A management write or read of register R of PHY P through MDIO, with
       the reads of MDIO until busy clears, and the read data compared with
       the PHY and with V
   * - ``phy_reset_pins V``
     - Check phy_reset_n
   * - ``board_reset T``, ``ref_stop T``
     - Hold board_reset_n low, or stop ref_clk so that both PLLs lose lock,
       for T, then wait up to 400 us for every domain to leave reset. A run
       in which the event raises no host power reset fails as a check that
       cannot run. The bench takes CONTROL as 0 afterwards.
   * - ``host_resets N T1 T2``
     - Reset the host domain N times through CONTROL bit 15, with the spacing
       stepped evenly from T1 to T2. The bit is set in the register itself,
       because a write through the host port takes 9 us. The MDC phase that
       each reset meets is printed. A series that meets no high phase fails
       as a check that cannot run, and one that misses any of the 22 phases
       fails.
   * - ``stop_rxc P T``
     - Stop the receive clock of port P inside a frame for T
   * - ``idle T [from_start]``
     - Wait T with no traffic, or with ``from_start`` until T after the SRAM
       domain first left reset, which is when the PLL domains start
   * - ``board_reset T``, ``ref_stop T``
     - Hold board_reset_n low, or stop ref_clk so that both PLLs lose lock,
       for T, then wait until every domain has left reset. CONTROL reads 0
       after either.
   * - ``counters``, ``counter_read N``, ``policers``
     - Compare the counter memory and the nonzero counters, one counter, or
       every policer register with the model
   * - ``flip N B [B2]``
     - Invert bit B (and B2) of counter N in the counter memory
   * - ``irq L``
     - Check the level of host_irq_n
   * - ``meet_counter R N``, ``meet_flow L R``
     - Read the packet counter of rule R (``busiest`` for the busiest) N times
       during traffic, or write rule R into the flow entry of link L's newest
       granted flow through SRAM_ADDRESS and SRAM_DATA
   * - ``relay E T L``, ``restore E T``
     - Start relay event E on target T and time the fall of relay_drive of
       links L, or end the event
   * - ``distances``, ``ring_bound``
     - Require every counter update distance, or a ring peak that does not grow
   * - ``flow_frames L [forwarded]``
     - Report the frames of link L's connection by port and kind, hold them
       to the bound with the wait included, and with ``forwarded`` require
       every one to be forwarded
   * - ``verdict_sweep D N P F L``
     - Open a Modbus/TCP connection on link 0 through the rules, then send N
       single ACKs on port 0, P apart, and after each one set and clear the
       CONTROL bit of domain D (``engine`` or ``core``) so that the reset
       rises from F to L of the moment that the ACK's verdict leaves the
       engine, in even steps. Link 0 carries nothing else in the whole run,
       and the command must follow a ``run``.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic and event
     - Expected outcome
   * - ``mixed``
     - Mixed traffic at 90 % load on all ports and an ARP flood on port 6
       for 60 us, with policer 0 set to pass part of it
     - Every check passes, then every counter and policer equals the model
   * - ``flow``
     - One TCP connection in both directions of link 1 at line rate, mixed
       traffic on the other links
     - Every frame of the flow is forwarded within the bound (Budgets,
       Latency)
   * - ``one_flow``
     - One TCP connection opened through the rules and then carried in both
       directions of link 0 at line rate for 1 ms, 64-byte frames at line
       rate on every other port
     - Every frame of the connection is forwarded, and within 4 us even with
       the wait behind earlier frames included
   * - ``flow_states``
     - The ``flow_states`` traffic on link 0 for 1 ms, 64-byte frames at line
       rate on every other port
     - The verdicts of the model, drops included, and every forwarded frame
       of the connection within 4 us with the wait included
   * - ``latency_pair``
     - ``pair 0 1us -496ns 496ns 8ns`` for 300 us, 64-byte frames at line rate
       on every other port
     - The verdicts of the model, and every pair frame within 4 us by its net
       latency. The worst figures are in Budgets, Latency.
   * - ``rxc_stop``
     - RXC of port 5 stopped inside a frame for 30 us
     - The cut frame is counted as aborted and never sent, the seven other
       ports are unaffected, port 5 carries frames again
   * - ``reset_rx``
     - RXC of port 2 stopped inside a frame for 4 us, which resets its
       receive domain alone
     - As for ``rxc_stop``
   * - ``reset_core``, ``reset_sram``
     - The domain reset through CONTROL in mid-traffic at 95 % load, for
       about 20 us because the bit is set and cleared by two transfers. In
       ``reset_core`` a second core reset is held at clock_reset and released
       inside a read of the core domain while every port receives a frame.
     - The outcomes of the specification (Resets, Reset of one domain alone).
       Reads of the domain are refused while it is in reset. Every port's
       first cycle is reported, and after the second core reset and the SRAM
       reset every port whose sender is outside the reset is offered a
       transfer and refuses it.
   * - ``reset_engine``
     - The engine domain reset through CONTROL for about 30 us, with
       minimum-size frames at line rate on every port, and traffic for
       120 us after the host accesses that follow the reset
     - As for the other domains, and a rule table write during the reset is
       discarded and flagged. The frames that end while the rings drain are
       counted with their worst latency, and every frame after the point of
       the latency rule is below 4 us.
   * - ``reset_host``
     - CONTROL bit 15 written, with the next transfer started while the host
       domain is in reset, then a second reset and a read of ID started in the
       first host_clk cycle after the release
     - No effect on traffic, the transfer in reset is not answered, the read
       after the release is, and CONTROL keeps its value
   * - ``reset_osc``
     - The power-on reset forced for 2 us with the relays energized
     - relay_drive is low throughout the oscillator reset
   * - ``counters``
     - ARP floods on all ports, a single-bit error in counter 28 and a
       double-bit error in counter 100
     - Every distance from 1 to 8 cycles occurs, the counters equal the model,
       the single error is corrected and counted in COUNTER_ECC, the double
       error latches index 100 and raises the interrupt
   * - ``program_swap``
     - Links in bypass with traffic, engines halted, the drop program loaded,
       bypass left, then the classification program loaded back the same way
     - Frames in bypass leave unclassified, the drop program drops every frame
       with rule 15, a loader write while the engines run is discarded, and
       the counters include the drops
   * - ``meets``
     - One flow on link 1 at line rate, counter reads during updates, a host
       write to the flow's entry, a discarded loader write
     - Counter reads never go back and stay within the model's count, the
       next holder of the lock sees the host's value
   * - ``rx_offset``
     - A random hash key written through HASH_KEY, then one connection per
       link at line rate with every receive clock 3 % fast, inside the 4/84
       that an 8-byte gap leaves
     - Every engine holds the new key, and no ring peak grows by more than 36
       words (two minimum frames with their descriptors) from the first half
       of the run to the second
   * - ``forged_flows``
     - A random hash key written through HASH_KEY, then on link 2 an IPv6
       TCP flow and a forged source whose xor-fold equals the client's, an
       IPv6 UDP flow and its forged twin, and TCP and UDP flows from lo and
       lo xor 0x17 to one hi with equal port pairs, opened in both orders,
       with mixed traffic on the other links
     - The forged ACKs in both directions are dropped with rule 10, the
       forged UDP frame opens an entry of its own, no opening frame is
       dropped with rule 11, and every flow keeps its entry
   * - ``relay_ref``, ``relay_pll``
     - ref_clk stopped, or the core PLL's lock output forced low, with the
       oscillator 15 % slow
     - The windows and cause bits of the specification
   * - ``relay_context``, ``relay_direction``
     - The table responses of engine 1 forced low, or the verdicts that
       egress of port 2 takes, then an engine or core reset to clear the
       frames held up
     - The windows and cause bits of the specification, and the trip holds
       until link enable is cleared and set
   * - ``mdio``
     - A write and a read on each side through MDIO, the left PHY at a
       300 ns output delay and the right at 20 ns, then the left PHY held in
       reset through CONTROL bit 16 and read again
     - Every frame, timing and turnaround check passes, the reads return
       what was written, phy_reset_n follows CONTROL, and the left register
       is back at its default after the PHY reset
   * - ``mdio_turnaround``
     - A read on each side from a PHY that leaves the turnaround undriven,
       then one from a PHY that drives it
     - Bit 30 of MDIO is 1 after the first two reads and 0 after the third
   * - ``mdio_fast_reference``
     - The reference 100 ppm fast, then writes and reads on each side through
       MDIO, the left PHY at a 300 ns output delay and the right at 20 ns
     - host_clk measures 100 ppm fast, every MDC phase and period at the pins
       meets clause 22 (the shortest period is 22 host_clk cycles,
       439.956 ns), and every frame, timing and turnaround check passes
   * - ``clear_control``
     - Clear build. CONTROL bit 14 set and cleared 0.8 ms after the PLL
       domains start, STATUS read until bit 4 is 0, then mixed traffic at
       80 % load with an SRAM reset through CONTROL after 30 us
     - The clear starts again from word 0, and STATUS bit 4 stays 1 until
       every word has been written. The later SRAM reset keeps the flow
       entries that the traffic opened, and no second clear runs.
   * - ``clear_board``, ``clear_pll``
     - Clear build. board_reset_n held low for 10 us, or ref_clk stopped for
       30 us, at the same point, then mixed traffic
     - As for ``clear_control`` up to the traffic
   * - ``mdio_resets``
     - A read frame on the left and a write frame on the right started, then
       ``host_resets 28 1.0us 1.5us``, then a read on each side
     - No MDC phase or period below its limit, both frames abandoned (the
       right register keeps its default), every one of the 22 MDC phases met,
       and both masters work afterwards
   * - ``reset_power``
     - CONTROL = 0x5 and a register written on each side, then
       ``board_reset 20us`` 15 us into a left read frame, then CONTROL = 0x5
       again, a left write and ``ref_stop 30us``
     - Both phy_reset_n pins low through the three host power resets, CONTROL
       0 after each event, and every register written before an event back
       at its default after it
   * - ``verdict_sweep_engine``
     - ``verdict_sweep engine 91 20us -1.6us 0.2us``, ARP at 5 % load on the
       other links
     - Each ACK is counted once, so rule 30's packet counter and engine 0's
       faulted frames (0x0303) together grow by 91, and rule 30 grows by the
       number of ACKs sent on port 1
   * - ``verdict_sweep_core``
     - The same sweep with core resets
     - Rule 30 grows by exactly the number of ACKs whose verdict dispatch
       applied, and no more ACKs are sent on port 1 than rule 30 counts

The verdict sweep first sends the connection's SYN, SYN and ACK, and ACK,
each after the verdict of the one before, and one more ACK on which it
measures the time from the last byte to the verdict leaving the engine. One
reset through CONTROL then gives the time from the start of the write to the
rise of the domain's reset. From these two figures it starts the write of
each ACK's reset. The host port carries a CONTROL write in 9.3 us, so the two
writes of one reset need 18.6 us and the ACKs are sent 20 us apart. The sweep
prints each ACK's reset offset and what became of its verdict. It fails as a
check that cannot run when the resets miss either end of the range by more
than 60 ns, or when no verdict was handed over by the engine and then
discarded at a reset, which is the case that it exists to produce.

A reset opens a window from the request, or from the stop of a clock, until
2 us after the domain leaves reset. Within it the testbench accepts, for the
frames that the specification lets it touch:

* a frame that never reaches the ring (core reset, receive domain),
* a stored frame that is lost or cut on the transmit pins (core reset),
* a fault verdict (engine and SRAM resets),
* a frame whose verdict the engine traced but dispatch had not yet taken when
  the engine or core reset began, which dispatch may then fault and drop
  (engine and core resets),
* a latency above the bound, reported separately.

Dispatch takes a verdict when its verdict input completes a handshake, which
the testbench probes at the port pair of each link. From that cycle on, the
traced verdict decides the frame, so a forwarded frame whose verdict was taken
before the reset must still be sent. The summary gives the verdicts taken, the
traced verdicts still queued at a reset and how many of those frames were
never sent. It reports an error when dispatch takes a code that differs from
the traced code of a frame still held. Without the dispatch probe (the
stand-in), every traced verdict must decide its frame, as if dispatch had
taken it at once.

A frame that held a flow lock when a reset or fault cut it may or may not have
written its state. Its flow entry may then end with any state that the model
held for it since, the generator sends no new frame on that flow, and the
verdicts of frames already sent on it are counted but not compared. Everything
outside the windows is checked in full. A frame stored within 20 us before or
2 us after a bypass switch may be classified or forwarded unclassified, and a
frame that a forced stall holds up is not held to the latency bound.

The testbench takes no word and no frame end from the MAC stream in a cycle
where core_reset is high, because the packet buffer and the counters ignore
them then. A frame that starts while a receive FIFO is still reopening after
power-up may be refused and counted in rx_fifo_drops, as the MAC section
states, so the first 2 us of traffic are a window for every port.

After an engine reset alone the testbench prints the reset's length t and the
point 3.2 t + 1 us after the release from which the bound applies again. A
frame that ends between the start of the reset and that point, outside the
window above, is counted with its latency and not held to the bound. The
summary gives how many such frames there were, how many reached 4 us and when
the last of those ended, and the frames after the point with their worst
latency. With ``drain_rule`` a run without a frame after the point fails.

Ports around resets
~~~~~~~~~~~~~~~~~~~

``tb/top/reset_checker.sv`` holds one check per port of the specification's
table (Resets, First cycle after a reset), bound into kenema_acl_top by a
bind statement, so the RTL is not edited. Each port is sampled in its own
clock. A transfer that completes its handshake while the logic behind the
port is in reset is an error at once. The SRAM reset is brought into
engine_clk through two flops, as the requesters see it. Egress and the
transmitter reset at the same edge, and the bridges' start is registered in
the reset domain, so those three are checked from the second cycle of the
reset on.

In the first cycle after each release the checker reports, for every port of
the domain, whether a transfer was offered and whether it was taken, and the
testbench prints the line. A port whose sender is reset with it reports
nothing offered, and that is expected. For every other port a missing offer
fails, except after a core reset through CONTROL. The core domain leaves
reset about 80 ns after the CONTROL write ends, and the host port needs
160 ns between transfers, so no register write can leave a host read on the
port at that release, and frames in the gap between two frames miss it too.
``reset_core`` therefore holds a second core reset at clock_reset
(``reset_across``) and releases it while a read of the core domain is on the
port and every receive port is inside a frame. The engine and SRAM resets
through CONTROL leave the rings and the request queues full at full load, and
the engine domain leaves reset late enough for the next read. At light load
a link can have no frame in its ring at the engine release, so
``relay_context`` holds its engine reset with ``waiting``. Dispatch takes no
frame while the engine is in reset, so a frame that waits when the hold ends
still waits at the release.

Forces on internal nets are used only where no pin or register causes the
event, and each scenario file says why: the oscillator reset, the PLL lock
loss with the reference running, the two stalls, and the second core reset of
``reset_core``. The release of a forced
reset request is a force to 0, because Verilator does not restore a constant
driver on release.

Full-length run
---------------

``make test-top-full`` sends one second of 64-byte frames at line rate on all
eight ports, with the reference 100 ppm slow and the receive clocks up to
100 ppm fast. Port 6 is held at 100 ppm fast for the whole run, so it runs
200 ppm faster than its egress, a backlog builds behind it and the transmitter
of port 7 must shorten some gaps (Budgets, Rates). It passes when no frame
is dropped other than by its verdict, every verdict matches the model and every
latency is below the bound.

The run is 20 segments of 50 ms. Each segment starts from power-up with the
SRAM contents that the previous one left, and its state is kept in
``build/top_tb/full/progress.json``. When you call the target again it resumes
after the last segment that passed. For each segment and in total the runner
prints the frames sent, forwarded, dropped by verdict and refused, the worst
latency and the frame and time where it occurred, and the wall time the
segment took. Per port it prints the frames carried and each ring's peak
occupancy over the segment and in its first and last fifth, so that a rising
backlog shows.

The default traffic (``MIX=minimum``, ``tests/cases/top/full.scn``) drops more
than half of the frames by verdict, so no egress port runs at line rate. With
``MIX=forward`` (``tests/cases/top/full_forward.scn``) nearly every frame is
forwarded and every egress runs at line rate for the whole run.
Each link first opens sixteen flows between its two ports, three in four TCP
and one in four UDP, to services that admit the opening port and keep state.
Each TCP flow takes SYN, SYN and ACK, and ACK, 4 us apart so that each step is
classified before the next, and each UDP flow takes its opening frame and then
waits 4 us before its reply. From then on both ports carry data frames of
randomly chosen open flows at line rate, and no flow is closed. The flows
start 5 us after the first frame, so that no opening frame falls into the
window in which a receive FIFO still reopens after power-up, and until then
and whenever no flow step is due, a port sends a frame to the stateless UDP
service 514. The generator takes flow entries that no other flow of the run
and no entry of the starting SRAM image holds, so no frame meets another flow's
state. Each mix keeps its state in its own folder
(``build/top_tb/full_forward/`` for ``forward``). In total the runner also
prints the forwarded fraction, the transmit gaps below 12 bytes and the
shortest gap, and per port the frames carried and dropped and the carried
frames as a fraction of line rate (64-byte frames with a 12-byte gap at the
nominal clock). Each segment log also gives, per transmit port, the gaps and
how many of them were below 12 bytes. Because every segment starts from
power-up with empty rings, the backlog of four frames that calls for short
gaps takes about 14 ms to build from the clock offset alone at 200 ppm
(Budgets, Rates), so a segment shows fewer short gaps than a port in steady
state would send.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MIX``
     - ``minimum``
     - ``minimum`` or ``forward``
   * - ``TOP_TB_FULL_SEGMENTS``
     - 20
     - Segments of the run
   * - ``TOP_TB_FULL_SEGMENT_MS``
     - 50
     - Simulated time of each segment
   * - ``TOP_TB_FULL_CHAINS``
     - 10
     - Chains of segments run side by side, each from the starting SRAM image
   * - ``TOP_TB_FULL_LOGS``
     - ``build/top_tb/full`` or ``build/top_tb/full_forward``
     - Folder of the logs, SRAM images and progress state

Probes
------

The checks need a few signals inside the design. Every path is in
``tb/top/probes.svh``, and you must change it there when the top level names
them differently.

.. list-table::
   :header-rows: 1

   * - Probe
     - Path
     - Used for
   * - Domain resets
     - ``dut.core_reset`` and the other resets of the top
     - Reset windows
   * - Reset requests
     - ``dut.clocks.reset_request_core`` and the others, and
       ``dut.clocks.power_on_reset``
     - Forced resets
   * - Clock controls
     - ``dut.core_pll.ppm``, ``dut.engine_pll.ppm``,
       ``dut.internal_oscillator.percent``
     - Reference and oscillator offsets
   * - Clock meters
     - ``dut.core_clk``, ``dut.engine_clk``, ``dut.host_clk``,
       ``dut.sram_domain_clk``, ``dut.osc_clk``
     - Measured clock offsets
   * - MAC stream
     - ``dut.port[k].mac_rx`` with frame_word_valid, frame_word, frame_end,
       frame_status, frame_length
     - Sequence numbers
   * - MAC counters
     - ``dut.port[k].mac_stats`` with stat_select and stat_value
     - Counter check, by forcing stat_select
   * - Engine traces and ages
     - ``dut.link[e].engine`` with the trace outputs, trace_grant_host,
       context_busy and context_start
     - Model order, verdicts, context stall window
   * - Ports of a link
     - ``dut.link[e].ports`` with frame_waiting, frame_released and
       resolve_valid, ``port[d].buffer`` with commit_pointer and
       release_pointer
     - Direction stall window and force, ring occupancy
   * - Rule counters
     - ``dut.counters`` with update_valid, update_rule, update_bytes, reset
       and the array ``memory``
     - Counter checks and error injection
   * - Policer trace
     - ``dut.rule_memory`` with the police_trace outputs
     - Policer order
   * - Stall and lock forces
     - ``dut.table_response_valid``, ``dut.pll_core_locked``
     - Relay cases
   * - Memories
     - ``dut.rule_memory.words``, ``dut.store[s].control.words``
     - Rule image and program
   * - SRAM drive
     - ``dut.sram_data_pads.driving`` (the pad model, one bit per pad)
     - Contention and undriven writes
   * - MDIO drive and output
     - ``dut.mdio_drive``, ``dut.mdio_out``
     - MDIO contention, and the planted MDIO fault
   * - Host power reset
     - ``dut.host_power_reset``
     - phy_reset_n in power reset
   * - CONTROL register
     - ``dut.host.control``
     - Host resets through CONTROL bit 15
   * - Header RAM and lock table
     - ``dut.link[e].engine.headers`` and ``dut.link[e].engine.locks``, at
       their ports only
     - Header RAM order, lock requests waiting
   * - Ports forced by the design faults
     - ``dut.port[0].mac_rx.read_valid``, the descriptor and verdict
       handshakes of ``dut.link[0]``, ``dut.sram_request_valid`` and
       ``_ready``, the request queue of ``dut.flow_memory``, the two bus
       starts and the push handshake, header_write, header_address and
       header_data of ``dut.link[0]`` with the write port of its header RAM,
       operation_ready of link 0's lock table, and the read enable of link
       0's count FIFO with dispatch's count_room
     - Design faults

The MAC counters are read in the order rx_good_frames, rx_good_bytes,
rx_fcs_errors, rx_runts, rx_oversize, rx_phy_errors, rx_aborted,
rx_fifo_drops, tx_frames and tx_bytes, with both byte counts including the
FCS.

Checking the testbench
----------------------

The stand-in in ``tb/top/stand_in/`` is a behavioural kenema_acl_top built on
the real clock_reset, sync_bit and watchdog and the clock and DDR cell models.
It receives frames, calls a second copy of the model for its verdicts and
policer outcomes, writes and reads flow entries on the SRAM pins, emits the
engine and policer traces, keeps its rule counters in a memory with the
design's check bits, answers the host port and sends the forwarded frames. It
follows the reset rules of the specification and the bypass bits of CONTROL,
and a replaced program drops every frame with rule 15. Its phy_reset_n pins
are always low and its MDC never moves, so the bench prints that the MDC
phases are not timed. It has no ring, no
error correction, no host path to the SRAM and not the design's path into its
watchdog, so ``make test-top-stand-in`` runs the ten scenarios that need none
of them, and all must pass. ``make test-top-faults`` plants one fault at a time
into it and must see every run fail. A run counts as failing only when it
reports an error, so a run that crashes or stops on a scenario command it does
not know has not caught its fault.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - A bit flipped in a forwarded frame, a frame sent twice
     - Egress contents
   * - A forwarded frame never sent, two frames swapped
     - Arrival order
   * - One frame held 5 us
     - Latency
   * - A 6-byte gap, six preamble bytes, TX_ER in a frame
     - Wire format
   * - An inverted verdict, a rule off by one, a fault verdict outside a reset
     - Verdict
   * - A bad FCS or a runt stored as good, a skipped sequence number, a
       grant traced twice, a frame that never ends
     - MAC interface, verdict and rule counters
   * - A wrong or missing flow state write
     - Flow state writes
   * - A write with bad parity, the bus driven during a read, a burst cycle, an
       access in the last cycle before the SRAM reset
     - SRAM pins
   * - rx_good_frames one high
     - MAC counters
   * - One policer outcome traced inverted
     - Policers
   * - The frame cut by a stopped clock stored as good, a port that stays dead,
       engines that never run again after their reset
     - MAC interface, verdict and recovery

The design faults in ``tests/cases/top/design_faults.txt`` are planted in the
design run by the plusarg ``port_fault``. Most open one port for the length of
a domain reset, forcing its valid and ready high, or disturb the management
pins during the first frame on the left side. ``header_late`` forces every
write of link 0's header RAM 16 core_clk cycles late through a delay line,
which has the same effect on the order as a descriptor sent 128 ns early. The engine still reads every
word after it is written, so only the two header RAM checks can see it. The
slot reuse check sees it first, because a late write lands after its context
has taken the frame.
``busy_late`` forces the busy flag of engine 0's context 0 high for 2 us
after the first frame of that context ends, then low for one edge, which
delays the clear as a slow verdict path would. Dispatch refills the slot in
that time, so the slot reuse check sees it first.
``lock_slow`` and ``lock_states`` hold operation_ready of link 0's lock table
low in 15 of every 16 engine_clk cycles, which slows every lock hand-off of
the link below the rate of one flow at line rate. ``count_full`` holds the
read enable of link 0's count FIFO low and forces dispatch's room flag high,
so the FIFO fills and the check that every count finds a free entry sees the
next one.

.. list-table::
   :header-rows: 1

   * - Design fault
     - Scenario
     - Caught by
   * - A receive FIFO word, a push to the transmitter and a core bus start
       taken in a core reset
     - ``reset_core``
     - Ports around resets
   * - A descriptor written and one read, a verdict taken and an engine bus
       start in an engine reset
     - ``reset_engine``
     - Ports around resets
   * - An SRAM request taken and a request queue popped in an SRAM reset
     - ``reset_sram``
     - Ports around resets
   * - MDC pulled low for 50 ns in a high phase
     - ``mdio``
     - MDC phases against clause 22, then MDC period and high time
   * - MDIO flipped 60 ns after an MDC rise
     - ``mdio``
     - MDIO setup and hold
   * - Every read bit driven 120 ns later than set, 420 ns after the rise
     - ``mdio``
     - Read data
   * - phy_reset_n held high
     - ``mdio``
     - phy_reset_n
   * - Every header RAM write of link 0 16 core_clk cycles late
     - ``flow``
     - Header RAM slot reuse, then header RAM order
   * - Context 0 of engine 0 busy for 2 us after a frame
     - ``flow``
     - Header RAM slot reuse
   * - Link 0's lock table taking an operation in one cycle of 16
     - ``one_flow``, ``flow_states``
     - Flow frames and latency

Results
-------

These runs used rule, SRAM and program images built from the same tree, with
the top level that holds every unit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test-top-stand-in``, seed 1
     - 10 of 10 scenarios pass, 9,519 checks, 28 s
   * - ``make test-top-faults``, seed 1
     - 27 of 27 faults caught, 82 s
   * - Full-length run on the stand-in, 2 segments of 0.5 ms
     - 11,920 frames, latency 2.688 us at most, resumed after a second call
   * - ``make test-top`` against the design, seed 1
     - 17 scenarios in 40 s, every one failing the hash key check with 2 to
       3 wrong key words per engine, so each is listed in
       ``tests/known_misses.txt``
   * - One segment of 1 ms of the full-length run against the design
     - 11,912 frames in 17 s, latency 2.683 us at most, ring peaks 68 words in
       the first and last fifth, failing the same key check
   * - ``make test-top TOP_TB_JOBS=4`` against the design, seed 1, with
       the reset checks and the PHY models
     - 19 scenarios, 22,668 checks passed. ``mdio_turnaround`` fails its two
       turnaround status checks and is listed as a known miss, every other
       scenario passes.
   * - The same with ``TOP_TB_SEED=31``
     - 19 scenarios, 22,861 checks passed, ``mdio_turnaround`` failing as
       above. An earlier run of this seed found a frame that left the
       transmit pins 2 ns after the core reset began counted by the
       testbench and not by the design. The testbench now leaves such a frame
       out, as the MAC counters check states.
   * - ``make test-top-faults TOP_TB_JOBS=4``, seed 1
     - 27 of 27 stand-in faults and 13 of 13 design faults caught, each
       design fault first by the check it was planted for
   * - ``reset_engine`` in that run (seed 6)
     - Engine reset of 30.662 us, bound again from 99.118 us after the
       release. 466 frames ended while the rings drained, one at 6.232 us,
       ending 13.4 us after the release. 273 frames ended after the point,
       2.588 us at most.
   * - ``reset_engine`` by hand on seeds 2 to 5 and 7 to 12
     - On every seed the last frame at or above 4 us ended at most 48.3 us
       after the release, the worst at 8.688 us. After the point the worst
       latency was 2.66 us.
   * - ``mdio`` in that run
     - Three frames a side, MDC period within 0.02 ns and high time within
       0.01 ns of host_clk / 20, MDIO setup 180 ns and hold 220 ns at least,
       no contention, every read as written or at its default after the PHY
       reset
   * - ``make test-top TOP_TB_JOBS=4``, seed 1, RTL of 5dbe388 (seven-cycle
       pass), with the header RAM order check, ``one_flow`` and
       ``flow_states``
     - 23 of 23 scenarios pass, 55,513 checks, 143 s on four cores. In every
       scenario each engine's closest header RAM read came 8 engine_clk edges
       after the slot's last write, against the 4 required.
   * - ``make test-top-faults TOP_TB_JOBS=4``, seed 1, the same tree
     - 27 of 27 stand-in faults and 16 of 16 design faults caught.
       ``header_late`` fails 312 checks, which are its 312 early reads (the
       closest at 0 edges), and every other check passes. ``lock_slow`` is
       first caught by a frame of the flow at 4.150 us with the wait
       included, and ``lock_states`` at 5.310 us.
   * - ``make test-top TOP_TB_JOBS=4``, seed 1, RTL of 468394a, latency by
       the busy time of the transmit port
     - 23 of 23 scenarios pass. The worst latency of every scenario is the
       same as by the earlier rule, which left out the whole wait behind the
       previous frame, except in ``registers`` and ``reset_sram``, where it
       is 32 ns lower. The worst is 3.348 us (``rxc_stop``). In
       ``reset_engine`` the 466 frames of the drain reach 12.328 us (6.104 us
       before), the last at or above 4 us ends 42.9 us after the release, and
       the 273 frames after the point reach 2.588 us.
   * - ``make test-top-faults TOP_TB_JOBS=4``, seed 1, the same tree
     - 27 of 27 stand-in faults and 16 of 16 design faults caught.
       ``lock_slow`` reaches 27.048 us by the latency rule, against 2.648 us
       by the earlier rule, and 168.310 us with the whole wait. With
       ``flow_frames`` taken out of the scenario, ``lock_slow`` still fails
       the latency check from 4.086 us on and ``lock_states`` from 4.438 us
       on.
   * - ``make test-top-stand-in TOP_TB_JOBS=4``, seed 1, the same tree
     - 10 of 10 scenarios pass, 11,984 checks
   * - ``make test-top-full MIX=forward``, seeds 1 and 2, two segments of
       2 ms, the same tree
     - 47,632 frames, every egress at 99.994 % of line rate with 38,724 of
       47,600 gaps below 12 bytes, worst latency 1.240 us by both rules.
   * - ``make test-top TOP_TB_JOBS=4``, seed 1, RTL of a7bebb8 (eight-cycle
       pass), with the header RAM slot reuse check and ``latency_pair``
     - 24 scenarios, 55,514 checks passed. ``latency_pair`` (seed 24) fails
       7 checks with SYNs up to 4.157 us and is listed as a known miss, every
       other scenario passes. No header RAM write reached a busy slot, and
       the closest came 9 engine_clk edges after its context went idle.
   * - ``make test-top-faults TOP_TB_JOBS=4``, seed 1, the same tree as the
       row above
     - 27 of 27 stand-in faults and 17 of 17 design faults caught.
       ``busy_late`` is first caught by the slot reuse check, a write to slot
       0 of engine 0 at 42.700 us while its context was busy, and fails 34
       checks in all.
       ``header_late`` is now first caught by the slot reuse check at
       41.988 us and fails 900 checks.
   * - ``make test-top TOP_TB_JOBS=5``, seed 1, commit 2dd26ad with
       the seven-cycle pass of the eight-stage pipeline (early ready bit,
       two-cycle SREAD and SWRITE in the lock table)
     - 24 of 24 scenarios pass, 59,978 checks. ``latency_pair`` (seed 24)
       passes with its worst SYN at 3.861 us and is no longer a known miss.
       No header RAM write reached a busy slot, and the closest came 10
       engine_clk edges after its context went idle.
   * - ``make test-top-faults TOP_TB_JOBS=5``, seed 1, the same tree as the
       row above
     - 27 of 27 stand-in faults and 17 of 17 design faults caught.
       ``header_late`` fails 918 checks and ``busy_late`` 34, both first
       caught by the slot reuse check.
   * - ``.ci/run`` on a clean clone of commit d431b9d, whose RTL is that of
       d4d6307 with the four mends of runs/reset-faults-1.md
     - 28 of 28 scenarios pass, 69,664 checks, with reset_power,
       mdio_resets, verdict_sweep_engine and verdict_sweep_core; clear_control
       on the build with the SRAM clear passes 1,178 checks; 27 of 27
       stand-in faults and 18 of 18 design faults caught, ``count_full``
       first at the count FIFO room check.
   * - ``make test-top TOP_TB_JOBS=6``, seed 1, RTL of 28703b4 (MDC at
       host_clk / 22), with ``mdio_fast_reference``
     - 29 of 29 scenarios pass, 71,467 checks, 61 s on six cores. In
       ``mdio_fast_reference`` host_clk measures +99.999 ppm, and the
       shortest MDC period is 439.956 ns and the shortest phase 219.978 ns on
       both sides. The 28 host resets of ``mdio_resets`` meet all 22 MDC
       phases.
   * - ``make test-top-faults TOP_TB_JOBS=6``, seed 1, the same tree
     - 27 of 27 stand-in faults and 18 of 18 design faults caught,
       ``mdc_period`` first by the clause 22 check (a left MDC high phase of
       50 ns)

The two one-flow scenarios of the run on 5dbe388 gave these figures for the
connection on link 0, and the run on 468394a gave the same. Latency is given
by the rule of the latency check and with the wait behind earlier frames
included.

.. list-table::
   :header-rows: 1

   * - Scenario, seed
     - Port
     - Frames of the flow
     - Forwarded
     - Dropped by verdict
     - Worst latency
     - With the wait
   * - ``one_flow``, 22
     - 0
     - 1,470
     - 1,470
     - 0
     - 2.030 us
     - 2.078 us
   * - ``one_flow``, 22
     - 1
     - 1,470
     - 1,470
     - 0
     - 2.317 us
     - 2.317 us
   * - ``flow_states``, 23
     - 0
     - 1,481
     - 1,023
     - 458
     - 2.686 us
     - 2.750 us
   * - ``flow_states``, 23
     - 1
     - 1,481
     - 390
     - 1,091
     - 2.045 us
     - 2.117 us

In ``one_flow`` the worst frames are the handshake, and the data frames reach
2.078 us with the wait. Engine 0 had at most 8 of its 16 contexts busy, with
at most one lock request waiting in ``one_flow`` and three in
``flow_states``, and the rings of ports 0 and 1 peaked at 51 and 68 words. The
worst latency of each whole run, other links included, was 2.707 and
2.686 us.

The key words are wrong from power-up. The key write register of each engine
starts from a random value and is cleared only at the first reset edge, while
the table write that it enables is not gated by reset, so one random word is
written at the first edge. Flows and hosts then hash to other entries than the
model's, which shows as flow state writes to unexpected entries and as blocked
hosts that pass.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Wall time
   * - ``flow``, ``rxc_stop``, ``reset_rx``, ``reset_core``, ``reset_engine``,
       ``reset_sram``, ``reset_host``, ``reset_osc``, ``counters``
     - 146 to 308 us
     - 2 to 4 s each
   * - ``relay_ref``, ``relay_pll``
     - 442 to 462 us
     - 6 to 7 s
   * - ``rx_offset``
     - 1.35 ms, 1.18 ms of it writing the key
     - 18 s
   * - ``relay_context``, ``relay_direction``
     - 1.66 to 1.69 ms
     - 20 to 24 s
   * - ``program_swap``, ``meets``, ``mixed``
     - 2.0 to 2.5 ms
     - 24 to 40 s
   * - ``one_flow``, ``flow_states``
     - 1.05 ms
     - 19 to 25 s

The relay cases, with the oscillator 15 % slow (P = 485.8 ns), measured a
core PLL lock loss and a stopped ref_clk dropping every relay 3.5 P after the
event, and a stalled context and a stalled direction dropping the relay of
link 1 2,910 and 2,904 P after the age started, inside the window of 2,048 to
3,076 P. The ``counters`` scenario saw between 23 and 53 same-rule updates at
each distance from 1 to 8 cycles.

The design simulates about 700 frames a second of wall time and the stand-in
about 2,000. A 50 ms segment of the full-length run therefore takes about 14
minutes and the whole second about 4.7 hours. The host reads at the end of
``mixed`` and ``meets`` take most of their wall time.

Limits
------

* After the core reset through CONTROL the first-cycle offers are reported
  but not required, as Ports around resets explains. The second core reset
  of ``reset_core`` is forced at clock_reset to arrange them.
* A port whose sender is reset with it (verdict into dispatch, egress push,
  the descriptor write after a core reset, the SRAM request after an engine
  reset) cannot be offered a transfer in the first cycle, so there only the
  absence of a transfer is checked.
* The register bridges are offered a host transfer at the release, but the
  source raises its request only once the crossing has reopened, so the
  first cycle shows the refusal and the transfer's status shows the rest.
* The drain rule after an engine reset is run with one reset length, about
  30 us, at full load.
* The model has no call that writes an SRAM word, so the host write under a
  lock in ``meets`` cannot be checked and fails as a check that cannot run.
* The stand-in's watchdog path is one oscillator period shorter than the
  design's and its trip causes read as zero after a lock loss, so the relay
  cases run against the design only.
* The MAC section of the specification is not written yet. The counter order
  and byte counts above are the testbench's reading and must be matched to it.
* The SRAM timing figures are assumed.
* Each segment of the full-length run starts from power-up, so the run is one
  second of traffic but not one unbroken second. The full-length run has not
  been run against the design.
* The MDIO register has no turnaround status yet, so ``mdio_turnaround``
  fails and is listed as a known miss.
* ``latency_pair`` holds its own net figure to the bound as well as the
  general rule. The net figure leaves out the frame ahead on the egress port
  only for the time by which it delayed the transmit start.
* The header RAM order is checked against the four edges that the
  descriptor FIFO guarantees, while dispatch and the engine's pipeline add
  four more in every run, so a slot handed over up to about four edges early
  still passes.
  A read at the same instant as a write to its slot counts as a distance of
  zero.
* ``flow_states`` checks every verdict against the model and the latency,
  but not that every state is reached. In its run every kind of frame
  except SYN was both forwarded and dropped on each port, and a SYN was always
  forwarded on port 0 and always dropped on port 1.
* The PHY model sees the management pins without pad or board delays, so
  setup and hold are checked against the master's own 10 and 12 host_clk
  cycles, not against the 10 ns of clause 22 less the board.
* Each scenario of the clear build simulates about 6.2 ms, which takes about
  75 s, so CI runs ``clear_control`` alone and ``make test-top-clear-all``
  runs all three.

Four-state run
--------------

The four-state run checks that no output of kenema_acl_top is unknown once the
design has left reset. You start it with ``make test-four-state``. It builds
the top level in Icarus (``iverilog -g2012``) from the same sources as the
lint, with the PLL, oscillator and DDR models of ``sim/models/``, loads the
memory images from ``build/mem/`` and writes its log to
``build/four_state/run.log``. The SRAM clear at power-up is turned off
(``SRAM_CLEAR`` is 0) to keep the run short.

The testbench drives ref_clk at 25 MHz and holds board_reset_n low for 2 us.
Every rgmii_rxc runs at 125 MHz, started off the core_clk edges, with RXD and
RX_CTL held at 0, and the SPI port stays idle with spi_cs_n high. Nothing
drives sram_dq or phy_mdio from outside. A weak pull-down on sram_dq and a weak
pull-up on phy_mdio are applied only while the design releases the bus, so a Z
driven by the design is still seen.

The testbench waits for every domain reset to fall (core_reset, engine_reset,
sram_reset, host_reset, osc_reset and the eight rx_reset bits) and allows
200 us for this. It then checks every output on both edges of core_clk for
5 us. An output fails on any edge where a bit is X or Z. sram_dq and phy_mdio
are checked only while their drive enables (sram_data_pads.driving, mdio_enable) are 1,
and an unknown enable counts as a failure. Each domain reset also fails if it
becomes unknown at any time after it was first known. This gives 32 checks:
one for the release, 18 for the outputs and 13 for the resets. The first
unknown edge of each output is printed with its time and value, and the
simulation ends with ``$fatal`` when any check fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test-four-state``
     - 32 passed, 0 failed, every reset released at 40.2 us, 1,250 edges
       checked, about 5 s
   * - Top level with fault_n left undriven
     - 31 passed, 1 failed, fault_n unknown on 1,250 of 1,250 edges
   * - host_reset forced to X after its release
     - 12 passed, 20 failed, the release times out and host_reset is
       reported unknown at 37.7 us

The two faulty designs were edited copies placed in ``build/four_state/``. To
run the testbench on such a copy, you name it in ``FOUR_STATE_SWAP``, and it
replaces the source file of the same name:

.. code-block:: sh

   make test-four-state FOUR_STATE_SWAP=build/four_state/fault_output/kenema_acl_top.sv

With idle ports the design never drives sram_dq or phy_mdio in the window, so
only their drive enables are checked there.

Coverage
--------

Line coverage is measured with Verilator's ``--coverage-line`` over the unit
tests and the short top-level scenarios. You start it with ``make coverage``.
It builds a coverage copy of every Verilator bench in ``build/coverage/``, so
the CI builds are not touched, runs the benches with the seeds and plusargs of
their CI targets, three at a time (``COVERAGE_JOBS``), and merges the results
with ``verilator_coverage`` into ``build/coverage/merged.info``. The top-level
runs alone are merged into ``top.info`` as well.

The benches are the unit tests of the clock crossings, MAC, ports, rule tables, SRAM controller, rule counters, policers, host port and
register blocks, PHY management, watchdog and clock and reset tree, the engine
unit test, the engine with the real program (engines 0 and 3) and the short
top-level scenarios. One of them, ``registers``, reads and writes the registers that the other scenarios leave alone, among
them a host-table word and both MDIO masters.

Only the RTL is instrumented. ``tools/coverage/coverage.vlt`` turns coverage
off for the testbenches, models and the hook, so that the figures count the
RTL alone. A hook bound into
each bench top writes the coverage file at ``final`` or at ``exit``, since the
top-level bench ends through ``exit`` and two benches have mains of their own.

A line counts as covered when any instance executes it in any run. Verilator
puts no coverage point on continuous assignments or instances, so the top
level's many lines carry only 40 points. The arms of ``if`` statements are
read from the coverage files and counted once over every instance, and the
arms of ``case`` statements appear as lines. Toggle coverage is not measured.

The target fails when:

* a run fails, other than a scenario listed in ``tests/known_misses.txt``,
* a run leaves no coverage file, or a file cannot be read or merged,
* an RTL file has no coverage data, other than the two packages, which hold
  no statement, and the files in ``rtl/ecp5/`` and ``engine_ooc.sv``, which
  no simulation uses,
* a unit covers less than 90 % of its lines,
* an uncovered line has no reason in ``tests/cases/coverage/waivers.txt``,
* a register of the register map (Interface, Register map) is not read and
  written at the top level as its access allows, and has no reason in
  ``tests/cases/coverage/registers.txt``,
* an arm of a state machine's ``case`` is never entered without a reason.

A waiver gives the file, the text of the line, a class (``unreachable``,
``outside-ci`` or ``missing-test``) and the reason. It is keyed by the text so
that it survives edits above the line. Where a text occurs more than once in
a file, it is preceded by the text of a line up to 20 lines above and by
``@@`` between spaces. A waived line still counts as uncovered, and a waiver that matches
no uncovered line is reported. ``make test-coverage-tools`` feeds the scripts
inputs on which they must fail.

.. list-table::
   :header-rows: 1

   * - Output in ``build/coverage/``
     - Contents
   * - ``units.md``
     - Lines, line coverage, top level alone and branch arms per unit
   * - ``uncovered.txt``
     - Every uncovered line with its reason, then the branch arms never taken
   * - ``registers.md``
     - Reads and writes of every register at the top level
   * - ``states.md``
     - States entered per state machine, in any bench and at the top level
   * - ``runs/<name>/``
     - Log, coverage file and result of each run

The units are those of the utilisation table, with the clock crossings and
the top level counted apart. ``port_pair.sv`` is counted with the packet
buffer, as in the utilisation script.

Three benches run in Icarus only and give no coverage data: the engine's
four-state check (``engine_xcheck.sv``), the Icarus half of the clock and reset
test and the four-state run of the top level. The engine is measured through
its Verilator unit test, the engine with the real program and the top level,
and the clock and reset tree through the Verilator half of its test and the
top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines covered
     - Top level alone
     - Branch arms
   * - RGMII MAC with FIFOs and counters
     - 263 of 266, 98.9 %
     - 92.1 %
     - 82 of 92
   * - Clock crossings
     - 198 of 198, 100 %
     - 90.4 %
     - 82 of 82
   * - Packet buffer and header dispatch
     - 456 of 457, 99.8 %
     - 98.2 %
     - 185 of 188
   * - Microcode engine
     - 762 of 777, 98.1 %
     - 95.1 %
     - 236 of 242
   * - Control store
     - 10 of 10, 100 %
     - 100 %
     - 10 of 10
   * - Rule tables, lookup, SRAM controller
     - 234 of 234, 100 %
     - 97.9 %
     - 86 of 86
   * - Rule counters and policers
     - 284 of 306, 92.8 %
     - 92.5 %
     - 118 of 120
   * - Verdict, bypass, egress
     - 102 of 103, 99.0 %
     - 99.0 %
     - 46 of 46
   * - Host register bus and loader
     - 529 of 530, 99.8 %
     - 94.9 %
     - 188 of 190
   * - Clocks, resets and watchdog
     - 150 of 150, 100 %
     - 100 %
     - 46 of 46
   * - Top level and packages
     - 40 of 40, 100 %
     - 100 %
     - 10 of 10

These figures come from ``make coverage`` with seed 1 on commit 43e835a, whose
RTL is that of the release (runs/coverage-2.md). Of the 43 uncovered lines, 34 cannot be reached
(constant functions evaluated at elaboration and default arms of fully decoded
states) and 9 lack a test: the lock table's entry 16, which is claimed only
when the other sixteen entries hold flows, a host-table read answered with an
error, a frame start read from a receive FIFO while its clock is marked lost,
and the engine's message for a descriptor naming a busy slot. Every register
is read and written as its access allows. Every state that a state
machine's encoding can hold is entered, and four of them only in unit
benches: SOURCE_WAIT and DESTINATION_ABANDON of sync_handshake, FLUSH of
mac_transmit and FRAME_IGNORE of spi_slave.

Gate-level run
--------------

``make test-gate`` simulates the synthesized netlist of the whole image in
Verilator with mixed traffic on all eight ports. ``make test-gate-four-state``
runs the same netlist in Icarus for a short time after reset. Neither runs in
CI.

Netlist and cells
~~~~~~~~~~~~~~~~~

The netlist is the one that ``make synth`` writes as JSON. The image carries
the placeholder program in its control stores, so
``tb/gate/swap_program.py`` first swaps the assembled program into the
INITVAL parameters of the sixteen control store block RAMs, as the program
swap does in a routed configuration, and fails unless it finds each of the
eight 18-bit slices of the placeholder in exactly two block RAMs. Yosys then
writes the netlist as ``build/gate/kenema_acl_gate.v``
(``write_verilog -noattr``).

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, $_TBUF_
     - Yosys (``ecp5/common_sim.vh``, ``ecp5/ccu2c_sim.vh``, ``simcells.v``)
   * - DP16KD
     - ``tb/gate/ecp5_cells.sv``, because the Yosys model is a black box
   * - IDDRX1F, ODDRX1F, EHXPLLL, OSCG, DCCA
     - ``tb/gate/ecp5_cells.sv`` on ``sim/models/`` (ddr_input, ddr_output,
       pll_core or pll_engine by the divider settings, oscillator,
       global_buffer), because Yosys gives no model
   * - DELAYG
     - ``tb/gate/ecp5_cells.sv``, a pass-through without the delay, as in the
       RTL model of the receive cells
   * - TRELLIS_IO
     - ``tb/gate/ecp5_cells.sv``, bidirectional only, because Verilator
       cannot build the Yosys model, which tests T against z

The DP16KD model holds 1,024 words of 18 bits. A port of width 1, 2, 4 or 9
reaches a 9-bit byte through address bits 3 and below, and the ninth bit of a
byte only at widths 9 and 18, which is how Yosys lays out the INITVAL
contents. It covers the widths 1 to 18 on both ports and the 36-bit pair,
NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, and synchronous
and asynchronous output reset. The netlist step fails if any DP16KD sets a pin
multiplexer other than its clocks.

The 36 SRAM data pads are TRELLIS_IO cells with their enables in TRELLIS_FF
cells, as instantiated in the RTL. The pad drives B from I while T is low, and
O always reads B. Neither simulator accepts a second definition of a module,
so the step that writes ``build/gate/yosys_cells.v`` leaves TRELLIS_IO out of
its copy of ``ecp5/common_sim.vh`` and fails unless it finds the module
exactly once. ``make test-gate-pad`` runs ``rtl/ecp5/tristate_pad.sv`` on
these cells and ``sim/models/tristate_pad.sv`` with the same 4,000 random
cycles of reset, enable, data and a second driver on the bus, in Icarus and
in Verilator. It fails unless each pair of traces of pad and input agrees
after both clock edges. ``GATE_PAD_CELLS`` names another cell file, which is
how a fault is planted. The check takes under a minute and needs no netlist.

Testbench
~~~~~~~~~

``tb/gate/gate_tb.sv`` and ``tb/gate/gate_bench.cpp`` see only the pins and
the host port. They reuse the link partners, the transmit monitors, the SRAM
model and the frame generator of the top-level testbench, without the SRAM
model's drive probe.

#. After board_reset_n rises, the host reads STATUS every 32 us until both
   PLLs are locked, ref_clk and every receive clock are present and the SRAM
   clear after power-up has finished, which takes about 5.3 ms. The clear
   must write zero to all four lanes of every one of the 524,288 words.
#. The SRAM model is loaded with the SRAM image, and the host sets burst and
   credit of policer 0 to 0x7FFFFFFF and reads them back. The model's policer
   gets the same values, so every ARP frame passes in both. The testbench
   cannot see the arrival stamps that decide a frame near the end of its
   credit.
#. Every port receives ``mixed`` traffic at 90 % load for ``GATE_TRAFFIC`` us
   (default 100). The model classifies each good frame when its last byte has
   been sent to the pins, in that order across all ports.
#. A forwarded frame must leave on the partner port intact and in arrival
   order, and a frame that the model drops or the MAC must refuse must never
   leave. Latency is measured as in the top-level testbench and must stay
   below 4 us.
#. After the drain, the host reads both counters of every rule that the rule
   set and the program can give (rules 1 to 14 and the 26 rules of the rule
   set) and the ten MAC counters of every port. Each must equal the model or
   what the testbench sent and saw. Every SRAM word must equal the model.

Because the model is called in arrival order rather than in lock-grant order,
two frames of one flow that reach an engine less than about a microsecond
apart from the two ports of a link could in principle be classified in the
other order. The generator keeps 1 us between frames of one connection and
4 us between handshake steps, and a difference would show as a failure. No
reset, bypass, program load or policer drop is exercised.

Verilator is two-state, so this run cannot show an unknown value. The Icarus
run covers that for the first microseconds after reset. You build it once
(``build/gate/gate_four_state.vvp``, about half an hour) and can then run it
again with ``GATE_FOUR_STATE_PLUSARGS=+inject_unknown``, which forces fault_n
unknown in the window to show that the check fails. It holds
board_reset_n low for 1 us, runs every receive clock with idle data, waits
45 us, reads ID and STATUS through the host port, and then checks the 18
output groups on both edges of a 125 MHz sampling clock of its own for 5 us.
Both buses have weak pulls (sram_dq low, phy_mdio high), so a released bus
reads as its pull, and a bus the design drives with unknown data or an unknown
enable reads as x through the pad model.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``GATE_TRAFFIC``
     - 100
     - Microseconds of traffic
   * - ``GATE_SEED``
     - 1
     - Seed of the frame generator and of Verilator's random values
   * - ``GATE_JOBS``
     - 4
     - Compiler jobs of the Verilator build
   * - ``GATE_TIMEOUT``
     - 14400
     - Seconds after which a run is stopped and fails

These runs used the synthesized netlist of the RTL of commit d4d6307, whose
SRAM data pads are TRELLIS_IO cells, with seed 1 (gate-level run 5,
runs/gate-5.md); the injected-unknown row is from gate-level run 3 on the
RTL of 340e003. The netlist is not placed, so it has no speed grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test-gate``
     - 1,726 passed, 0 failed. SRAM clear of 524,288 words done at 5.318 ms,
       631 frames, 247 forwarded, 59 SRAM writes and 358 reads after the
       clear, every SRAM word equal, 80 rule counters (68 nonzero) and 80 MAC
       counters equal, latency at most 3.272 us. Build 482 s, run 852 s, on
       a shared machine.
   * - ``make test-gate-four-state``
     - 20 passed, 0 failed, 1,250 edges checked. Build 1,553 s, run 530 s.
   * - ``make test-gate-four-state GATE_FOUR_STATE_PLUSARGS=+inject_unknown``
     - 19 passed, 1 failed, fault_n unknown on 1,250 of 1,250 edges
   * - ``make test-gate-pad``
     - 2 passed, 0 failed, 8,010 trace lines in Icarus and 8,009 in Verilator

Neither run fits in CI.

Planted faults
--------------

``tools/mutation/mutants.tsv`` lists faults planted one at a time in a copy
of the tree. Each row names a group, and the group's own check must fail on the
copy. The rows are drawn by ``python3 tools/mutation/mutate.py draw``, which
picks a line at random and one operator from a fixed list, and they are run by
``make mutation-check`` in CI. A row is never removed. A fault whose line has
moved is planted at the line's new place if the same text occurs exactly once
in the file.

.. list-table::
   :header-rows: 1

   * - Group
     - Files
     - Check that must fail
   * - constraints
     - constraints/kenema_acl.lpf
     - the pin check on the synthesized netlist
   * - engine, port, mac, cdc, centre
     - rtl/engine, rtl/port, rtl/mac, rtl/cdc, rtl/centre without the counters
     - the unit tests of that folder
   * - counters
     - rule_counters.sv and policers.sv
     - ``make test-counters``
   * - host
     - rtl/host
     - ``make test-host``
   * - watchdog
     - watchdog.sv, stall_monitor.sv, direction_monitor.sv
     - ``make test-watchdog``
   * - assembler
     - tools/kasm/kasm.py
     - ``make test-kasm``

Row M7 sets the reset value of the stall monitor's previous toggle to 1. The
monitor ignores the toggle in the first cycle after reset through its primed
flag, so the value is never seen and the row is listed as equivalent. M8 was
drawn from the same group in its place.
