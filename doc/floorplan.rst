Floorplan
=========

The image is placed by nextpnr without region constraints. The placer follows
the pins: the four links of the left PHYs and the right PHYs form two halves of
the device, and the centre units sit between them under the SRAM banks on the
top edge. This section gives where each unit lies on the committed seed, so
that you can judge a change in placement or a new region constraint against
it.

Device and pins
---------------

The LFE5U-85F has 126 columns and 95 rows of tiles. Column 0 and column 126
carry the left and right I/O banks, row 0 the top banks and row 95 the bottom
banks. Block RAM sits in rows of EBR tiles that cross the whole width, and
logic fills the tiles between them. X and Y below are tile columns and rows as
nextpnr numbers them, with Y growing downwards.

The pin plan puts RGMII ports 0 to 3 in banks 7 and 6 on the left edge, ports 4
to 7 in banks 2 and 3 on the right edge, the SRAM in banks 0 and 1 and the
host SPI port in bank 1 on the top edge, and the relay drives in bank 4 on the
bottom edge. Link e carries ports 2e and 2e + 1, so links 0 and 1 have their
pins on the left and links 2 and 3 on the right.

Placement of the committed grade-7 seed
---------------------------------------

The table comes from seed 4 of place and route 15 on grade 7, the RTL of
commit 28703b4 (runs/pnr-15.md), the committed grade-7 seed. ``make pnr``
writes it from the routed netlist (``floorplan.rst`` in the run folder, by
``tools/flow/floorplan.py``). A unit's extent is the
middle 90 % of its logic cells in each direction, so a few far cells do not
stretch it, and its centre is the mean of its logic cells. The block RAM
columns are those of its DP16KD cells. "Cells added by nextpnr" are the
feed-through and constant cells that the packer inserts.

.. include:: floorplan_units.rst

.. figure:: ../runs/pictures/pnr-15-grade7-seed4.png

   Units of grade-7 seed 4, one colour per kind of unit: MACs magenta,
   buffers and dispatch red, engines purple, control stores blue, rule tables
   and SRAM controller olive, rule counters brown, host port cyan, egress and
   monitors orange, clocks and resets green. Block RAMs are drawn in a darker
   shade of their unit's colour and pins in black. The white rows are the
   block RAM rows.

Each MAC lies against its own pins, and each link's packet buffers and
dispatch lie next to its two MACs on the same side: links 0 and 2 level with
the upper RGMII banks, links 1 and 3 level with the lower ones. The engines
take the upper half of the device between their links' buffers and the rule
tables, which lie along the top edge under the SRAM banks; the rule counters
with the policers sit at the top right. The control stores use block RAMs
of one row, store 0 in columns 15 to 58 and store 1 in columns 62 to 89,
each with its logic near the middle of the two engines that read it. The host
port, the register bus and the reset logic are spread over the middle,
because they touch every link.

The placement is loose in the engines: engine 2 reaches from column 22 to
119 and engine 3 from 34 to 96, across the middle of the device. On this
seed every clock meets its target. core_clk has 1.2 % in hand, limited by a
transmitter's frame count from its last-word flag and by the path from a
transmitter's held-word count through the egress queue pop to the egress
state, with 67 to 78 % of the delay in routing. engine_clk has 6.5 % in
hand, limited by an engine reset copy into its table queue count.

The committed grade-8 seed is seed 3 of the same run; its picture and table
are written by ``make image SEED=3 SPEED=8`` into its run folder.

Region constraints
------------------

``make pnr PNR_REGIONS=1`` runs ``tools/flow/regions.py`` before placement.
It keeps the MACs, buffers, dispatch, engine and FIFOs of links 0 and 1 and
control store 0 in the left half of the device (columns 1 to 66) and those of
links 2 and 3 with control store 1 in the right half (columns 60 to 125). The
centre units are left free. Carry chains are left free, because the
packer renames cells of a chain and a chain partly inside a region cannot be
legalized.

On the RTL of release 1.0.0, on grade 8, the regions confined each engine to its half and drew
each control store's block RAMs together (columns 19 to 44 for store 0 on
seed 3), but no clock gained on all four seeds: core_clk went from 136.11,
140.51, 132.22 and 131.56 MHz to 125.74, 136.52, 135.67 and 133.74 MHz, and
engine_clk from 84.39, 83.19, 90.41 and 94.14 MHz to 85.94, 82.90, 84.43 and
77.48 MHz, which misses 80 MHz on seed 4 (runs/pnr-10-grade8.md). The image is
therefore placed without regions.
