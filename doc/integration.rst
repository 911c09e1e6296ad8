..
   ============================================================================
   integration.rst
   Notes for integrating the Ribes-CLA block
   ============================================================================

==============================
Ribes-CLA integration notes
==============================

1. Block
========

Ribes-CLA is delivered as one hard block, ``cla_top``, with its four
partitions placed inside it. The chip sees only the top's ports (Ribes-CLA
interface, section 2.1), its supplies ``VPWR`` and ``VGND``, and one clock
domain. ``make views-top`` writes the top's LEF abstract and its Liberty
views from the routed top, each corner in a session of its own. The GDS and
the netlists come from the flows of both levels and the parasitics from the
sign-off runs of both levels. ``make handoff`` writes the hand-off
constraints and copies the whole set into ``build/handoff`` with the SHA-256
of each file in ``MANIFEST.sha256``. It stops on a missing file, on a
sign-off run that was not made on the flow's final layout, on a file that is
not the one that the sign-off run read, and on a top GDS whose partition or
SRAM cells differ from their own layouts.

The views of the set are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built from
   * - GDS of the top
     - ``cla_top.gds``, holding the layouts of its four ``cla_partition``
       and eight SRAM instances
     - ``build/cla_top/final.gds``
   * - GDS of the partition
     - ``cla_partition.gds``
     - ``build/cla_partition/final.gds``
   * - LEF abstract
     - ``cla_top.lef`` and ``cla_partition.lef``
     - ``views/`` of ``build/cla_top`` and ``build/cla_partition``
   * - Liberty, one for each corner
     - ``cla_top_<corner>.lib`` and ``cla_partition_<corner>.lib``
     - ``views/`` of ``build/cla_top`` and ``build/cla_partition``
   * - Netlist
     - ``cla_top.v`` and ``cla_partition.v``
     - ``build/cla_top/final.v`` and ``build/cla_partition/final.v``
   * - Parasitics, one for each level and corner
     - ``cla_top_<corner>.spef`` and ``cla_partition_<corner>.spef``
     - ``build/signoff/cla_top/parasitics/<corner>.spef``, and the
       partition's under ``build/signoff/cla_partition``
   * - Constraints, one for each mode and corner
     - ``cla_top_<mode>_<corner>.sdc``
     - ``build/cla_top/sdc/``, written from ``constraints/cla_top.<mode>.sdc``

The constraints of the set stand alone. They source no file, and no file of
the sign-off kit is in the set. The flow's constraints count the port
budgets from the mean clock arrival at the port registers. The hand-off
constraints give the same budgets as plain input and output delays on
``clk``, which include the clock's arrival at the register nearest that mean
(4.824 ns late and 4.365 ns early at ``ss_100C_1v60``, run signoff_02), and
they propagate the clock. These figures differ by corner, so each corner has
a file of its own. ``make check-handoff-sdc`` times the routed top with the
flow's constraints and with the set's, and fails unless the worst setup and
hold slacks, overall and at every port, agree within 5 ps, and unless
each hand-off file carries the SRAM pins' slew figure of its corner
(``sram_pin_slew`` and the pin patterns ``sram_pins``, section 9) as the
flow's constraints give it. ``make
check-handoff`` reads the set in fresh timing sessions as a chip flow would,
and fails on any warning other than the missing Liberty of the fill and tap
cells and, in mode ``func``, the missing input delay of the asynchronous
``rst_n``.

The figures of these notes are those of release 1.0 (run signoff_02)
unless a section names another. The figures of releases 1.1 to 1.7 stand
in the Ribes-CLA release notes, sections 7.2, 6.2, 5.2, 4.2, 3.2, 2.2 and
1.2, against those of the release before.

The corners are ``ss_100C_1v60`` (maximum RC), ``tt_025C_1v80`` and
``ff_n40C_1v95`` (minimum RC). The SRAM macros have a typical-corner Liberty
only, so every figure that rests on them is an estimate.

2. Clock
========

The block has one clock, ``clk``, at 12.0 ns in mode ``func`` and 40.0 ns
in mode ``shift``, with 0.35 ns of setup and 0.05 ns of hold uncertainty in
both. Its sinks are the flip-flops of both levels and the ``clk0`` and
``clk1`` pins of the eight SRAMs, 10,116 clock pins in all. The chip's tree
balances the block against its neighbours at an insertion delay of 6.0 ns
from the ``clk`` pin to these sinks at ``ss_100C_1v60`` with the 5% late
derate, and the skew among them must stay within 0.7 ns. The Liberty views
give the block's insertion delay to the chip's tree builder as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``.

