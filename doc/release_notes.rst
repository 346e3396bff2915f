Release notes
=============

Release 2.0.2
-------------

Release 2.0.2 mends the MDC timing of release 2.0.1, in the RTL of commit
28703b4, one RTL for both speed grades. Build it with ``make image SEED=3
SPEED=8`` for a grade-8 part and ``make image SEED=4 SPEED=7`` for a grade-7
part, as the build guide describes. This is the first release with a grade-7
bitstream that meets every clock, on one seed of four and with little in
hand. The README gives every figure of the release with the commit and run
that made it, and its known issues list what is not met.

Changes since 2.0.1
~~~~~~~~~~~~~~~~~~~

* MDC is host_clk divided by 22, high for 11 cycles and low for 11 (440 ns
  a period). Release 2.0.1 divided by 20, exactly the 400 ns minimum period
  of IEEE 802.3 clause 22, so a reference that was fast but within its
  100 ppm tolerance made every MDC period short (399.96 ns at +100 ppm).
  MDIO now has 10 host_clk cycles of setup and 12 of hold at the master, a
  read bit is sampled 20 cycles after the MDC rise that launched it, and a
  management frame takes 1,408 cycles.
* The top-level testbench compares every MDC phase at the pins with clause 22
  without scaling it to the nominal reference, and the new scenario
  ``mdio_fast_reference`` runs the reference 100 ppm fast. The unit
  testbench of mdio_master runs host_clk 100 ppm fast.
* The interface budgets take every clock period with the reference 100 ppm
  off in the direction that reduces the margin. The interface document gives
  the spi_miso change as 39.99 to 60.01 ns after a rising edge of spi_sck,
  over that tolerance, where it gave 40 to 60 ns. The SRAM part must be rated
  for more than 100 MHz, and the budget assumes one rated for 166 MHz.
* The flow lifts nextpnr's limit on placement attempts per cell, which
  nextpnr 0.11.1 computes wrongly for a design of this size, and the
  committed grade-7 seed is seed 4.

The register map, the pinout, the I/O standards, the clocks and the
constraint file are those of release 2.0.1. A host that polls MDIO busy needs
no change. A management frame takes 28.2 us where it took 25.6 us.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The README gives each figure with its run and commit. In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Place and route, grade 8
     - Every clock met on four of four seeds, no hold violation, every
       crossing matched and within its bound; core_clk 138.45 MHz and
       engine_clk 92.50 MHz on the committed seed 3
   * - Place and route, grade 7
     - Every clock met on seed 4 (core_clk 126.50 MHz, engine_clk
       85.19 MHz), core_clk or engine_clk missed on seeds 1 to 3; no hold
       violation, every crossing matched and within its bound
   * - Full-length runs
     - One second of minimum-size frames on all eight ports with the mixed
       traffic and with forwarded flows at line rate, every verdict equal to
       the model, every rule counter equal to the applied verdicts, no drop
       other than by verdict, worst latency 2.746 us, short transmit gaps on
       0.174 % of the forwarded frames
   * - Short top-level scenarios
     - 29 of 29 pass, and the three scenarios with the SRAM clear, with every
       planted testbench and design fault caught
   * - Coverage
     - Every unit at 90 % of its lines or more, the lowest 92.9 %
   * - Gate-level run
     - Every verdict, counter and SRAM word of the synthesized netlist equal
       to the model, no unknown output after reset
   * - Utilisation
     - Every unit within its grade-7 limit of release 1.0.0 plus one tenth
   * - Interface timing
     - Every budget closes on both grades with the reference 100 ppm off,
       some on assumed device and board figures

Both full-length runs were repeated on this RTL and gave the figures of
release 2.0.1 segment by segment.

What is not met
~~~~~~~~~~~~~~~

Grade 7 meets every clock on one seed of four, with 1.2 % in hand on
core_clk; the packet buffer with dispatch out of context on grade 7; four
units over their LUT share; and the interface budgets rest on assumed device
figures for DDR inputs and outputs. The known issues of the README list these
and every other open item with its cause.

