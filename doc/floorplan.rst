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

3.1 Placed cells by origin
--------------------------

The top places about 2.7 times as many standard cells as synthesis gives.
``make cell-origin`` counts the cells of the final DEF by origin: a cell
whose name is in the synthesized netlist is synthesized (a scan flop keeps
the name of the flop it replaced), and every other cell by the name that
the step which made it gives it; the stage column is the first stage DEF
that holds a cell of the kind. A cell of no known origin fails the count.
The two releases are listed below (1.1 from the layout of run signoff_04,
1.2 from run signoff_05).

.. list-table::
   :header-rows: 1

   * - Origin
     - First at
     - 1.1
     - 1.2
   * - Synthesized gates
     - synthesis
     - 4,461
     - 4,463
   * - Synthesized flip-flops, as scan flip-flops
     - synthesis
     - 3,332
     - 3,332
   * - Synthesized tie cells
     - synthesis
     - 2
     - 2
   * - Timing repair buffers and inverter pairs (``rebuffer*``)
     - clock tree
     - 6,866
     - 6,091
   * - Slew and load repair buffers (``load_slew*``, ``split*``)
     - placement
     - 3,231
     - 3,503
   * - Hold buffers (``hold*``)
     - clock tree
     - 1,114
     - 923
   * - Tree cells of the flow's taps, chains and spine (``clk_*``)
     - clock tree
     - 847
     - 913
   * - Tree cells of the tree builder (``clkbuf_*``)
     - clock tree
     - 286
     - 244
   * - Antenna diodes
     - routing
     - 513
     - 476
   * - Antenna repair buffers (``antbuf*``, ``antload*``)
     - routing
     - 71
     - 98
   * - Port buffers (``input*``, ``output*``)
     - placement
     - 81
     - 81
   * - Tie cells, one for each tied pin
     - placement
     - 43
     - 43
   * - Scan multiplexers
     - global placement
     - 4
     - 4
   * - SRAM pin drivers (``clkinv_8`` and ``bufinv_8``)
     - global placement
     - none
     - 832
   * - Spares and their ties
     - global placement
     - 448
     - 448
   * - Standard cells placed
     -
     - 21,299
     - 21,453
   * - Counted apart: fill / tap / decap
     -
     - 472,288 / 54,328 / 0
     - 470,598 / 54,328 / 0

Of the 7,830 standard cells of the synthesized netlist, 7,795 stand in the 1.1 layout under their
names; repair removed or merged the other 35. The main cause of the rest
is timing repair after the clock tree: its inverter pairs and buffers on
long paths across a die of 2.45 x 3.08 mm are 32% of the placed cells in
1.1 and 28% in 1.2, and slew and load repair at placement adds about half
as many again. The SRAM
pin drivers of 1.2 add 832 cells. The cell count of the placed-cells check
(``make placed-cells``, 20,338 at the top of 1.1) leaves out the spares and
the antenna diodes. No recovery of these cells is part of 1.2.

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

At the top, eleven clusters stand by plan or beside a unit, and seventeen
cover the die. Five stand at the count control knots listed below, since the
count and status path is where a late fix is most likely. Their eleven
registers (the count sums' input registers, iteration flags and stop-rule
registers) are set in the rows just above each anchor before global
placement and stay there until the incremental placement is done. The
anchors lie east of x = 1040 um, where the routed 1.4 top used 2 to 8% of the
met1 to met3 tracks, and not in the spine's columns at x = 800 to 975 um,
where the 1.4 clusters stood among 36 to 57% (section 11.5).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Anchor (um)
     - Registers
   * - ``spare_count_control_0_0``
     - 1060, 2160
     - ``valid_q``
   * - ``spare_count_control_1_0``
     - 1060, 1810
     - ``iteration_changed``, ``iteration_done``
   * - ``spare_count_control_2_0``
     - 1080, 2030
     - ``changed_q``
   * - ``spare_count_control_3_0``
     - 1130, 1810
     - ``entry_q[0]`` to ``entry_q[3]``, ``entry_last_q``, ``last_q``
   * - ``spare_count_control_4_0``
     - 1080, 1980
     - ``first_q``