The measured clock figures are listed below. Insertion and skew are late
arrivals with the 5% late derate, on the extracted wires of both levels.
Each row names the run that measured it. ``make insertion-corners`` gives
them on the sign-off parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
     - Run
   * - Insertion delay, minimum
     - 4.556
     - 2.524
     - 1.689
     - clock_02
   * - Insertion delay, mean
     - 4.805
     - 2.681
     - 1.813
     - clock_02
   * - Insertion delay, maximum
     - 4.997
     - 2.819
     - 1.901
     - clock_02
   * - Skew across both levels
     - 0.442
     - 0.295
     - 0.211
     - clock_02
   * - Partition clock pins
     - 3.495 to 3.534
     - 1.967 to 1.988
     - 1.335 to 1.349
     - clock_02
   * - Partition pin to leaves, maximum
     - 1.327
     - 0.734
     - 0.502
     - clock_02
   * - Bank read register margin beyond 0.05 ns, worst bank (section 9)
     - 0.364
     - 0.156
     - 0.080
     - clock_02
   * - Mean arrival at the top's registers, midway between early and late,
       the reference of the port budgets (section 3)
     - 4.595
     - 2.558
     - 1.721
     - signoff_02

3. Ports and budgets
====================

Every stream port is registered at the die edge (Ribes-CLA interface,
section 2.1). Every external delay counts from the rising edge of ``clk``
as it arrives at the port registers, taken as the mean arrival at the top's
registers given in section 2, and not from the edge at the ``clk`` pin. An
input delay is the time that the chip takes after that edge to present its
data, and an output delay is the time that it needs before the next rising
edge. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output
is loaded with 10 fF.

The budgets of the ports are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Mode
     - Max (ns)
     - Min (ns)
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - in
     - ``func``, ``shift``
     - 4.8
     - 0.0
   * - ``s_axis_tready``
     - out
     - ``func``, ``shift``
     - 4.8
     - 0.0
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - out
     - ``func``, ``shift``
     - 6.0
     - 0.0
   * - ``m_axis_tready``
     - in
     - ``func``, ``shift``
     - 6.0
     - 0.0
   * - ``scan_in[3:0]``
     - in
     - ``func``
     - 2.0
     - 0.0
   * - ``scan_in[3:0]``
     - in
     - ``shift``
     - 10.0
     - 0.0
   * - ``scan_out[3:0]``
     - out
     - ``func``
     - 2.0
     - 0.0
   * - ``scan_out[3:0]``
     - out
     - ``shift``
     - 10.0
     - 0.0
   * - ``scan_en``
     - in
     - ``func``, ``shift``
     - 4.8
     - 0.0

``scan_out`` is driven by the lockup latches of partition 3, which are open
while ``clk`` is low. It therefore changes after the falling edge, half a
cycle later than the other outputs, and its budget still ends at the next
rising edge. In mode ``func`` the path from the lockup latch of chain 3 to
``scan_out[3]`` has 0.467 ns of slack at ``ss_100C_1v60``, next to the
block's worst setup path, from ``m_axis_tready`` to the output FIFO's
count, with 0.443 ns (run signoff_02).

The constraints hold ``scan_en`` constant in each mode, low in ``func`` and
high in ``shift``, so no path from it is timed in either mode. The chip
changes it only between the modes. ``rst_n`` is timed as given in section 4.

4. Reset
========

``rst_n`` is asynchronous and active low. The reset synchronizer asserts
the internal reset as soon as ``rst_n`` falls and releases it at the second
rising edge of ``clk`` after ``rst_n`` rises. The top's control registers
take the internal reset asynchronously. A registered copy goes to each
partition's ``rst_n`` port, where it is registered again and used as a
synchronous reset (Ribes-CLA specification, section 5.2). The chip needs no
reset synchronizer of its own for the block.

The requirements on ``rst_n`` are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Low time
     - At least 4 rising edges of ``clk``
   * - Path in mode ``func``
     - At most 6.0 ns from the ``rst_n`` pin, clock latency not counted,
       and no hold check
   * - Mode ``shift``
     - Held high
   * - While ``scan_en`` is high
     - No effect, since the internal reset is held inactive

A reset loses the strip, the program, the read-out and the output FIFO,
and ``m_axis_tvalid`` is low while ``rst_n`` is low. The input port takes
the reset at a clock edge, where a beat is still transferred as at any
other edge, and ``s_axis_tready`` is low from the next edge. The geometry and
program registers return to their reset values, and the template table, the
loop store and the banks keep their contents. Ribes-CLA interface, section
6, gives that edge at the pins, the edge at which ``s_axis_tready`` rises
after a reset, and what becomes of a packet that the reset interrupted.
``m_axis_tvalid`` stays low until the read-out of a new strip. The partitions' reset is released
through two more registers after the top's, well before a strip of at
least 8 lines can be loaded for them.

The bench's reset runs apply a reset of the minimum length in a
configuration packet, in a pass and in a result row, each with an access
in the first cycle after it, and the run ``test=reset_random`` resets at
random points of random traffic (Ribes-CLA specification, section 8). The
run ``test=discard`` also resets in the cycle after a packet's last beat
and sweeps the fall of ``rst_n`` about it with the routed top's delays.
They pass on the RTL and on the final netlists, and the reset simulation of
the routed netlists from an unknown start leaves no control output unknown
after reset (run signoff_10).

