Building and loading the image
==============================

The image is built from this repository alone with yosys (with its built-in
read_slang), nextpnr-ecp5 and the Trellis tools (ecppack, ecpbram,
ecpunpack). The classification program is assembled by the project's own
assembler, in Python. One synthesized netlist serves both speed grades, and
the grade is given only to place and route.

Every stage writes into ``build/``. A place-and-route run takes about 300 MB
and a release several GB, so you can make ``build`` a link to a folder with
more room before you start. Synthesis, place and route and the placeholder
bitstream are redone only when the content of their inputs changes, so you can
run any target again at any time.

Tools
-----

The released figures were made with these versions. Other versions may place
and route differently, so check the timing summary of every build.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - yosys
     - 0.69
   * - nextpnr-ecp5
     - 0.11.1
   * - Trellis (ecppack, ecpbram, ecpunpack) and its database
     - as installed with nextpnr-ecp5, database in
       ``/usr/local/share/trellis/database`` (or set ``TRELLIS_DB``)
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - Python
     - 3.11, with docutils for the document check

The grade-8 bitstream
---------------------

The image is placed and routed with a placeholder pattern in both control
stores, and the assembled program is written into the routed configuration
afterwards, so the program can change without a new place and route. One
command does all of it:

.. code-block:: sh

   make image SEED=3 SPEED=8

It assembles the program, compiles the default rules and synthesizes the
whole design. It then places and routes the netlist with the given seed and
grade, lists the longest paths, checks timing, hold and every clock crossing,
draws the floorplan, packs the bitstream and swaps the program in. Synthesis
took 8 minutes on commit 340e003 on a machine shared with other runs. Place
and route runs on one core and takes most of an hour. The files are:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/synth/kenema_acl.json``
     - Synthesized netlist, the same for both grades
   * - ``build/pnr/8-3-heap-router1/kenema_acl.config``
     - Routed configuration, placeholder program
   * - ``build/pnr/8-3-heap-router1/kenema_acl.bit``
     - Bitstream with the placeholder program, not for a board
   * - ``build/pnr/8-3-heap-router1/nextpnr.log`` and ``report.json``
     - Place-and-route log and timing report
   * - ``build/pnr/8-3-heap-router1/paths.txt``
     - Worst paths of every clock and every failing endpoint
   * - ``build/pnr/8-3-heap-router1/cdc.txt``
     - Every clock crossing with its kind and routed delay
   * - ``build/pnr/8-3-heap-router1/floorplan.rst`` and ``floorplan.png``
     - Where each unit is placed
   * - ``build/image/8-3/kenema_acl.config``
     - Routed configuration with the classification program
   * - ``build/image/8-3/kenema_acl.bit``
     - Bitstream with the classification program, for the board

The folder name under ``build/pnr`` is the grade, the seed, the placer and the
router. Seed 3 is the committed seed of grade 8 and seed 4 that of grade 7.
Seed 4 is the only grade-7 seed of place and route 15 that meets every clock,
and seed 3 meets every clock on grade 8 with 10.8 % in hand on core_clk. The
run fails, and no
bitstream is written, if any clock misses its constraint, nextpnr reports a
hold violation, or a clock crossing matches no kind of the clock-crossing
section or exceeds its bound in the routed delays. No option that lets a
failing run through is used.

When the run passes, the timing summary ends with ``timing: 14 of 14 clocks
meet their target`` and the hold check with ``hold: no hold violation
reported``. The last line of the build names the image, its grade and its
seed:

.. code-block:: text

   image: build/image/8-3/kenema_acl.bit, speed 8, seed 3

You can run the stages alone with ``make synth``, ``make pnr`` and ``make
bitstream``, which take the same ``SEED`` and ``SPEED``.

The grade-7 bitstream
---------------------

The grade-7 image is built from the same netlist with the same pins and
constraints:

.. code-block:: sh

   make image SEED=4 SPEED=7

Its run folder is ``build/pnr/7-4-heap-router1`` and its image is
``build/image/7-4/kenema_acl.bit``. Each grade and seed keeps its image in a
folder of its own, and the last line of the build names the grade:

.. code-block:: text

   image: build/image/7-4/kenema_acl.bit, speed 7, seed 4

