..
   ============================================================================
   floorplan.rst
   Derivation of the top floorplan
   ============================================================================

==============================
Ribes-CLA top floorplan
==============================

1. Floorplan
============

The top floorplan follows the data flow of a row step. The four partitions
``u_partition_0`` to ``u_partition_3`` stand unmirrored (R0) in one row along
the north edge of the core, west to east, with a channel of 20.24 um between
neighbours. Below them the port channel C1 runs the width of the
core and carries the crossbar words, the operation word and the results to
and from the partitions' south pins. The eight banks stand below C1 in two
columns of four around a central spine, which holds the crossbars, the
sequencer, the configuration, the row and pass counts and the reset
synchronizer. Between each bank column and the core's west or east edge a
port-0 channel holds the banks' write address and select registers.

All figures below are those of the current top netlist and partition views,
at ``COLUMNS`` = 160. The floorplan script recomputes them from the synthesized netlist, the SRAM
LEF and the partition LEF at every run, so a change of ``COLUMNS`` or of the
RTL moves them and the derivation stays as given here.

2. Sizes
========

The block sizes and margins are listed below. Margins and channels are the
planned 20 um rounded up to the site width (0.46 um) across and to the row
height (2.72 um) along the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Note
   * - Partition ``cla_partition``
     - 587.88
     - 391.68
     - 3:2 outline of the placed partition
   * - Bank ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10
     - 416.54
     - From the SRAM LEF
   * - Core
     - 2412.24
     - 3040.96
     - Width of the partition row, height from section 3
   * - Die
     - 2452.72
     - 3084.48
     - Core and margins
   * - Die margin
     - 20.24
     - 21.76
     - Each side, for the routes to the outer partitions' edge pins
   * - Partition channel
     - 20.24
     - 391.68
     - Three, between neighbouring partitions
   * - Port-0 channel
     - 70.38
     - 2249.14
     - West and east of the bank columns
   * - Spine
     - 905.28
     - 2249.14
     - Core width less two banks and two port-0 channels

The core width is four partitions and three channels,
``4 x 587.88 + 3 x 20.24 = 2412.24`` um, and the spine takes what the bank
columns and port-0 channels leave, ``2412.24 - 2 x 683.10 - 2 x 70.38 =
905.28`` um.

3. Utilization
==============

The utilization of the top is the area of its standard cells, the eight banks
and the four partitions over the core area, and it is set to 0.45:

``U = (A_cells + 8 A_bank + 4 A_partition) / (W_core x H_core) = 0.45``

With the core width fixed by the partition row, this gives the core height,
rounded up to whole rows. The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - ``A_cells``, synthesized top cells (7,880 cells)
     - 101,039 um2
   * - ``8 A_bank``
     - 2,276,308 um2
   * - ``4 A_partition``
     - 921,043 um2
   * - Sum
     - 3,298,390 um2
   * - ``H_core = sum / (0.45 x 2412.24)``, rounded up to 1,118 rows
     - 3040.96 um
   * - ``U`` at synthesis
     - 0.4496
   * - ``U`` after scan flops, repair buffers and placement
     - 0.459

The banks and partitions are 97% of the numerator, so the core height is
nearly independent of the top's own logic. The placed figure must stay within
0.43 to 0.47.

4. Channels
===========

4.1 Port channel C1
-------------------

C1 is sized for the wires that cross its middle. These are the wired south
pins of the four partitions (200, 199, 199 and 199, since only partition 0
drives ``count_valid`` into the top) and the 40 wired port-0 pins along the
south edge of each top-row bank in its own frame (``din0``, ``wmask0``,
``addr0[1:0]`` and ``addr1[8:7]``), 877 wires in all. They run on met1 and met3,
with 2.94 and 1.47 tracks per um, of which half is taken as free for them:

``H_C1 = 877 / (0.5 x (1/0.34 + 1/0.68)) = 397.6`` um, rounded up to 399.84 um
(147 rows).

4.2 Bank channels
-----------------

The height below C1 that the banks leave, ``2671.04 - 399.84 - 21.76 - 4 x
416.54 = 583.28`` um, is shared equally by the upper read channel, the write
channel, the lower read channel and the south channel, 145.82 um each. Each
bank's top edge is then moved down to 0.8 um above a multiple of 6.9 um, the
offset at which columns of these SRAMs have routed, which leaves the channels
listed below.