5. Power
========

5.1 Supplies and grid
---------------------

The block has one supply pair, ``VPWR`` and ``VGND``, to which the SRAMs'
``vccd1`` and ``vssd1`` are joined. The top is fed at the ends of its
straps and nowhere else. The met5 straps end in supply pins in the west and
east margins, and the met4 straps are run on to the south die edge, where
they end in supply pins. The met4 pitch of the top is a 22nd of the
partition pitch (608.12 um), so that one pair of straps falls in the middle
of each partition channel. The met5 straps pass over the partitions' met4
supply pins and the SRAMs' met4 rings and connect to both.

The straps of both levels are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction and extent
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - Top
     - met1
     - Rails along the cell rows
     - 0.48
     - Row height
     -
   * - Top
     - met4
     - Vertical, in the channels and the spine
     - 1.60
     - 27.64
     - 9.85
   * - Top
     - met5
     - Horizontal, over the whole die
     - 1.60
     - 27.20
     - 13.60
   * - Partition
     - met1
     - Rails along the cell rows
     - 0.48
     - Row height
     -
   * - Partition
     - met4
     - Vertical, over the whole core, the partition's supply pins
     - 1.60
     - 27.14
     - 13.57

The supply pins of the routed top (runs top_10 and signoff_02, which have the
same pins) are listed below.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Pins
     - Shape (um)
   * - ``VPWR``
     - West and east
     - met5
     - 111 on each edge
     - 20.24 x 1.6
   * - ``VGND``
     - West and east
     - met5
     - 112 on each edge
     - 20.24 x 1.6
   * - ``VPWR``
     - South
     - met4
     - 87
     - 1.6 x 24.24
   * - ``VGND``
     - South
     - met4
     - 87
     - 1.6 x 21.52

5.2 Power
---------

The block takes 130.8 mW at ``ss_100C_1v60`` in mode ``func`` (run
signoff_02). The parts of that figure and the activity that each was priced
with are listed below.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Activity
     - Run
   * - Four partitions, 3.195 mW each
     - 12.78
     - Bench run ``test=workload,passes=8``, recorded in the partitions
     - signoff_02
   * - Eight SRAMs, 6.0 mW each
     - 48.00
     - None, a fixed figure of the sign-off configuration
     - signoff_02
   * - Eight SRAMs, kit Liberty, 4.63 mW each
     - 37.01
     - Bench run ``test=workload,passes=8`` on the top netlist
     - signoff_02, power_01
   * - Top logic, 7.36 mW of registers and 11.22 mW of gates
     - 18.58
     - Bench run ``test=workload,passes=8`` on the top netlist
     - signoff_02
   * - Top clock tree
     - 14.45
     - Bench run ``test=workload,passes=8`` on the top netlist
     - signoff_02
   * - Total
     - 130.82
     -
     - signoff_02

The partition's Liberty views hold no power tables, so the top's power
session gives each partition instance nothing of its own, and the sign-off
adds the partition's figure for each. The kit's SRAM Liberty charges each
macro 4.63 mW, almost all of it for the edges on ``clk0`` and ``clk1``,
and the sign-off adds the configured 6.0 mW on top, so each SRAM counts
with 10.63 mW. Taken as the whole power of an SRAM, the 6.0 mW would give
the block 93.8 mW. The activity comes from a run without cell delays, so
glitch power is not included.

5.3 IR drop
-----------

Static IR drop is budgeted as a share of the supply, from the block's
supply pins to its cells, at ``ss_100C_1v60`` with the SRAMs' power
included. The two levels together take at most 3% of each rail. The chip's
own drop up to the block's supply pins is outside these figures. The
budgets and the measured drops are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Measured
     - Run
   * - Top grid
     - 2.0%
     - 0.197% on ``VGND`` (3.16 mV, at bank 4), 0.194% on ``VPWR``
     - signoff_02
   * - Partition grid
     - 1.0%
     - 0.006%
     - signoff_02

6. Pins and keep-outs
=====================

The outline is 2452.72 x 3084.48 um. The stream ports lie on met3 in the
middle of the west and east edges, beside their port registers, and the
clock, reset and scan ports lie on met4 on the south edge. The signal pins
of the routed top (runs top_10 and signoff_02, which have the same pins) are
listed below by edge and layer. Positions
are pin centers from the die's lower left corner. The stream pins stand at
a pitch of 1.36 um and the scan pins at 1.84 um, with ``scan_in[0]`` at
the west end of its group and ``scan_out[0]`` at the east end of its own.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
     - Shape (um)
   * - West
     - met3
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tvalid``, then ``s_axis_tdata[31:0]`` from bit 31 up to
       bit 0
     - 36
     - y 1205.30 to 1252.90
     - 0.8 x 0.3
   * - East
     - met3
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tvalid``, then ``m_axis_tdata[31:0]`` from bit 31 up to
       bit 0
     - 36
     - y 1205.30 to 1252.90
     - 0.8 x 0.3
   * - South
     - met4
     - ``scan_in[3:0]``
     - 4
     - x 959.10 to 964.62
     - 0.3 x 0.8
   * - South
     - met4
     - ``rst_n``
     - 1
     - x 1014.30
     - 0.3 x 0.8
   * - South
     - met4
     - ``scan_en``
     - 1
     - x 1181.74
     - 0.3 x 0.8
   * - South
     - met4
     - ``clk``
     - 1
     - x 1225.90
     - 0.3 x 2.0
   * - South
     - met4
     - ``scan_out[3:0]``
     - 4
     - x 2412.70 to 2418.22
     - 0.3 x 0.8