One cluster stands at the parser's header decode, the median of the gates
that read two or more ``header_kind`` registers. One stands at the median of
the registers of each of the following: the parser's header registers, the
sending stream end, the sequencer's entry registers, the configuration and
the count sums' totals. The header and entry registers are those that a fix
is likely to read (section 11.4); at the median of all its unit's registers
a cluster stood 325 to 420 um from some of them. The other seventeen clusters
(``spare_cover_0_0`` to ``spare_cover_16_0``) cover the die: k-center on the
Manhattan distance over every top register, with the eleven above as fixed
centers, gives each its part. Each next center is the register farthest
from the centers so far, then each register joins its nearest center and
each center that is not fixed moves to the middle of its part, ten times.
A cover cluster stands at the middle of its part, or just outside the block
that the middle falls on.

The clusters are first placed on the placement with the unit regions, so
that the chains take their flip-flops, and every cluster but the count
control ones is placed again, by the same rules, once the regions are gone
and the incremental placement has run, because registers moved up to 300 um
then. Every top flip-flop outside the cluster windows, the header registers
and the count control registers stay where they are through a last
incremental placement that makes room at the moved clusters. The global
placement stage fails if any top flip-flop stands more than 500 um
(Manhattan, cell centres) from its nearest cluster's centre, or the header
cluster more than 160 um from the header decode.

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
   * - Top, 1.1
     - 28
     - 448
     - 2.2%
     - 482.9 um
   * - Top, 1.2
     - 28
     - 448
     - 2.2%
     - 598.0 um
   * - Top, 1.4
     - 28
     - 448
     - 2.2%
     - 605.8 um (860.9 um Manhattan)
   * - Top, spare room build
     - 28
     - 448
     - 2.2%
     - 399.2 um (461.6 um Manhattan)

The reach is the largest distance from any register of the level to the
nearest cluster's centre, measured on the final layout by ``make
spare-lists`` from the register's origin in a straight line; the figure in
parentheses is the global placement stage's measure, Manhattan from the
cell's centre. At the top it is set by registers far from the spine: in
1.1 beside the banks and the reset synchronizer, in 1.2 and 1.4 the reset
synchronizer. Within the count control group it is 33.9 um in 1.1 and
21.3 um in 1.2. The 1.1 figures are those of run signoff_04, the 1.2
figures those of run signoff_05, the 1.4 figures those of run signoff_07
and the last row that of run top_20.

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

11.4 What the spares can read
-----------------------------

A spare joins a change by reading nets of the base, and each such net must
still meet the slew limit with the spare's pin and wire added. The reach of
section 11.2 counts only distance, so a weak driver far from every cluster
cannot be read at all, however close its register is to the reach. The ECO
planner therefore checks each net that a change reads against every free
spare and every base net of equal value, at the slow corner's tables for
the 0.5 ns limit, and leaves out of the cut any net that no spare can read.

The parser of the top is such a place. Its 50 registers lie between x = 21
and 587 um at y = 1186 to 1292 um, with two clusters within 200 um
(``spare_stream_in_0_0`` and ``spare_stream_in_1_0``, 6 flip-flops, 14
logic gates and 4 ``buf_8`` in all) and the next ones 450 to 630 um away.
The header decode at x = 496 to 540 um is driven by small gates
(``buf_1``, ``nand2b_1``, ``nand2_2``, ``or4b_1``) and ``header_kind[3]`` by
a ``sdfxtp_1``, and the nearest spare is about 210 um east of them. No spare reads ``header_kind[3]`` within the
limit (54.7 fF against 33.1 fF, run eco_08), so a change that decides on the
packet kind cannot be made in the metal masks of 1.2. The beat registers
beside ``spare_stream_in_0_0`` have buffered copies and can be read.

The drivers of the nets that a fix is likely to read are therefore sized for
it. These are the Q outputs of the eleven count control registers, of the
sequencer's entry registers (``u_sequencer.entry_*``) and of the parser's
header registers (``u_stream_in.header_*``), and the gate of
``first_q``, ``valid_q`` and ``entry_q`` that the count_status rehearsal
reads besides ``changed_q``, ``entry_last_q``, ``iteration_changed`` and a
buffered ``valid_q``. That gate is found by its cell and its input nets
(``entry_q[0]``, ``entry_q[1]`` and ``valid_q``), since synthesis renumbers
its instances at every change of the RTL. It was a ``nand3`` in 1.4 and 1.5
and is a ``nor4b`` from 1.6. After
global placement ``flow/top/readable.py`` gives each driver the smallest
size of its family whose reach at 0.5 ns at ss, in the ECO planner's drive
model, holds its net, one spare ``buf_8`` input (6.86 fF) and 1.25 times
the Manhattan distance to the nearest cluster at 0.2 fF/um, with a quarter
of the reach to spare. The net's own wire is taken at 1.25 times its
half-perimeter. A driver whose own loads leave no room gets a buffer beside
it (``readable_buffer_N``, at least a ``buf_4``), which takes those loads
within 0.6 of its reach at the flow's 0.45 ns bound, and the driver is then
sized for the buffer's input, the spare and the spare's wire. No size-1
driver stands without such a buffer: a ``sdfxtp_1`` planned to 26 fF of its
33.1 fF read 35.5 fF once routed. A driver that no size makes strong
enough for the read alone, such as the ``nor4b`` of 1.6 (14 fF of reach
at its largest size), gets a buffer that takes every load and the read,
and the read is planned and judged at that buffer's output. Where neither
serves, the stage stops and a cluster must stand nearer; the clusters among the parser's header
registers and the sequencer's entry registers stand there for that reason.