Release 2.0.1
-------------

Release 2.0.1 mends four faults of release 2.0.0 at the top level, in the RTL
of commit d4d6307, one RTL for both speed grades. Build it with ``make image
SEED=3 SPEED=8`` for a grade-8 part, as the build guide describes; ``make
image SEED=1 SPEED=7`` still ends without a bitstream while grade 7 misses
core_clk. The README gives every figure of the release with the commit and
run that made it, and its known issues list what is not met.

Changes since 2.0.0
~~~~~~~~~~~~~~~~~~~

* Both phy_reset_n pins are low whenever host_power_reset is high, so the
  PHYs are held in reset through a board reset and a PLL lock loss as well as
  after configuration.
* A host domain reset from any cause no longer cuts an MDC high phase short.
  A high phase that the reset lands in runs its 10 host_clk cycles, and MDC
  then rests low until the release and for at least 10 cycles after it.
* The power-up SRAM clear is pending from configuration until a clear has
  written all 524,288 words. An SRAM reset that ends before then, from a
  board reset, a PLL lock loss or CONTROL bit 14, starts the clear again from
  word 0, and STATUS bit 4 stays 1 until every word is written. An SRAM reset
  after the clear keeps the flow and host tables, as before.
* A rule counts a frame when dispatch applies the frame's verdict, not when
  the engine hands the verdict over. The verdict carries the frame length,
  and each link has a count FIFO from core_clk to engine_clk that only the
  power-level resets clear, so an engine or core reset that the host asks for
  neither loses the count of an applied verdict nor counts a frame that the
  reset faults or loses. The verdict FIFOs are 36 bits wide, and the image
  lists 275 clock crossings.
* The top-level testbench checks the PHY reset pins and every MDC phase in
  every scenario, compares every rule counter with the verdicts that dispatch
  applied, and has a second build with the SRAM clear for the resets during
  the clear.

The register map, the pinout, the I/O standards and the clocks are those of
release 2.0.0. The constraint file is unchanged. A host that follows the
start-up sequence of the host section needs no change; it may see STATUS
bit 4 stay 1 for another 5.2 ms after a reset during the clear.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The README gives each figure with its run and commit. In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Place and route, grade 8
     - Every clock met on four of four seeds, no hold violation, every
       crossing matched and within its bound; core_clk 142.59 MHz and
       engine_clk 91.27 MHz on the committed seed 3
   * - Place and route, grade 7
     - core_clk missed on all four seeds, 116.10 to 122.71 MHz against
       125 MHz, and engine_clk on two of them; no hold violation, every
       crossing matched and within its bound
   * - Full-length runs
     - One second of minimum-size frames on all eight ports with the mixed
       traffic and with forwarded flows at line rate, every verdict equal to
       the model, every rule counter equal to the applied verdicts in the
       mixed run, no drop other than by verdict, worst latency 2.746 us,
       short transmit gaps on 0.174 % of the forwarded frames
   * - Short top-level scenarios
     - 28 of 28 pass, and the three scenarios with the SRAM clear, with every
       planted testbench and design fault caught
   * - Coverage
     - Every unit at 90 % of its lines or more, the lowest 92.9 %
   * - Gate-level run
     - Every verdict, counter and SRAM word of the synthesized netlist equal
       to the model, no unknown output after reset
   * - Utilisation
     - Every unit within its grade-7 limit of release 1.0.0 plus one tenth
   * - Interface timing
     - Every budget closes on both grades, some on assumed device and board
       figures

What is not met
~~~~~~~~~~~~~~~

core_clk on grade 7, and engine_clk on two grade-7 seeds, so there is no
grade-7 bitstream of this release; the packet buffer with dispatch out of
context on grade 7; four units over their LUT share; and the interface
budgets rest on assumed device figures for DDR inputs and outputs. The known
issues of the README list these and every other open item with its cause.