The top routes on met1 to met5, met5 being the kit's top metal, and the
partitions route up to met4. The LEF abstract obstructs li1 to met5 over
the whole outline, so the chip can route no wire across the block and
reaches it only at its pins. The layout has no routing blockages of its
own. Its only blockages are three soft placement blockages in the
partition channels, which concern the block's own placement.

7. Test
=======

Every flip-flop of both levels is a scan flip-flop. Mode ``shift`` runs
``clk`` at 25 MHz with ``scan_en`` high and ``rst_n`` held high. Besides the
scan enables, ``scan_en`` opens every clock gate and holds the internal
reset inactive, so shifting does not reset the block.

Chain *i* enters at ``scan_in[i]`` and shifts through a quarter of the
top's flip-flops, which form a band from the south of the top to the north.
It then enters partition 0 on its west edge and passes partitions 0 to 3 in
order, west to east, to ``scan_out[i]``. A multiplexer on ``scan_en`` at
each scan input of partition 0 takes the top's part of the chain in mode
``shift`` and ``scan_in[i]`` in mode ``func``. Each partition's part of a
chain ends in a lockup latch (``sky130_fd_sc_hd__dlxtn``), open while
``clk`` is low, in front of its ``scan_out`` pin on the east edge. The latch
holds the partition's last bit past the next rising edge, so that the next
partition's first flip-flop takes it with half a cycle of hold margin.

The chains of release 1.3 are listed below. The four flip-flops of the
discard flags all joined chain 0, whose band holds the parser and the output
FIFO, so chain 0 grew from 2,578 to 2,582 and the longest chain stayed at
2,582.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Top flip-flops
     - Partition flip-flops
     - Lockup latches
     - Length
     - Run
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 858
     - 4 x 431
     - 4
     - 2,582
     - eco_09
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 854
     - 4 x 432
     - 4
     - 2,582
     - eco_09
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 854
     - 4 x 431
     - 4
     - 2,578
     - eco_09
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 854
     - 4 x 432
     - 4
     - 2,582
     - eco_09

No chain inverts its data, and the four chains hold all 10,324 flip-flops
(run eco_09). The gate-level shift simulation of every chain at 25 MHz
passes on the routed netlists of 1.2 and 1.3 (runs signoff_05 and eco_09),
and the bench's run ``test=scan`` passes on the final netlist (run
signoff_02).

8. Spare cells and metal-only ECOs
==================================

From release 1.1 both levels carry spare cells for late functional fixes
in the metal masks alone (Ribes-CLA top floorplan, section 11). Every spare
is named ``spare_<cluster>_<cell>_<index>``, is placed fixed, and has its
inputs on its cluster's tie cell. The spare flip-flops are clocked,
balanced and on the scan chains like every other flop. ``make spare-lists``
writes the spare list of each level, every spare with its cell and place,
to ``doc/spares/cla_partition.csv`` and ``doc/spares/cla_top.csv``.

A fix is made as a metal-only ECO on the released routed database. The
procedure is the following:

1. The change is written as a patch set in ``eco/NAME/``, a unified diff
   (``patch -p1``) of the RTL unit, the reference model and the cases that
   the changed model generates. ``flow/eco/eco.mk`` names the change's level.
2. ``make eco-NAME`` applies the patch to a copy, checks that the copy's
   model gives the patch's cases, synthesizes the copy, finds the changed
   registers' fan-in cones, maps them onto free spares near their loads and
   connects them in the released database. Each changed net is planned to
   0.40 ns of slew at ``ss_100C_1v60`` from the library's tables, with the
   wire model given below: a net beyond its driver's reach reads an equal
   base net with room, or goes through a spare ``buf_8``, beside the old
   pins of a base net or beside the spare that drives a new net. A net that
   is still beyond its driver's reach refuses the change. Gates that the
   change leaves dead stay placed with their inputs tied. The patch is timed
   at ``ss_100C_1v60`` and ``ff_n40C_1v95`` in both modes on placement
   estimates, only the changed nets and the freed held nets are routed
   again with every other wire held, antennas are checked, and the patch is
   timed again on extracted wires. The stage writes the DEF, the netlist and
   the GDS in ``build/eco/NAME``, ``eco.json`` with the spares used, the
   nets routed again, their layers and the held nets freed or refused, and
   ``walls.rpt``.