The place stage applies the plan (``readable_plan.json`` and
``readable_plan.tcl`` in the build folder). The sized cells and the buffers
carry dont_touch, like the SRAM pin drivers. The sized flip-flops are clock
sinks, which the tree builder must connect, so they are free through the
tree stage, and the route stage fails if any of them is smaller than
planned before it holds them again. ``make readable-nets`` lists each named
net of the routed top with its driver, nearest cluster, distance and the
estimated slew from its routed wire, and fails on a net that no spare can
read or a planned driver that a repair undid. ``make cell-origin`` counts
the sized drivers and the buffers as origins of their own.

11.5 Room at the clusters
-------------------------

Each cluster's outline, grown by 15 um, is a soft placement blockage that
holds the incremental placement to 50% density, so that the wires of a fix
find free tracks beside its spares. Legalization does not read soft
blockages, so the place and route stages give every movable cell in a
window four sites of padding on each side before they legalize. The stages
on routed wires pad nothing, because every cell that padding moves there
loses its wires. A soft blockage with a density cannot be written to DEF,
so the density is dropped once the placement is done and the blockages stay
in the layout as plain soft blockages. The all-layer ECO's site finder
takes them as blocked, so a new cell of such a change does not stand in a
window.

``make spare-density`` gives the routed met1 to met3 track share of signal
wires and the density of movable cells in a 50 um window around every
cluster, and ``make spare-room`` holds the share of every track that wires,
power and cells take in each cluster's own window to the cap of run top_19.
The figures of the count control clusters are listed below.

.. list-table::
   :header-rows: 1

   * - Cluster
     - 1.4 tracks
     - 1.4 cells
     - Spare room tracks
     - Spare room cells
   * - ``spare_count_control_0_0``
     - 0.359
     - 0.551
     - 0.032
     - 0.026
   * - ``spare_count_control_1_0``
     - 0.571
     - 0.595
     - 0.121
     - 0.063
   * - ``spare_count_control_2_0``
     - 0.386
     - 0.334
     - 0.052
     - 0.064
   * - ``spare_count_control_3_0``
     - 0.517
     - 0.656
     - 0.111
     - 0.089
   * - ``spare_count_control_4_0``
     - 0.355
     - 0.162
     - 0.077
     - 0.029
   * - All 28 clusters, mean
     - 0.254
     - 0.236
     - 0.165
     - 0.071

The 1.4 figures are those of the routed top of run top_18, the others those
of run top_20. Clusters that stand in the spine's densest columns keep the
wires that pass over them: ``spare_config_0_0`` reads 0.571 of its tracks
at a cell density of 0.355.

12. SRAM pin drivers
====================

Every switching input pin of the eight banks, the nine ``addr0`` and nine
``addr1`` bits, the 32 ``din0`` bits and ``csb0`` and ``csb1``, 52 pins a
bank and 416 in all, has a driver of its own at the macro's edge. ``web0``
and ``wmask0`` are tied by tie cells and keep them. ``flow/top/sram_drivers.tcl``
finds the pins by query on the macro instances in the global placement
stage, before the logic is placed, and places each driver on the free site
nearest its pin, just outside the bank's halo of 2.0 um.

12.1 Limits
-----------

The macro's Liberty view is characterized at tt only, and its tables end at
an input slew of 0.04 ns, which its address pins also carry as their limit.
That figure holds every switching input pin at tt and at ff. At ss no cell
reaches it (section 12.2), and the pins take 0.06 ns there. The constraints
name both figures (``sram_pin_slew``, by the corner of the loaded library)
and ``make sram-slew`` holds every pin to them, since an SDC limit holds
only a clock, a port or the design.