.. list-table::
   :header-rows: 1

   * - Channel
     - From y (um)
     - To y (um)
     - Height (um)
   * - C1
     - 2270.90
     - 2671.04
     - 400.14
   * - Upper read channel, banks 0/1 and 4/5
     - 1705.10
     - 1854.36
     - 149.26
   * - Write channel, banks 1/2 and 5/6
     - 1146.20
     - 1288.56
     - 142.36
   * - Lower read channel, banks 2/3 and 6/7
     - 580.40
     - 729.66
     - 149.26
   * - South channel
     - 21.76
     - 163.86
     - 142.10

No channel is narrower than 60 um, the least spacing at which stacked SRAMs
of this kind have routed.

5. Banks
========

The orientations put every bank's port-1 address edge (its own east edge,
with ``addr1[6:2]`` and ``csb1``) towards the spine, make banks in adjacent
rows face each other with their read edges (``dout1``) across a read channel,
and turn the write edges (``din0``) of the top, middle and bottom rows to C1,
the write channel and the south channel. The bank slots are listed below,
with the lower left corner of each bank's outline.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - x (um)
     - y (um)
     - Read edge
     - Address edge
     - Write edge
   * - 0
     - MX
     - 90.62
     - 1854.36
     - South
     - East
     - North
   * - 1
     - R0
     - 90.62
     - 1288.56
     - North
     - East
     - South
   * - 2
     - MX
     - 90.62
     - 729.66
     - South
     - East
     - North
   * - 3
     - R0
     - 90.62
     - 163.86
     - North
     - East
     - South
   * - 4
     - R180
     - 1679.00
     - 1854.36
     - South
     - West
     - North
   * - 5
     - MY
     - 1679.00
     - 1288.56
     - North
     - West
     - South
   * - 6
     - R180
     - 1679.00
     - 729.66
     - South
     - West
     - North
   * - 7
     - MY
     - 1679.00
     - 163.86
     - North
     - West
     - South

Each bank has a halo of 2.0 um, and each partition one of 1.0 um across and
2.0 um along the die. Rows are cut at the halos, so no cell and no tap is
placed there, and every piece of row left beside a macro is 14 um wide or
more. The partition channels carry soft placement blockages, since they hold
only the shift bus and scan wires.

6. Pins
=======

The pin sides and layers are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``s_axis_*``
     - West
     - met3
     - Middle half of the write channel, beside the input registers
   * - ``m_axis_*``
     - East
     - met3
     - Middle half of the write channel, beside the output FIFO
   * - ``clk``
     - South
     - met4
     - Center of the die, at the foot of the spine
   * - ``rst_n``, ``scan_en``, ``scan_in[3:0]``
     - South
     - met4
     - Middle 60% of the spine's width
   * - ``scan_out[3:0]``
     - South
     - met4
     - Below the east port-0 channel
   * - ``VPWR``, ``VGND``
     - West, east, south
     - met5, met4
     - Ends of the met5 and met4 straps

The chains leave partition 3's lockup latches at the falling edge at the
north-east corner, so ``scan_out`` takes the east end of the south edge. From
the center of the south edge, that half cycle missed the 2.0 ns output budget
by 0.82 ns after placement.

7. Power grid
=============

Standard-cell rows have met1 rails of 0.48 um. Straps of met4, 1.6 um wide,
stand in the channels and the spine at a pitch of 27.64 um, a 22nd of the
partition pitch (608.12 um), so that one pair of straps falls in the middle
of every partition channel and feeds its rows. Straps of met5, 1.6 um wide at
27.2 um, run over the whole die, through the partitions' met4 supply pins and
the banks' met4 rings (``vccd1`` and ``vssd1`` joined to ``VPWR`` and
``VGND``). The supply pins are the ends of the met5 straps in the west and
east margins, 111 of ``VPWR`` and 112 of ``VGND`` on each side, and the ends of
the met4 straps, run on to the south die edge, 87 of each net. The top is fed
there and nowhere else.

8. Placement
============