3. The change's own sign-off configuration (``signoff/eco_NAME.toml``, with
   the locked limits) judges the result, with a ``[frozen]`` table that keeps
   the base layers, pins, outline and clock tree of the released layout,
   and equivalence with the copy's netlist. For a change in the partition,
   a second configuration judges the released top with the changed
   partition's views and a GDS merged again with it. No top stage runs
   again.
4. The flat timing, insertion delay and read latency checks run again on
   the changed layouts.

The wire model takes a net's route as the Manhattan tree of its pins
lengthened by 1.33, at 0.25 fF a routed um (0.2 fF/um times 1.25). Both
figures were measured on the 1.4 top (run eco_11) and are planner options
(``--detour`` and ``--wire-ratio``).

Held wires can wall in a pin of a changed net. Before the route, a pin
with no open access point is walled in (an mcon pad that keeps its
spacing from held met1 and a via1 or a met1 run out of it). After a global
route that overflows, the pins of changed nets in the congested gcells are
walled in by the held signal nets within 1 um of them, and the plan is made
again with them. A walling net is freed only where its driver can drive,
within 0.40 ns by the same wire model, the larger of the model's length
and its released length. The length that its driver's room leaves is its
allowance, and a freed net routed longer fails the stage. Otherwise a
spare ``buf_8`` splits it, or the change is refused. The following nets are
never freed:

- clock nets, power and ground, ``scan_en`` and its buffers,
- the clock tree's read-cluster nets (``clk_*``),
- the SRAM pin drivers' nets (``sram_mid_*``, ``sram_pin_*``),
- any net into an input pin of a partition.

Antennas of the routed change are checked with OpenROAD's
``check_antennas`` on every net, since the router counts a partition pin's
gate area at met4 alone. A changed net over a rule takes the spare
``diode_2`` of the cluster nearest its failing gate, is routed again and
checked again, and any net still over a rule fails the stage.

The stage stops with a message naming the cause when the spares within
reach cannot supply a cone, when the plan refuses the change (naming the
net, its load and its room, or the walling net and why it stays), when a
changed net cannot be routed, when a freed net exceeds its allowance, when
a net breaks an antenna rule after its diode, or when setup or hold is
missed at any endpoint. ``make eco-seeded`` runs each of these checks once
on a seeded fault, on the 1.4 rebuild whose nets, pins and spares the
faults name (run eco_12).