The macro measures a slew from 10% to 90% of the swing and the standard
cells from 20% to 80%, so the timer gives a pin 4/3 of its driver's output
slew. In the cells' own terms the limits are 0.030 ns at tt and ff and
0.045 ns at ss.

12.2 Calculation
----------------

The load of a driver is the pin's 6.89 fF and its wire. The driver's output
pin stands at most 12 um from the SRAM pin, and extraction gave 0.8 to
2.1 fF of wire, so the calculation reads the tables at 7.7 to 9.5 fF. The
figures below are interpolated in the ``sky130_fd_sc_hd`` tables of
``tt_025C_1v80`` and ``ss_100C_1v60`` (``ff_n40C_1v95`` for the last
column) and given as the timer reads them at the pin, that is 4/3 of the
cell's output slew.

.. list-table::
   :header-rows: 1

   * - Driver at the pin
     - Its input slew
     - tt, 7.7 to 9.5 fF
     - ss, 7.7 to 9.5 fF
     - ff, 7.7 to 9.5 fF
   * - ``buf_8``
     - 0.1 ns
     - 0.038 to 0.042 ns
     - 0.062 to 0.067 ns
     - 0.029 to 0.032 ns
   * - ``buf_12``, the strongest buffer
     - 0.1 ns
     - 0.036 to 0.039 ns
     - 0.059 to 0.063 ns
     - 0.028 to 0.030 ns
   * - ``clkinv_8``
     - 0.5 ns, the design limit
     - 0.112 to 0.116 ns
     - 0.137 to 0.142 ns
     - 0.096 to 0.099 ns
   * - ``clkinv_8`` fed by a ``bufinv_8``
     - 0.052 / 0.084 / 0.039 ns at tt / ss / ff
     - 0.029 to 0.031 ns
     - 0.044 to 0.047 ns
     - 0.024 to 0.025 ns

A buffer's output follows its own input slew little, but no buffer meets
the ss limit into this load, and ``buf_8`` misses the tt limit as well: the
first build of 1.2 had one ``buf_8`` at each pin and left 0.069 ns at ss
and 0.043 ns at tt, with 413 and 78 pins over (run top_16). An inverter's
output is faster, but it follows its input slew, which the logic gives at
up to the design limit of 0.5 ns. The driver is therefore two cells: a
``clkinv_8`` at the pin, and beside it a ``bufinv_8``, a buffered inverter
whose output does not follow its input, so that the ``clkinv_8`` always
sees 0.04 to 0.09 ns. Its input of 20.4 fF and at most 10 um of wire load
the ``bufinv_8``; the ``bufinv_8`` offers 2.3 fF to the logic, less than
the SRAM pin itself. The pair does not invert. At the largest load the
calculation leaves 9 ps at tt, 13 ps at ss and 15 ps at ff. On the routed
1.2 top the worst pins read 0.044 ns at ss, 0.028 ns at tt and 0.022 ns at
ff on the sign-off parasitics, with no pin over its limit (run signoff_05,
``make sram-slew``).

12.3 Placement and protection
-----------------------------

The 416 ``clkinv_8`` (instances ``sram_drv_*``) are placed first, each on
the free site nearest its pin, with a row away counting twice its height;
then each ``bufinv_8`` (``sram_pre_*``) on the free site nearest its
inverter's input. Fixed cells with their halos and placement blockages are
obstacles, so every site is one that legalization could have given. Both
cells and both nets of each pin (``sram_mid_*`` and ``sram_pin_*``) carry
dont_touch, and the cells stay FIRM through every later stage, so no repair
sizes, moves or removes them and no repair buffer comes between a driver
and its pin. ``sram_drivers.rpt`` in the build folder lists each driver,
its place and its distances.

13. Discard-flag change of release 1.3
======================================

Release 1.3 adds the discard flags (Ribes-CLA interface, section 5.5) to the
placed and routed 1.2 top in new library cells. Every 1.2 cell keeps its
master, place and orientation, and only the fill under a new cell is taken
out. The picture below shows where the 76 new cells went (run eco_09):
flip-flops in red, logic in blue, buffers in green, the partitions along the
north edge and the banks in grey (``make picture-cells-discard_flags``).

.. image:: images/cla_top_discard_flags.png

13.1 Sites
----------