Global placement draws the registers of each unit to the region that the
data flow gives it, and the gates between them follow by their wires. The
regions are dropped before repair and legalization. Each bank's 32 read
registers are set in its read channel, 6 or 11 um from the macro's edge
beside their ``dout1`` pins, and stay there through global placement. Left
free, the placer drew the read registers of banks 2, 3, 6 and 7 up to 1 mm
towards the crossbar, and their clock tree then had to span 900 um. The
scan chains are
stitched after the first global placement, each through a band of a quarter
of the top's flops from south to north and then into partition 0.

.. list-table::
   :header-rows: 1

   * - Units
     - Region
   * - ``u_read_crossbar``, ``u_write_crossbar``, ``u_sequencer``,
       ``u_config``, ``u_count_sum``, ``u_reset_sync``
     - Spine
   * - ``u_stream_in``
     - West half of the write channel
   * - ``u_stream_out``
     - East half of the write channel
   * - ``u_bank_0`` to ``u_bank_7``, read registers
     - Read channel, each beside its ``dout1`` pin, held through global
       placement
   * - ``u_bank_0`` to ``u_bank_7``, other cells
     - None: drawn by their SRAM pins

The placed results at ``ss_100C_1v60``, with ideal clocks, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - +0.105 ns, ``u_partition_3`` ``scan_out[3]`` to the port
   * - Total negative setup slack
     - 0.000 ns
   * - Worst hold slack
     - +0.472 ns
   * - Scan chains
     - 4 of 833 top flops, then partitions 0 to 3
   * - Repair buffers
     - 5,699

9. Clock tree
=============

The clock enters at the center of the south edge. A trunk of buf_16 cells,
one every 600 um at most, runs up the spine into C1, where it splits west
and east as an H to the four partition clock pins, so that the partitions
share every cell but their last two. Every other sink hangs on a tap, a
clkbuf_16 whose input takes a chain of delay cells. The taps hang on drivers
of their own beside the trunk buffers, at most six to a driver, so that
every trunk buffer carries the same load whatever its taps.

The sinks are grouped as listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Fed from
     - Tree below the tap
   * - Partition
     - One ``clk`` pin
     - The end of its C1 branch
     - None
   * - Register tile
     - The top's flip-flops in a 300 x 300 um tile
     - Nearest spine node, or the nearest C1 node for tiles in C1
     - Built by the tree builder
   * - Clock gate
     - The flip-flops behind one gate
     - As the tiles
     - Built by the tree builder under the gate
   * - Bank read cluster
     - A bank's 32 read registers and its ``clk1`` pin
     - Nearest spine node, buffered out to the registers
     - Two clkbuf_16 side by side, 16 registers each, ``clk1`` behind one
       buffer at the pin
   * - Bank write clock
     - A bank's ``clk0`` pin
     - Nearest trunk node, buffered out to the pin
     - None

The choices were made from the routed database of top 09 (runs/top_11
records the figures) for the following reasons.

- A bank's read registers stand in one row beside the pins that they
  capture, so two drivers side by side clock them, 16 each, with 0.01 ns
  between the registers of one driver. One driver for all 32 and the branch
  to ``clk1`` left a clock slew of 196 ps at the typical corner, over the
  150 ps that sign-off allows (run top_12). The ``clk1`` pin hangs on one
  buffer at the pin, on a branch of the nearer driver's net. The register and ``clk1`` paths then part only at the driver's
  output, so the derate spoils the margin of DR-12 only on that buffer and
  a few picoseconds of wire. The buffer is the first of clkbuf_4, clkbuf_2,
  clkbuf_1 and clkdlybuf4s15_2 that gives a margin of 0.10 ns at both
  corners, 0.05 ns beyond the check's 0.05 ns. In top 09, where the paths
  parted four levels higher, the derate on those levels took about 0.05 ns
  of the margin. With the buffer beside the driver, driving the wire of
  330 um to the pin, ``clk1`` came 0.39 ns after its registers at the slow
  corner against 0.30 ns with the buffer at the pin.
- A chain opens and ends with a clkbuf_4, so that the net that feeds it
  always carries one load and its tap always sees one input slew. The delay
  cells between are clkdlybuf4s50_2, clkdlybuf4s25_1, clkdlybuf4s15_2 and
  clkbuf_4, each driving one cell input beside it, so that a cell's delay is
  fixed by its master. clkbuf_1 is not used, since its delay doubled over
  loads of 2 to 12 fF. The cells stand in a row beside the tap, so that
  legalization moves them little.