For a change far from its spares, ``flow/eco/eco.mk`` can give the planner
three options. ``--narrow`` mends a changed register at the input pin of
its base gate that needs a new value, so that a net feeding many such gates
(a FIFO's write data) is remade once. ``--chain`` takes a spare beyond the
single-cell reach nearest its loads and inputs, carries each long net
through the fewest free ``buf_8`` whose hops fit the drive model, and
leaves out of the cut any base net that no free spare can read within the
0.5 ns limit at ``ss_100C_1v60``. ``--place REGISTER=CLUSTER`` takes a new
register's flip-flop from a named cluster.

Not every change can be made this way. Discard flags in bits 9 and 10 of
the status word need the packet kind, whose register in the parser no spare
can read within the slew limit (Ribes-CLA design review, DR-32, run
eco_08). Release 1.3 therefore adds them as a change of all layers
(section 10), and in releases 1.0 to 1.2 bits 9 and 10 of the status word
read 0.

9. Known limits
===============

The kit gives the SRAM a Liberty view at the typical corner only (1.8 V,
25 °C). The view is used at every corner, with the macro's cell delays
derated by 10% either way, and the figures that rest on it are estimates.
These are the following:

- Setup and hold at the SRAM pins, which enter every slack figure of the
  top and of the flat timing (run signoff_02).
- The arrival at the SRAM clock pins and the bank read register margin.
  The view does not model how long ``dout1`` holds after the rising edge of
  ``clk1``, so each bank's read registers are clocked ahead of its ``clk1``
  pin by their hold time and 0.05 ns (Ribes-CLA design review, DR-12).
  Section 2 gives the margin beyond that.
- The SRAM rows of the power table in section 5.2, and with them the
  block's total.
- The top's IR drop in section 5.3, which peaks at a bank.
- The input slews at the SRAM pins and the macro's setup and hold there.
  Every switching address, data and select pin is driven by a ``clkinv_8``
  beside it, fed by a ``bufinv_8`` (Ribes-CLA top floorplan, section 12).
  The constraints give these pins 0.04 ns, the last input slew of the
  macro's tables, at tt and ff, and 0.06 ns at ss, where no cell reaches
  0.04 ns into the pin. The macro counts slew from 10% to 90% and the
  cells from 20% to 80%, so the timer reads a cell's output 4/3 larger at
  the pin; every figure below is the timer's, as the macro counts it. The
  timer holds no transition limit on a pin, so ``make sram-slew`` holds
  each pin to the figure of its corner, which the constraints name
  (``sram_pin_slew``, with the pin patterns in ``sram_pins``), and the
  hand-off SDC of each corner carries the same figure. An integrator's own
  timing should hold the pins to it the same way. The design limit of
  0.5 ns holds every other net.

The worst input slews at the SRAM pins of release 1.2 (run signoff_05,
``make sram-slew``) are listed below against release 1.1 (run signoff_04).
The mask pins and ``web0`` are tied; the select group holds ``csb0``,
``csb1`` and ``web0``. The clock pins have no target in this release.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit, ss / tt / ff
     - 1.1, ss / tt / ff
     - 1.2, ss / tt / ff
   * - Address (``addr0``, ``addr1``)
     - 0.06 / 0.04 / 0.04 ns
     - 0.348 / 0.208 / 0.145 ns
     - 0.043 / 0.028 / 0.021 ns
   * - Data (``din0``)
     - 0.06 / 0.04 / 0.04 ns
     - 0.358 / 0.219 / 0.154 ns
     - 0.044 / 0.028 / 0.022 ns
   * - Select
     - 0.06 / 0.04 / 0.04 ns
     - 0.344 / 0.212 / 0.157 ns
     - 0.041 / 0.027 / 0.020 ns
   * - Mask (``wmask0``), tied
     - none
     - 0.001 / 0.001 / 0.001 ns
     - 0.001 / 0.001 / 0.001 ns
   * - ``clk0``
     - none
     - 0.065 / 0.042 / 0.032 ns
     - 0.066 / 0.043 / 0.033 ns
   * - ``clk1``
     - none
     - 0.102 / 0.060 / 0.043 ns
     - 0.097 / 0.056 / 0.041 ns
   * - Pins over the limit
     -
     - 416 / 416 / 416
     - none

The worst setup and hold slacks at the held pins are listed below, from
the same runs.

.. list-table::
   :header-rows: 1

   * - Slack at the SRAM input pins
     - 1.1
     - 1.2
   * - Setup at ss
     - +8.195 ns
     - +7.465 ns
   * - Hold at ss
     - +0.533 ns
     - +0.592 ns
   * - Setup at ff
     - +10.426 ns
     - +10.154 ns
   * - Hold at ff
     - +0.189 ns
     - +0.175 ns

The macro's setup and hold at these pins now lie within its tables at tt,
but they are read from the typical view at every corner, with the 10%
derate, and so remain estimates. The clock pins lie beyond the tables'
last point at ss and tt.

The clock windows of Ribes-CLA specification, section 6.3, are met
(Ribes-CLA design review, DR-18). The top of the window is set by the
``clk1`` pins, which follow their read registers by one buffer, so the
skew of section 2 rests on that buffer and on the balance's residual
misses of up to 0.1 ns.

The list of items pending sign-off is empty.

10. Release 1.3
===============

Release 1.3 reports discarded camera lines and configuration packets in
bits 9 and 10 of the status word (Ribes-CLA interface, section 5.5). Bit 9
is set when the strip's load phase discarded a camera line and bit 10 when
it discarded a configuration packet. Nothing else changes at the ports. The
pins, pin order, outline, port budgets, reset requirements and every other
bit of the count packet are those of 1.2.

Bits 7:0 and 8 keep their meaning, so a host that reads the status word by
its fields needs no change. A host that compares the whole word with an
expected value must mask bits 9 and 10, or read them as the strip's discard
report. Note that after a reset in mid-packet the rest of that packet,
unless it happens to be well formed, sets bit 9 or 10 of the first strip's
status word.

The change is made on the released 1.2 top as a change of all layers. Its
new cells are placed in free sites, every cell of 1.2 other than fill keeps
its place, and the partition is that of 1.2. The four new flip-flops are
scan flip-flops on the top's chains, so the chain lengths of section 7
change. The hand-off set of 1.3 comes from the changed top, written as
section 1 describes.

The change leaves the integrator's figures of 1.2 nearly as they were. They
are listed below for the changed top (run eco_09).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff_05)
     - 1.3 (eco_09)
   * - Setup at ss, top / flat
     - +0.327 / +0.717 ns
     - +0.329 / +0.705 ns
   * - Hold at ff, top / flat
     - +0.131 / +0.131 ns
     - +0.131 / +0.131 ns
   * - Insertion delay at ss
     - 4.537 to 5.004 ns
     - 4.537 to 5.004 ns
   * - Skew across both levels at ss
     - 0.466 ns
     - 0.467 ns
   * - Read register margin beyond the check, worst bank at ff
     - 0.080 ns
     - 0.080 ns
   * - Worst SRAM input slew, ss / tt / ff
     - 0.044 / 0.028 / 0.022 ns
     - 0.044 / 0.028 / 0.022 ns
   * - Power at ss, the block
     - 133.1 mW
     - 133.2 mW
   * - Top cells placed, besides spares
     - 20,529
     - 20,605
   * - Longest scan chain
     - 2,582
     - 2,582