Release 2.0.0
-------------

Release 2.0.0 is the release of kenema-acl for the LFE5U-85F in CABGA554 on
both speed grades, one RTL for both, that of commit 340e003. Build it with ``make image
SEED=3 SPEED=8`` for a grade-8 part and ``make image SEED=1 SPEED=7`` for a
grade-7 part, as the build guide describes; the grade-7 command ends without
a bitstream while grade 7 misses core_clk. The README gives every figure of
the release with the commit and run that made it, and its known issues list
what is not met.

Changes since 1.0.0
~~~~~~~~~~~~~~~~~~~

* Each engine registers the control store word before it forms any address,
  so the store's output no longer limits the engine. An instruction that
  neither ends its frame nor waits for an answer takes a seven-cycle pass and
  a lookup an eight-cycle pass. Write back hands a lock operation straight to
  an idle lock table, SREAD and SWRITE pass the table in two cycles, and
  contexts that hold a flow lock are picked first, so one flow's lock passes
  from frame to frame in 23 cycles (287.5 ns) against the 336 ns between two
  frames of one engine.
* The latency budget is derived again for the worst case that the design
  allows, a tagged IPv6 SYN behind a three-pass lock holder of its own flow
  with both ports ending together: 3.963 us on both grades.
* The transmitter sends 12-byte gaps and shortens one to 8 bytes only while
  four or more forwarded frames wait behind the frame being sent.
* Each SRAM data pad takes its bus enable from its own I/O cell, so the bus no
  longer overlaps at a turnaround from a write to a read.
* The frame-end test, dispatch's choices, the policer stamp write, the SRAM
  sequencer's engine choice and several reset copies were moved off the
  longest core_clk, engine_clk and sram_clk paths, without a cycle more in
  the latency budget.
* ``make pnr`` lists every failing path of a routed run per clock and unit,
  ``make io-budget`` computes the interface budgets of either grade from the
  routed seeds, and the I/O cells of the pin harness are checked on both
  grades in CI.

The register map, the pinout, the I/O standards and the clocks are those of
release 1.0.0. The constraint file is unchanged.

What a board team does differently on grade 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A grade-7 part needs a bitstream placed and routed against grade-7
  delays, built with ``make image SEED=1 SPEED=7``. This release has none:
  core_clk misses 125 MHz on grade 7 on all four seeds, by 1.0 to 5.5 %, and
  the flow writes no bitstream for a run that misses a clock. The grade-8
  bitstream loads on a grade-7 part, since both grades have the same device
  ID, but it is not timed for it. The README gives the figures of every
  seed and what limits them.
* The interface budgets have less in hand on grade 7, the SRAM read setup
  most of all (0.47 ns against 0.98 ns on grade 8). The SRAM part, the board
  traces and the RGMII device figures that the interface timing section
  marks as assumed must be checked against the chosen parts.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The README gives each figure with its run and commit. In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Place and route, grade 8
     - Every clock met on four of four seeds, no hold violation, every
       crossing matched and within its bound; core_clk 137.38 MHz and
       engine_clk 93.96 MHz on the committed seed 3
   * - Place and route, grade 7
     - core_clk missed on all four seeds, 118.11 to 123.70 MHz against
       125 MHz; every other clock met, no hold violation, every crossing
       matched and within its bound
   * - Full-length runs
     - One second of minimum-size frames on all eight ports with the mixed
       traffic and with forwarded flows at line rate, every verdict equal to
       the model, no drop other than by verdict, worst latency 2.740 us, short
       transmit gaps on 0.174 % of the forwarded frames
   * - Short top-level scenarios
     - 24 of 24 pass, with every planted testbench and design fault caught
   * - Coverage
     - Every unit at 90 % of its lines or more, the lowest 92.9 %
   * - Gate-level run
     - Every verdict, counter and SRAM word of the synthesized netlist equal
       to the model, no unknown output after reset
   * - Utilisation
     - Every unit within its grade-7 limit of release 1.0.0 plus one tenth
   * - Interface timing
     - Every budget closes on both grades, some on assumed device and board
       figures