Grade 7 has little in hand. On seed 4 core_clk reaches 126.50 MHz against
125 MHz, and seeds 1 to 3 miss core_clk, engine_clk or both, as the known
issues of the README say. A change to the RTL or the constraints can
therefore make seed 4 miss as well. When a clock misses its constraint,
nextpnr ends with an error for that clock, make stops, and no bitstream is
written. You see:

.. code-block:: text

   ERROR: Max frequency for clock '$glbnet$core_clk': <achieved> MHz (FAIL at 125.00 MHz)
   0 warnings, 1 error
   make: *** [mk/flow.mk:...: pnr] Error 1

The routed files of such a run are left in its folder without a stamp, so the
next ``make`` places and routes again. To keep the run and see where it
fails, add ``PNR_RECORD_FAILING=1``:

.. code-block:: sh

   make pnr SEED=1 SPEED=7 PNR_RECORD_FAILING=1

nextpnr then only warns, ``paths.txt`` lists every failing endpoint, and the
timing summary marks the clock ``FAIL`` and ends with ``13 of 14 clocks meet
their target`` or fewer. The run still fails at that point, before the hold,
crossing and floorplan checks, and no bitstream is written. Such a run is a
record, never a sign-off. Try the other seeds with ``make release-pnr`` and
take one that meets every clock.

Both grades have the same device ID, so the device accepts either bitstream.
A grade-8 image loads on a grade-7 part without complaint, but it is not
timed for it.

Loading the device
------------------

``build/image/8-3/kenema_acl.bit`` is an ECP5 bitstream for the LFE5U-85F in
CABGA554. Load it over JTAG or write it to the configuration flash with the
programmer of your board. If your programmer plays SVF files, write one from
the configuration with the program in it:

.. code-block:: sh

   ecppack --svf build/image/8-3/kenema_acl.svf build/image/8-3/kenema_acl.config

After configuration every link is in bypass until the host has run the
start-up sequence of the host port section of the specification. Each link's
bypass relay is energized only while the host has enabled the link and the
watchdog has found nothing wrong with it. It is released on a core lock loss,
a stopped reference, a stalled engine context or a stalled direction, as the
watchdog section of the specification describes. A trip is sticky until the
host writes the link's enable bit to 0 and back to 1.

Replacing the program
---------------------

In a built image, edit ``ucode/classify.kasm`` and run the same command again,
with the seed and grade of the image:

.. code-block:: sh

   make image SEED=3 SPEED=8

Synthesis and place and route see unchanged inputs and keep their results.
The routed checks run again (about a minute), and then the program is
assembled, swapped into the routed configuration and packed, which takes
under a minute. The swap checks, by unpacking the new bitstream, that all 16
block RAMs of the two control stores hold the new program and that no
placeholder word is left. It prints:

.. code-block:: text

   bramcheck: placeholder found in 16 block RAMs of build/pnr/8-3-heap-router1/kenema_acl.config
   bramcheck: 16 block RAMs of 2 stores hold the program in build/image/8-3/kenema_acl.unpacked.config (576 bit slices)

Place and route must be run again only if the RTL, the constraints, the
default rule table (``tests/cases/default.rules``) or the yosys or nextpnr
version change.

In a running device, the host replaces the program through the host port
while every link is in bypass. It sets the bypass bits and then the halt bits
of CONTROL, waits until HALTED reads 0xF, writes each 144-bit word through
the LOADER registers, checks that bit 0 of STATUS is 0, and clears the halt
bits and then the bypass bits. The program loader section of the
specification gives the sequence, and the register map of the interface
document gives the addresses. A program loaded this way is lost at the next
configuration.

Checks before you use a build
-----------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make ci``
     - Lint, unit tests, the short top-level scenarios against the model,
       synthesis without latches, packing, the pin check and the planted faults
   * - ``make pnr SEED=n SPEED=8`` (or ``SPEED=7``)
     - Timing of every clock, hold and the clock crossings on one seed
   * - ``make release-pnr``
     - Seeds 1 to 4 on both grades, eight nextpnr runs side by side on one
       core each
   * - ``make test-top-full``
     - One simulated second of minimum-size frames on all eight ports
   * - ``make release``
     - CI, ``release-pnr``, the images of both grades and the other
       full-size runs

``make release`` stops at the first step that fails. A grade-7 seed that
misses timing therefore ends it after ``release-pnr``, before any image is
built. ``make release RELEASE_SPEEDS=8`` runs it for grade 8 alone.