The hand-off SDCs of 1.3 time as the flow's SDC within 0.5 ps at every mode
and corner, and the hand-off set carries the scan chain list of the shipped
netlists (``cla_top_scan_chains.txt``), which ``make check-handoff-1.3``
traces again.

11. Release 1.4
===============

Release 1.4 lays the top out again with far fewer repair cells. The ports,
pins, pin order, outline, port budgets, reset requirements and status word
are those of 1.3, and the partition is that of 1.2 and 1.3 byte for byte,
so an integrator of 1.3 needs no change beyond the new hand-off set. The
top's cells moved, so the scan chain lengths of section 7, the insertion
delays and the power change. They are listed below (run signoff_07).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (eco_09)
     - 1.4 (signoff_07)
   * - Insertion delay at ss, partition 0 flip-flops
     - 4.794 to 4.927 ns
     - 4.791 to 4.924 ns
   * - Insertion delay at ss, partition 1 flip-flops
     - 4.775 to 4.908 ns
     - 4.788 to 4.921 ns
   * - Insertion delay at ss, partition 2 flip-flops
     - 4.759 to 4.892 ns
     - 4.745 to 4.878 ns
   * - Insertion delay at ss, partition 3 flip-flops
     - 4.758 to 4.891 ns
     - 4.747 to 4.880 ns
   * - Insertion delay at ss, top flip-flops
     - 4.537 to 4.920 ns
     - 4.550 to 4.940 ns
   * - Skew across both levels at ss
     - 0.467 ns
     - 0.399 ns
   * - Scan chains 0 to 3
     - 2,582, 2,582, 2,578 and 2,582 flops
     - 2,579, 2,583, 2,579 and 2,583 flops
   * - Power at ss, the block
     - 133.2 mW
     - 131.2 mW

The power of 1.4 at ss splits by part as below, from the sign-off's figures
(runs eco_09 and signoff_07). The partitions count with the 3.338 mW of
their own run, and the SRAMs with what their Liberty states.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.3 (mW)
     - 1.4 (mW)
   * - Top logic, registers
     - 7.59
     - 8.49
   * - Top logic, gates and buffers
     - 11.90
     - 9.56
   * - Clock tree
     - 15.33
     - 14.82
   * - Partitions (4 x 3.338)
     - 13.35
     - 13.35
   * - SRAMs
     - 85.02
     - 85.02
   * - Block
     - 133.19
     - 131.2

The hand-off SDCs of 1.4 time as the flow's SDC within 0.3 ps at
every mode and corner, and the hand-off set carries the scan chain list of
the shipped netlists (``cla_top_scan_chains.txt``), which ``make
check-handoff`` traces again.


12. Release 1.5
===============

Release 1.5 lays the top out again at the ports, pins, pin order, outline,
port budgets, reset requirements and status word of 1.4, and the partition
is that of 1.2 to 1.4 byte for byte, so an integrator of 1.4 needs no
change beyond the new hand-off set. The SRAM clock pins now stand within
the macro's characterized input slews, so the macros' clock-to-output and
setup figures are no longer extrapolated at ss and tt. The top's cells
moved, so the scan chain lengths of section 7, the insertion delays and the
power change. They are listed below (run signoff_08).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (signoff_07)
     - 1.5 (signoff_08)
   * - Insertion delay at ss, partition 0 flip-flops
     - 4.791 to 4.924 ns
     - 4.776 to 4.909 ns
   * - Insertion delay at ss, partition 1 flip-flops
     - 4.788 to 4.921 ns
     - 4.784 to 4.917 ns
   * - Insertion delay at ss, partition 2 flip-flops
     - 4.745 to 4.878 ns
     - 4.769 to 4.902 ns
   * - Insertion delay at ss, partition 3 flip-flops
     - 4.747 to 4.880 ns
     - 4.766 to 4.899 ns
   * - Insertion delay at ss, top flip-flops
     - 4.550 to 4.940 ns
     - 4.521 to 4.972 ns
   * - Insertion delay at ss, SRAM clock pins
     - 
     - 4.802 to 4.912 ns
   * - Skew across both levels at ss
     - 0.399 ns
     - 0.451 ns
   * - Scan chains 0 to 3
     - 2,579, 2,583, 2,579 and 2,583 flops
     - 2,579, 2,583, 2,579 and 2,583 flops
   * - Power at ss, the block
     - 131.2 mW
     - 131.8 mW

A metal-only change on the 1.5 top goes through the flow of section 8. The
count change of the top rehearsal is made with ``--narrow`` on six spares
of the count control clusters, with 14 nets routed again and no held net
freed (run eco_12), but its whole sign-off run was not run for 1.5. The
partition rehearsal stops in its plan: the wire model, measured on the
top, refuses a change that passed on the 1.2 partition.

13. Release 1.6
===============