A new cell takes a site whose rows hold only fill and whose footprint and pin
access are clear of the 1.2 signal wiring, because a 1.2 wire across a new
cell's own met1 would be a short that the ECO route holds fixed (Ribes-CLA
design review, DR-35). The footprint is the outline grown by 0.14 um on li1,
mcon, met1 and via1. Each signal pin needs a met2 track over it, or one
pitch beside it, with no 1.2 met2, via1 or via2 on its stretch. The parser's
header decode at x = 496 to 540 um is too dense for that: the nearest clear
site of a flip-flop is 46 um away. Within 15 um of the wanted point a site
that at most four 1.2 signal nets cross is taken instead, and those nets are
routed again with the change and timed. Clock and tie nets are never taken
from under a site, and a net whose new route breaks the slew bound is
refused to sites in the next round. The sites left over under a new cell
are filled again, so no site is left empty (DR-39).

13.2 Places
-----------

The live flags stand beside ``header_kind[3]``, on its own clock leaf. The
held flags stand beside the FIFO storage flip-flops of bits 9 and 10, each on
the leaf of its storage neighbour. Both are leaves of the ungated ``clk``
(DR-34). Each gate of the cone stands at the centre of the pins that it
joins, and a register's own next-state gate beside the register. A 1.2 net
that a new cell reads away from its driver is read through a ``buf_2`` tap
within 15 um of that driver, which adds about 2 fF to the 1.2 net wherever
the reader stands (DR-37). Nets longer than their driver's reach go through
chains of ``buf_12``, whose hops come from the planner's drive model at the
0.40 ns target, with the wire estimate raised by a quarter for the detours
of an ECO route. The cells, their places and the nets routed are listed in
run eco_09.

14. Area recovery of release 1.4
=================================

Release 1.4 lays the top out again from the RTL that carries the discard
flags, with the same function, outline and pins, and far fewer repair
cells. The die and core of 1.3 are inputs of the floorplan
(``TOP_CORE_HEIGHT`` = 3,040.96 um), because one more row of synthesized
area would move the core height, the die and the pins (Ribes-CLA design
review, DR-41). The placed utilization is 0.466, within 0.43 to 0.47. The
picture below shows the routed 1.4 top (``make picture-final``, run top_18).

.. image:: images/cla_top.png

14.1 Where the repair cells came from
-------------------------------------

Run top_17 traced the 10,696 repair cells of 1.3 to their nets and steps.
All 6,091 timing repair cells came from the tree stage's setup repair,
which four ``scan_out`` ends started and which sized and buffered the whole
die together. Before it, every other net class met setup by 1.2 ns or more.
The slew and load repair then placed short chains of small buffers at
placement and patched them again on global routes and on extracted wires,
since the placement estimates read single nets up to a third off the
routed figure.

14.2 Repair settings
--------------------

The settings below follow from that measurement. The slew limit of 0.5 ns,
the flow's bound of 0.45 ns, the capacitance and fanout limits, the port
budgets, OCV and uncertainty are those of 1.3.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Setup repair
     - failing paths only, at every stage
     - A whole-die repair for a few ends cost 6,846 buffers in 1.2.
   * - Setup margin
     - 0.70 ns on estimates, 0.27 ns on extracted wires
     - The 0.25 ns floor plus the 95th percentile by which the flow read
       better than sign-off on the 1.3 top (0.45 and 0.022 ns).
   * - Hold repair
     - ends that miss the margin only
     - Ends that met the margin took padding in 1.3 (923 cells).
   * - Hold margin
     - 0.10 ns before routing, 0.12 ns on extracted wires
     - The 0.10 ns floor, and the 0.014 ns by which sign-off read a trial's
       hold below the flow's extraction.
   * - Sizing before buffering
     - gates and registers to size 4, buffers to size 12
     - A driver one size up meets the bound where a buffer would be added;
       the upsizing reads the 0.45 ns bound.
   * - Buffers by reach
     - ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2`` barred from slew
       repair
     - They reach under 400 um within the bound, so long wires took two or
       three of them.
   * - Slew repair aim
     - 0.45 ns at placement and in the ECO stage; the route stage only
       upsizes
     - The route stage's buffers went to nets that met the bound once
       extracted: 667 there against 219 that the ECO stage needed.

The read registers of DR-12 have half a cycle of hold slack in static
timing, so hold repair never reaches them, and their margin rests on the
read-cluster tree and the ``clk1`` sizing as in 1.2 (DR-44).

A last stage checks the antennas of the routed top with OpenROAD's check,
as the sign-off runs it. The layout tool takes a partition pin's gate area
only at met4, where the partition's LEF names it, so it passes long met3
wires into partition inputs that the sign-off fails. The diode that the
route stage puts beside every partition input on a net of 150 um or more
did not save a 726 um net with 430 um of met3 in C1. Each pin on a net that
the check fails gets a ``buf_8`` beside it, whose input gate is 3.8 times
the pin's, and the check must then pass. On the 1.4 top one pin was
buffered (``u_partition_0/xbar_rd_data[20]``).