What is not met
~~~~~~~~~~~~~~~

core_clk on grade 7, so there is no grade-7 bitstream of this release; the
packet buffer with dispatch out of context on grade 7; four units over their
LUT share; and the interface budgets rest on assumed device figures for DDR
inputs and outputs. The known issues of the README list these and every
other open item with its cause.

Release 1.0.0
-------------

Release 1.0.0 is the grade-8 image of kenema-acl for the LFE5U-85F in
CABGA554, at commit 5dbe388. It classifies minimum-size frames at line rate on all eight ports
with four microcode engines, and it is the image that a board is brought up
with. Build it with ``make image SEED=3 SPEED=8`` as the build guide
describes. The README gives every figure of the release with the commit and
run that made it, and its known issues list what is not met.

What the image does
~~~~~~~~~~~~~~~~~~~

* Four links of two RGMII ports each, minimum-size frames at line rate in and
  out on every port, with an added latency below 4 us at full load.
* Four engines of sixteen contexts run the classification program from two
  shared 1K x 144 control stores. The program can be swapped into the packed
  image without a new place and route, or loaded from the host while the
  links are in bypass.
* Flow and host tables in the external SRAM, keyed by a hash whose key the
  host writes, rule tables, 4K x 64 rule counters with SECDED and sixteen
  policers.
* A host SPI port with the register map of the interface document, two MDIO
  masters with a turnaround check, a watchdog on the on-chip oscillator that
  drops the bypass relays on a core lock loss or an engine stall, and a reset
  of each clock domain alone.

Changes since the last image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The flow hash reduces an IPv6 address to a keyed digest of its four words
  and starts from a hash of the protocol alone, so neither an IPv6 source
  with the same xor fold nor a protocol that differs by its xor with the
  address matches an open flow. IPv6 frames issue up to 23 instructions,
  within the slots of their shortest frame.
* Dispatch checks a verdict over two cycles, with more core reset copies and
  a registered FIFO full flag, which raises core_clk's margin.
* The two power-on flops start at zero. Synthesis had folded them to a
  constant, so the image never started its SRAM clear after configuration.
* The engine idle flag and the engine drain request are registered before
  they cross clocks.
* The RGMII receive pins pass an input delay cell in SCLK_CENTERED mode, and
  the SPI and MDIO pins sit in I/O cell registers.
* The latency bound after an engine reset is stated: it holds for every frame
  that arrives more than 3.2 t + 1 us after a reset of length t ends.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The README gives each figure with its run and commit. In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Place and route, grade 8
     - Every clock met on four of four seeds, no hold violation, core_clk
       132.22 MHz and engine_clk 90.41 MHz on the committed seed 3
   * - Clock crossings
     - 247 crossings, each matched and within its bound in the routed delays
   * - Full-length runs
     - One second of minimum-size frames on all eight ports with the mixed
       traffic and with forwarded flows at line rate, every verdict equal to
       the model, no drop other than by verdict, latency below 4 us
   * - Coverage
     - Every unit at 90 % of its lines or more
   * - Gate-level run
     - Every verdict and counter of the synthesized netlist equal to the
       model, no unknown output after reset
   * - Interface timing
     - Every budget closes, some on assumed device and board figures

What is not met
~~~~~~~~~~~~~~~

Grade 7 is not met, the packet buffer with dispatch reaches its 167 MHz
out-of-context bar on one seed of three, four units are over their LUT share,
and the interface budgets rest on assumed device figures for DDR inputs and
outputs. The known issues of the README list these and every other open item
with its cause.

Compatibility
~~~~~~~~~~~~~

The pinout, clocks and register map are those of the interface document. Bit
30 of the MDIO registers is new and reads 0 after a good read. The grade-7
part is not supported by this release.