- No tap lies below another. In top 09 the read trees had chains on their
  taps and on each leaf buffer, and both were set for the same error in one
  round, which caused most of the misses.
- Register tiles and clock gates south of C1 hang on the spine, whose nodes
  come before those of C1, so that no group there lands late with an empty
  chain.
- The clock nets route on met3 to met5. The root nets of the groups' trees
  carry the tree builder's non-default rule of double spacing.

The taps are aimed at the late edge at ``ss_100C_1v60`` with the derate, as
listed below. Each partition's own tree adds about 1.19 to 1.39 ns below its
pin (run partition_10).

.. list-table::
   :header-rows: 1

   * - Tap
     - Aim (ns)
   * - Partition clock pin
     - 3.54
   * - Register tiles and clock gates, latest leaf
     - 4.85
   * - Register tiles and clock gates, earliest leaf
     - At least 4.78
   * - Bank read registers, latest
     - 4.62
   * - Bank ``clk0`` pins
     - 4.85

The read registers come first, since their ``clk1`` pin follows them by
about 0.3 ns at this corner and so lands at the top of the window.

The tree stage sets the chains on placement estimates, and the balance
stage sets them again on extracted wires after routing. Each round changes
a chain by the delay that its tap misses, but no change may exceed half the
largest change of the round before, so that each round changes less than
the last. The balance stage runs four rounds at most and keeps the database
of its last round.

10. Checks
==========

The floorplan checks read a placed DEF of either level with its LEFs, and
print one line for each target. The targets are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Utilization
     - 0.50 +-0.02
     - 0.45 +-0.02
   * - Outline
     - 3:2 +-2%
     - Partition row as wide as the core, on its north edge
   * - Channels
     - None
     - At most 30 um between partitions
   * - Orientation
     - None
     - Partitions R0, banks as in section 5, with the edges that section 5 gives
   * - Pin sides
     - Shift bus and scan west and east at matching offsets, the rest south
     - As in section 6, ``clk`` within 20 um of the center
   * - Layers
     - No pin or wire above met4, signal pins on met2 to met4, supply pins on met4
     - No pin or wire above met5, supply straps on met5
   * - Keep-outs
     - No cell in a macro halo
     - No cell in a macro halo
   * - Scan chains
     - Every scan flop on one chain, from ``scan_in[i]`` to ``scan_out[i]``
     - The same, through partitions 0 to 3 in order

A DEF whose scan flops all still take their own output on their scan input
is reported as not stitched yet. That note fails the check only when the
chains are required.

11. Spare cells
===============

Both levels carry clusters of spare cells, so that a late functional fix
can be made in the metal masks alone. Every spare is created in the global
placement stage, placed on free sites beside the logic that a fix would
touch and held there by fixed placement. Their instance names all begin with
``spare_``, followed by the cluster's name, the cell and an index (for
example ``spare_count_sum_0_nand2_1_1``).

11.1 Mix
--------

The mix of a cluster follows from the fixes that this logic is likely to
need. The column processors, the count tree and the count sums are made of
two-input gates, AND-OR terms, selections and adders, so a cluster holds the
cells listed below.

.. list-table::
   :header-rows: 1

   * - Cells a cluster
     - Partition
     - Top
     - Reason
   * - sdfxtp_1
     - 2
     - 1
     - A fix that needs a register. Every flip-flop of the partition is a
       plain scan flop
   * - sdfrtp_1, sdfstp_1
     - 0
     - 1 each
     - The top's control registers are reset or set by the synchronized
       reset
   * - nand2_1, nor2_1
     - 2 each
     - 1 each
     - Any function, and the enables and qualifiers of most fixes
   * - inv_2
     - 2
     - 1
     - Polarity of a reused net
   * - a21oi_1, o21ai_1
     - 1 each
     - 1 each
     - AND-OR terms of the next-state and count logic in one cell
   * - mux2_1
     - 1
     - 1
     - Selections of the crossbar, the sequencer and the count words
   * - xor2_1
     - 1
     - 1
     - Adder and parity bits
   * - buf_8
     - 1
     - 2
     - A new net of a few hundred um, or a heavier load. At the top a fix
       reads registers 100 to 300 um apart, and a size-1 gate or register
       drives only 50 to 150 um within the slew target, so a fix there may
       need a buffer at each end of a long net
   * - dlygate4sd3_1 and clkdlybuf4s50_1 (partition) or clkdlybuf4s25_1 (top)
     - 1 each
     - 1 each
     - The hold repair of the base uses these cells, and a short ECO path
       must close hold at the fast corner without a new base cell
   * - diode_2
     - 1
     - 1
     - Antenna repair of ECO wires
   * - conb_1
     - 1
     - 1
     - The cluster's own tie cell, whose low and high outputs hold every
       spare input