14.3 Planned repeaters
----------------------

``flow/top/repeaters.py`` plans chains of strong buffers on long nets after
global placement and before any repair. It reads the reach of each buffer
at the 0.45 ns bound from the slow Liberty and the estimate's wire values,
sets the pitch to 0.75 of the reach for the spread of the estimates, routes
each net along the channels of section 4 around the blocks and their
halos, and writes the edits that ``repeaters.tcl`` applies. The reaches are
listed below.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Reach (um)
     - Pitch (um)
     - Area per mm (um2)
   * - ``buf_4``
     - 578
     - 433
     - 17.3
   * - ``buf_8``
     - 987
     - 741
     - 20.3
   * - ``buf_12``
     - 1,339
     - 1,005
     - 19.9
   * - ``buf_16``
     - 1,435
     - 1,076
     - 25.6

Only the four ``scan_out`` nets are planned in 1.4 (``TOP_REPEATERS``),
each with three ``buf_16`` from partition 3 to the ports at the south-east
corner. Chains on every bus class halved the placement's buffers but the
route stage added as many as before, and the top came out 143 cells lower
for 6,600 um2 more (run top_18), so the buses are left to the repair with
the settings above. The crossbars and their output registers stay in the
spine (DR-40).

14.4 Results
------------

The table below gives the top's placed cells by origin for 1.3 (the changed
top of run eco_09) and 1.4 (run top_18), as ``make cell-origin`` prints
them side by side.

.. list-table::
   :header-rows: 1

   * - Origin
     - 1.3 cells
     - 1.3 um2
     - 1.4 cells
     - 1.4 um2
   * - Timing repair buffers
     - 6,091
     - 47,436
     - 0
     - 0
   * - Slew and load repair buffers
     - 3,503
     - 30,967
     - 4,158
     - 46,719
   * - Hold buffers
     - 923
     - 3,685
     - 357
     - 1,570
   * - Antenna repair buffers
     - 98
     - 840
     - 131
     - 1,383
   * - Planned repeaters
     - 0
     - 0
     - 13
     - 345
   * - Synthesized gates
     - 4,463
     - 35,432
     - 4,517
     - 37,304
   * - Synthesized flip-flops
     - 3,336
     - 89,870
     - 3,336
     - 94,454
   * - Tree cells
     - 1,157
     - 18,995
     - 1,147
     - 19,078
   * - SRAM pin drivers
     - 832
     - 14,054
     - 832
     - 14,054
   * - Port buffers and tie cells
     - 126
     - 708
     - 126
     - 665
   * - Cells of the 1.3 change
     - 72
     - 977
     - 0
     - 0
   * - Placed cells (``make placed-cells``)
     - 20,605
     -
     - 14,621
     -
   * - Cell area with spares and diodes
     -
     - 249,492
     -
     - 222,356

Upsized registers add 4,584 um2 to the flip-flops, on nets that would
otherwise take buffers. The cell area misses the target of 215,000 um2 by
7,356 um2: the synthesized logic and registers, the SRAM pin drivers, the
tree, the spares and the port cells hold about 168,000 um2, and the 2.2 m
of wire in the nets that the repair buffers needs buffering within the
0.45 ns bound at the slow corner.

15. SRAM clock pins and spare room of release 1.5
=================================================

Release 1.5 lays the top out again at the netlist, pins, pin order and
outline of 1.4. It gives each SRAM clock pin a driver of its own, and it
gives the spare clusters routing room and the likely reads a stronger
drive, so that a metal-only change can be made on the top again.

15.1 Clock pin drivers
----------------------

The macro's tables end at an input slew of 0.040 ns, and on the 1.4 top
``clk1`` read 0.097 / 0.056 / 0.041 ns and ``clk0`` 0.065 / 0.042 /
0.032 ns at ss / tt / ff (run top_19). ``clk1`` hung on a ``clkbuf_4`` at
the pin and ``clk0`` on the ``buf_16`` that ends its branch. Both drivers
stood within 15 um of their pins, so the wire was not the cause. The bounds
are 0.060 ns at ss and 0.040 ns at tt and ff, as the timer reads the slew at
the pin, and ``make sram-slew`` holds every clock pin to them.

