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
domain. The hand-off views are listed below. ``make views-top`` writes the
top's LEF abstract and its Liberty views from the routed top, each corner in
a session of its own; the GDS and the netlists come from ``make gds-top`` and
the parasitics from the sign-off runs of both levels. ``make handoff`` then
copies the whole set into ``build/handoff`` with the SHA-256 of each file in
``MANIFEST.sha256``. It stops on a missing file, and on a sign-off run that
was not made on the flow's final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built from
   * - GDS
     - ``cla_top.gds``, holding four placed ``cla_partition`` cells
     - ``build/cla_top/final.gds``
   * - LEF abstract
     - ``cla_top.lef``
     - ``build/cla_top/views/cla_top.lef``
   * - Liberty, one for each corner
     - ``cla_top_<corner>.lib``
     - ``build/cla_top/views/cla_top_<corner>.lib``
   * - Netlist
     - ``cla_top.v`` and ``cla_partition.v``
     - ``build/cla_top/final.v`` and ``build/cla_partition/final.v``
   * - Parasitics, one for each level and corner
     - ``cla_top_<corner>.spef`` and ``cla_partition_<corner>.spef``
     - ``build/signoff/cla_top/parasitics/<corner>.spef``, and the
       partition's under ``build/signoff/cla_partition``
   * - Constraints
     - ``cla_top.func.sdc`` and ``cla_top.shift.sdc``, with
       ``cla_top.common.sdc`` and ``sdc.tcl`` that they source
     - ``constraints/``, and ``sdc.tcl`` of the sign-off kit

``cla_top.common.sdc`` sources ``sdc.tcl`` at the sign-off kit's install
path. A chip flow without the kit points that line at the copy in the set.

The corners are ``ss_100C_1v60`` (maximum RC), ``tt_025C_1v80`` and
``ff_n40C_1v95`` (minimum RC). The SRAM macros have a typical-corner Liberty
only, so every figure that rests on them is an estimate.

2. Pins and floorplan
=====================

The camera/config stream enters on the west edge and the result stream
leaves on the east edge, both on met3 beside their port registers. ``clk``
is on met4 at the center of the south edge, with ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` on the south edge as well. The top routes met1
to met5, with power straps on met4 and met5, and its supplies are fed at the
ends of its straps on the west, east and south edges. The outline and the
positions inside it are given in the Ribes-CLA top floorplan document.

3. Clock and reset
==================

The chip's tree balances this block against its neighbours at an insertion
delay of 6.0 ns from the ``clk`` pin to every flip-flop and SRAM clock pin,
at ``ss_100C_1v60`` with the 5% late derate, with at most 0.7 ns of skew
inside the block. The stream budgets (4.8 ns on ``s_axis_*`` and 6.0 ns on
``m_axis_*``, as external delay from the mean clock arrival at the port
registers) assume that balance.

``rst_n`` is asynchronous and must be held low for at least 4 rising edges
of ``clk``. It is synchronized inside the block, so the chip needs no reset
synchronizer of its own for it.

4. Test
=======

Every flip-flop is a scan flip-flop. The four chains run from
``scan_in[3:0]`` through the top's flip-flops and then through partitions 0
to 3 to ``scan_out[3:0]``, each ending in a lockup latch that is open while
``clk`` is low. Mode ``shift`` runs ``clk`` at 25 MHz with ``scan_en`` high
and ``rst_n`` held high. ``scan_en`` also opens every clock gate and holds
the internal reset inactive, so shifting never resets the block.

5. Power
========

Static IR drop inside the block is held to 2.0% at the top and 1.0% in each
partition at ``ss_100C_1v60``, with 6 mW for each SRAM, so the chip's grid
may add at most 3% less the block's own drop to each rail at the block's
supply pins.