Release 1.6 changes the rule of ``s_axis_tuser`` on the input stream.
It must be high on the first beat of a configuration packet and low on
every other beat of every packet, and a packet with ``s_axis_tuser`` high on
a later beat is discarded and reported in bit 9 or 10 of its strip's status
word (Ribes-CLA interface, section 5.1). Up to 1.5 the block ignored
``s_axis_tuser`` after the first beat. A host that holds it high through a
configuration packet must be changed, because 1.6 discards every such
packet, so the geometry and program keep their reset values and no template
or loop-store entry is written. In exchange, the rest of a packet that a
reset cut never takes effect, and a template or loop-entry packet whose
last beat was taken takes effect even where ``rst_n`` falls in the next
cycle. In 1.6 that holds where ``rst_n`` falls 1.0 ns or more after the
edge of the last beat, and a beat offered from about 3.3 ns before that
edge (1.0 ns at ff) can be taken without its packet taking effect.
Release 1.7 closes that window (section 14).

The pins, pin order, outline, port budgets, reset requirements and status
word are those of 1.5, and the partition is that of 1.2 to 1.5 byte for
byte. The top is laid out again from its new netlist, so the scan chain
lengths of section 7, the insertion delays and the power change. They are
listed below (run signoff_09).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (signoff_08)
     - 1.6 (signoff_09)
   * - Insertion delay at ss, partition 0 flip-flops
     - 4.776 to 4.909 ns
     - 4.764 to 4.897 ns
   * - Insertion delay at ss, partition 1 flip-flops
     - 4.784 to 4.917 ns
     - 4.769 to 4.903 ns
   * - Insertion delay at ss, partition 2 flip-flops
     - 4.769 to 4.902 ns
     - 4.759 to 4.892 ns
   * - Insertion delay at ss, partition 3 flip-flops
     - 4.766 to 4.899 ns
     - 4.760 to 4.893 ns
   * - Insertion delay at ss, top flip-flops
     - 4.521 to 4.972 ns
     - 4.506 to 4.940 ns
   * - Insertion delay at ss, SRAM clock pins
     - 4.802 to 4.912 ns
     - 4.782 to 4.909 ns
   * - Skew across both levels at ss
     - 0.451 ns
     - 0.434 ns
   * - Scan chains 0 to 3
     - 2,579, 2,583, 2,579 and 2,583 flops
     - 2,579, 2,584, 2,579 and 2,584 flops
   * - Power at ss, the block
     - 131.8 mW
     - 131.1 mW

The rehearsals of a metal-only change of section 8 were not run on the 1.6
top, since their patch sets no longer apply to the 1.6 sources. The flow of
section 8 itself is unchanged.


14. Release 1.7
===============

Release 1.7 changes what the input port does when ``rst_n`` falls. The
port takes the reset at a clock edge, the reset edge, at which a beat is
still transferred where ``s_axis_tready`` is high, and ``s_axis_tready`` is
low from the next edge (Ribes-CLA interface, section 6). A beat that the
pins show as taken is handled as in normal operation, so a template or
loop-entry packet whose last beat was taken takes effect wherever
``rst_n`` falls, and a host need not send it again. The reset edge is the
first edge after ``rst_n`` falls, or the next one where ``rst_n`` falls
close to an edge, within the figures that section 6 gives. A host that
counted on ``s_axis_tready`` falling within about 6 ns of ``rst_n`` must
allow it one edge more. At power-up the host must hold ``s_axis_tvalid``
low at the first edge with ``rst_n`` low, as AXI4-Stream asks of a source
in reset.

The pins, pin order, outline, port budgets, reset length and status word
are those of 1.6, and the partition is that of 1.2 to 1.6 byte for byte.
The top is laid out again from its new netlist, so the scan chain lengths
of section 7, the insertion delays and the power change. They are listed
below (run signoff_10).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (signoff_09)
     - 1.7 (signoff_10)
   * - Insertion delay at ss, partition 0 flip-flops
     - 4.764 to 4.897 ns
     - 4.802 to 4.935 ns
   * - Insertion delay at ss, partition 1 flip-flops
     - 4.769 to 4.903 ns
     - 4.805 to 4.938 ns
   * - Insertion delay at ss, partition 2 flip-flops
     - 4.759 to 4.892 ns
     - 4.807 to 4.940 ns
   * - Insertion delay at ss, partition 3 flip-flops
     - 4.760 to 4.893 ns
     - 4.791 to 4.924 ns
   * - Insertion delay at ss, top flip-flops
     - 4.506 to 4.940 ns
     - 4.513 to 4.951 ns
   * - Insertion delay at ss, SRAM clock pins
     - 4.782 to 4.909 ns
     - 4.797 to 4.921 ns
   * - Skew across both levels at ss
     - 0.434 ns
     - 0.438 ns
   * - Scan chains 0 to 3
     - 2,579, 2,584, 2,579 and 2,584 flops
     - 2,579, 2,584, 2,580 and 2,584 flops
   * - Power at ss, the block
     - 131.1 mW
     - 131.4 mW

The rehearsals of a metal-only change of section 8 were not run on the 1.7
top, since their patch sets do not apply to the sources after 1.5. The flow
of section 8 itself is unchanged.