As at the data pins (section 12), no buffer meets the ss bound into the
pin, and an inverter at the pin needs a sharp input. Each ``clk0`` and
``clk1`` pin is therefore driven by a pair of inverters at the macro's
edge: a ``clkinv_8`` at the pin (``sram_drv_u_bank_N_clkP``) and a first
stage beside it (``sram_pre_u_bank_N_clkP``). The pair does not invert.
The table below is written by ``make clock-pin-table``, which drives a
bank's ``clk0`` pin in the timer with each pair at 7.7 to 9.5 fF of pin and
wire and input slews up to 0.15 ns, and reads the slew at the pin in the
macro's own terms. Slews are the worst, delays the range, in ns.

.. list-table::
   :header-rows: 1

   * - First stage, then the pin cell
     - ss slew
     - ss delay
     - tt slew
     - ff slew
     - ff delay
     - Within bounds
   * - ``clkinv_8``, ``clkinv_8``
     - 0.044
     - 0.151 to 0.188
     - 0.031
     - 0.027
     - 0.078 to 0.101
     - yes
   * - ``clkinv_4``, ``clkinv_8``
     - 0.049
     - 0.189 to 0.224
     - 0.035
     - 0.031
     - 0.091 to 0.118
     - yes
   * - ``inv_4``, ``clkinv_8``
     - 0.055
     - 0.218 to 0.256
     - 0.038
     - 0.031
     - 0.104 to 0.132
     - yes
   * - ``clkinv_2``, ``clkinv_8``
     - 0.069
     - 0.277 to 0.313
     - 0.044
     - 0.036
     - 0.112 to 0.140
     - no
   * - ``clkinv_8``, ``buf_12``
     - 0.062
     - 0.272 to 0.305
     - 0.038
     - 0.029
     - 0.104 to 0.121
     - no
   * - ``clkinv_8``, ``clkbuf_16``
     - 0.073
     - 0.299 to 0.332
     - 0.044
     - 0.033
     - 0.119 to 0.139
     - no

A weaker first stage gives the pin inverter a slower input, and the pin
then follows it: ``clkinv_2`` misses tt and ss, so the first stage is at
least a ``clkinv_4``. The tt bound is the one that binds an inverter at the
pin, and ``inv_4`` leaves 2 ps there.

Both cells are placed in the global placement stage, ahead of the data-pin
drivers, each on the free site nearest its pin. The pin cell and the two
nets (``sram_mid_*``, ``sram_pin_*``) carry dont_touch and the pin cell
stays FIRM, like the data-pin drivers. The first stage's input is the sink
that the tree stage hangs on the tree, and the pin is the leaf that the
balance reads. ``clk0`` takes ``clkinv_8`` as its first stage, the fastest
pair, and its tap's delay chain takes up the rest as in section 9.

15.2 ``clk1`` sizing
--------------------

The read registers must be clocked before ``clk1`` by 0.05 ns plus a margin
of at least 0.05 ns at ss and ff (DR-12). The two clock paths part at the
read driver nearest the pin, so the gap between them is the pin driver's
delay and a few picoseconds of wire, and any extra delay there also moves
``clk1``, the latest sink, later at ss and widens the skew. A delay cell
costs about 2.5 times at ss what it gains at ff. The first stage of
``clk1`` is therefore chosen in the tree stage and again in each round of
the balance stage from ``clkinv_8``, ``clkinv_4`` and ``inv_4``, fastest
first, and takes the first that gives the read registers the margin aim at
ss and at ff with the pin inside its bounds at both corners. A delay cell
(``clkdlybuf4s15_1``) goes ahead of it only where ``inv_4`` still misses
the fast margin. The aim is 0.11 ns, 0.06 ns beyond the check's 0.05 ns:
the flow read the 1.4 margin within 2 ps of sign-off, and ``clkinv_8``
came out at 0.101 to 0.107 ns, too close to the floor.

15.3 Last fixes
---------------