The top's mix has one gate of each kind and two buf_8, so that its budget
of about 2% buys 28 clusters rather than 22 with a second gate of each kind:
its units are spread over 2.4 mm, and the distance to the nearest cluster
limits a fix there more than the number of gates in one cluster.

Antenna faults on ECO wires are to be mended with the spare diodes placed
now, not by the router's repair, which would add base cells. The ECO stage stops on any
changed net that breaks an antenna rule. Connecting a spare diode to such a
net is not yet scripted, and no trial so far has needed one.

11.2 Places and count
---------------------

In the partition, twelve clusters stand along the columns in a north and a
south row of six, each at the median place of a sixth of the column
registers of its half. Five more stand beside the read port registers, the
write port registers, the operation broadcast and the two halves of the
count tree.

At the top, each group of registers is split by k-center on the Manhattan
distance: the first center is the group's westmost register, each next one
the register farthest from the centers so far, and then each register joins
its nearest center and each center moves to the middle of its part, ten
times. Each part has one cluster at the median place of its registers. Five
clusters stand along the port channel C1, which holds the crossbar words and
the partitions' counts across the whole die. Two stand among the registers of
each stream end, the sequencer, the configuration and the count sums' totals,
and one beside each bank's port registers. The count sums' input registers,
iteration flags and stop-rule registers (11 registers over 523 um in x on
the final layout) get five clusters of their own, since the count and status path is where
a late fix is most likely.

The first 1.1 top had 22 clusters, one beside each of those units at the
median of a west-to-east slice of its registers. Its count-path trial
(run eco_01) found the nearest spare 188 um from the changed register and
its inputs 100 to 250 um beyond, which no size-1 gate or register drives
within the slew limit. With the k-center plan the same trial's three gates
stand 11 to 15 um from the cluster among their registers, and the buffer
that its one long input needs 21 um from its own (run eco_04). The counts
are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares and ties
     - Share of placed cells
     - Reach
   * - Partition
     - 17
     - 289
     - 2.1%
     - 96.6 um
   * - Top
     - 28
     - 448
     - 2.2%
     - 482.9 um

The reach is the largest distance from any register of the level to the
nearest cluster's centre, measured on the final layout by ``make
spare-lists``. At the top it is set by registers beside the banks and the
reset synchronizer, far from the spine; within the count control group it
is 33.9 um.

11.3 Clocks, scan and protection
--------------------------------

Spare flip-flops are the design's scan flip-flops, like every other flop.
They are created before the chains are stitched, so that each one is on a
chain, and their clock pins are connected at once, so that the tree builder
takes them as sinks. Their data inputs are tied low and their reset and set
inputs high. In the partition the column clusters' flops are clocked through
the result registers' clock gate and the others by the root clock. On the
root net, or on the plane registers' gate, the 24 flops among the columns
made the partition's tree 0.2 to 0.3 ns deeper. At the top every spare flop
is on the root clock.

Spare gates and tie cells, and the tie nets, carry dont_touch from their
creation, so that no repair sizes, buffers or removes them. Spare flops get
dont_touch only once the tree is built, because a dont_touch sink stops the
tree builder. Every spare is placed fixed, so neither legalization nor fill
moves one. ``make spare-lists`` compares each spare on the final layout with
the plan of the placement stage (master, place, fixed status and tie nets),
fails on any difference, and writes the spare list of each level with its
kind and place to ``doc/spares``.
