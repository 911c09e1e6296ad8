..
   ============================================================================
   partition_06_signoff_layout_decks.rst
   Sign-off layout, DRC and LVS of the routed partition
   ============================================================================

Partition 06: sign-off layout, DRC and LVS
==========================================

The layout group (placement, macros, grid, routing, antenna, power, ir)
and the decks group (drc, lvs) were run on ``final.def`` and on
``final.gds``, which ``flow/scripts/stream_gds.py`` merges from the routed
DEF and the kit's cell layouts in KLayout, with the pin shapes copied from
datatype 16 to 20. The layout group passed on the first run, as did LVS.
DRC found two markers of one rule.

::

   fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
        at (54.36, 55.91) in cla_partition, (478.02, 205.10) in cla_partition

Both markers lie where ``sky130_fd_sc_hd__and2_0`` abuts a cell on its west
side (``a21boi_0`` and ``o21ai_0``). The npc shape of ``and2_0`` has a
notch 0.16 um inside its west edge, which a neighbour's npc shape closes
below the rule's 0.27 um. Every ordered pair of the 109 masters in the
layout was abutted in a KLayout script on the kit's GDS, in both row
orientations, and the rule's spacing check found six pairs, all with
``and2_0`` on the east
(``a21boi_0``, ``a2111oi_0``, ``buf_1``, ``clkbuf_1``, ``o21ai_0``,
``o21ai_1``). Every legalization now keeps one free site west of
``and2_0``, as it already did on both sides of ``conb_1``. The new layout
has no such abutment, and DRC passes. The figures of the first run, and
of the last run on the layout as it stands, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - DRC markers
     - 2 (npc.2)
     - 0
   * - LVS
     - pass, 35,028 instances, 222 ports
     - pass, 34,945 instances, 222 ports
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Antenna violations
     - 0
     - 0
   * - Cell area (um2), utilization
     - 120,046, 56.1%
     - 120,089, 56.1%
   * - Signal wire (um)
     - 584,665
     - 583,743
   * - Power at ``ss_100C_1v60`` (mW)
     - 3.241
     - 3.195
   * - IR drop, VPWR (%)
     - 0.0073
     - 0.0058

The power comes from the top's workload bench on ``u_partition_0``, with
all pins annotated. The IR figure is static, with each supply fed over its
21 met4 pin shapes, so it leaves out the drop in the top's grid above them.
DRC did not check density, which the configuration does not ask for. The
layout group took 3.4 minutes and the decks 5.9 minutes on 4 cores.