The ECO stage holds every slew to 0.45 ns on its own extraction and ends
with a few nets near that bound. Sign-off's extraction read four pins of
such nets at 0.501 to 0.505 ns on the first 1.5 top, and hold at an end fed
by ``m_axis_tready`` 0.025 ns below the stage's figure. A last stage on the
routed database (``flow/top/fix.tcl``) therefore holds every net to
0.44 ns and the scan nets into spare flip-flops, which read up to 17% above
the stage's figure, to 0.40 ns. Each net over its bound has its driver
sized up one step where the family allows, as the repair sizes before it
buffers; otherwise a long net takes a ``buf_8`` 40% of the way from its
driver to its farther loads, and a short net with several loads puts the
farther half behind a ``buf_8`` at their centre. The stage runs up to five
rounds, each routed and extracted again, since the first 1.7 top kept 11
nets over the bound after a third. In each round it puts a
``dlygate4sd1_1`` ahead of each end fed from an input port with less than
0.15 ns of hold at ff, where setup keeps at least 1.0 ns, and a ``buf_1``
ahead of each scan data input with less than 0.15 ns. Sign-off read such
ends 0.025 ns below the stage on the 1.5 top, 0.023 ns on the first 1.6
top, and up to 0.044 ns on the second 1.7 top, where its extraction gave a
gated loop-store branch 0.042 ns more clock latency (runs top_21, top_22 and
top_23). On the 1.5 top the stage sized 73 drivers and added 11 buffers and
2 delay cells. A bound of 0.42 ns on every net was tried and mended 447
nets, but left the top worse on slew and hold.

15.4 Results
------------

The clock pin drivers stand at the banks' clock pins, and the count control
clusters east of the spine's densest columns. The picture of section 16
shows the same floorplan on the 1.6 top. The figures of the 1.5 top against 1.4 are listed below (runs top_21 and
signoff_08).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - SRAM ``clk0`` / ``clk1`` slew at ss, tt, ff
     - up to 0.097 / 0.056 / 0.041 ns
     - up to 0.045 / 0.030 / 0.025 ns
   * - Spare reach (``make spare-lists``)
     - 605.8 um
     - 369.6 um
   * - Named nets readable (``make readable-nets``)
     - 19 of 53
     - 53 of 53
   * - Placed cells
     - 14,621
     - 14,925
   * - Cell area
     - 222,356 um2
     - 226,221 um2

16. Release 1.6
===============

The input parser of 1.6 changes the top's netlist (Ribes-CLA
specification, section 9), so the top is laid out again from synthesis with
the flow of sections 11 to 15, in the die, pins and outline of 1.5. Two
stages changed with it. The read that the count change needs is now the
output of a ``nor4b``, which no size of its family can drive to the nearest
cluster, so the readable-driver plan puts a ``buf_4`` beside it that takes
every load and the read (section 11). The fix stage pads scan data inputs
under 0.125 ns of hold (section 15.3).

The picture of section 17 shows the same floorplan on the 1.7 top.

The figures of the 1.6 top against 1.5 are listed below (runs top_22 and
signoff_09).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Synthesized cells (sign-off ``size``)
     - 7,855
     - 7,752
   * - Placed cells
     - 14,925
     - 14,624
   * - Cell area
     - 226,221 um2
     - 223,841 um2
   * - Spare reach (``make spare-lists``)
     - 369.6 um
     - 410.8 um
   * - Named nets readable, through a buffer
     - 53 of 53, 6
     - 53 of 53, 14
   * - Setup at ss / hold at ff, sign-off
     - +0.524 / +0.105 ns
     - +0.499 / +0.102 ns
   * - Skew across both levels at ss
     - 0.451 ns
     - 0.434 ns


17. Release 1.7
===============

The input port of 1.7 takes the reset at clock edges (Ribes-CLA
specification, section 5.2), which changes the top's netlist, so the top is
laid out again from synthesis with the flow of 1.6, in the die, pins and
outline of 1.6. Two stages changed with it. The readable-driver plan finds
the count change's gate by its cell and inputs (section 11), and the fix
stage runs up to five rounds and holds input-port ends and scan data inputs
to 0.15 ns of hold (section 15.3).

The picture below shows the routed 1.7 top (``make picture-final``, run
top_23).

.. image:: images/cla_top.png

The figures of the 1.7 top against 1.6 are listed below (runs top_23 and
signoff_10).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - Synthesized cells (sign-off ``size``)
     - 7,752
     - 7,757
   * - Placed cells
     - 14,624
     - 14,848
   * - Cell area
     - 223,841 um2
     - 223,896 um2
   * - Fix stage hold cells, input-port ends / scan data inputs
     - 5 / 33
     - 17 / 274
   * - Spare reach (``make spare-lists``)
     - 410.8 um
     - 414.1 um
   * - Named nets readable
     - 53 of 53
     - 53 of 53
   * - Setup at ss / hold at ff, sign-off
     - +0.499 / +0.102 ns
     - +0.538 / +0.110 ns
   * - Skew across both levels at ss
     - 0.434 ns
     - 0.438 ns
   * - Clusters over the room cap (``make spare-room``)
     - 2 of 28
     - 1 of 28
