..
   ============================================================================
   top_20_spare_room.rst
   Room, reach and readable drivers at the top's spares
   ============================================================================

Top 20: room, reach and readable drivers at the top's spares
============================================================

The top rehearsal on spares failed on 1.4 (run eco_10) for three reasons:
the count control clusters stood in the spine's fullest columns, where two
changed pins were walled in by other nets' wires; weak drivers of the nets
that the plan reads could not reach a spare within the 0.5 ns slew limit at
ss; and the reach was 605.8 um (860.9 um Manhattan from cell centres), set
by the reset synchronizer by the ``rst_n`` pin, which belonged to no group.
This run changes the top's spare placement at the netlist, pins, pin order,
outline and die of 1.4 (Ribes-CLA top floorplan, sections 11.2, 11.4 and
11.5):

- The count control clusters and their eleven registers stand by plan east
  of x = 1040 um, where the routed 1.4 top used 2 to 8% of the met1 to met3
  tracks. A cluster stands at the parser's header decode, and the clusters
  of the parser and the sequencer among their header and entry registers.
  Seventeen cover clusters by k-center over every top register, the reset
  synchronizer included, replace the port channel and bank clusters. The
  clusters are placed again once the unit regions are gone, and the global
  placement stage fails on a register beyond 500 um or a header cluster
  beyond 160 um of the decode.
- Each cluster's window (its outline grown by 15 um) is a soft blockage held
  to 50% density in the last incremental placement, and the place and route
  stages pad the cells in it by four sites.
- The drivers of 53 named nets are sized after global placement by the ECO
  planner's drive model, 13 of them behind a buffer at their output, and
  held by dont_touch (the flip-flops from the route stage on).
- The ECO stage takes four rounds of repair instead of three.

1. Estimate before the layout
-----------------------------

The plan sized 46 drivers and placed 13 buffers for +362.8 um2. A
placement with the window density lifted (100%) gave 12,968 cells and
191,218 um2 after the place stage's repair, against 12,972 cells and
191,370 um2 with the cap, so the lower density was estimated at 4 cells and
about 150 um2. Together about 520 um2 on 1.4's 222,356 um2.

2. Results
----------

The figures of the last build are listed below against release 1.4 (runs
top_18 and signoff_07). Setup and hold are the flow's own, from the antenna
stage's report on its extracted wires; the clock slew at tt is from an own
extraction with the nominal rules, which gives 1.4 119.5 ps where sign-off
gave 117 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - top_20
   * - Reach, ``make spare-lists`` (straight line from the origin)
     - 605.8 um
     - 399.2 um
   * - Reach, Manhattan from cell centres (global placement; final)
     - 860.9 um
     - 463.4 um; 461.6 um
   * - Count control clusters, met1 to met3 track share in 50 um (mean, worst)
     - 0.438, 0.571
     - 0.079, 0.121
   * - Count control clusters, cell density in 50 um (mean, worst)
     - 0.460, 0.656
     - 0.054, 0.089
   * - Named nets readable (``make readable-nets``)
     - 19 of 53
     - 53 of 53
   * - Placed cells (``make placed-cells``)
     - 14,621
     - 14,730
   * - Cell area with diodes
     - 222,356 um2
     - 224,026 um2
   * - Placed utilization (``make check-floorplan-top``)
     - 46.2%
     - 46.2%
   * - Setup at ss, hold at ff (flow)
     - +0.326 ns, +0.121 ns
     - +0.426 ns, +0.117 ns
   * - Pins over the 0.5 ns slew limit (flow)
     - 0
     - 4, on one net (0.785 ns)
   * - Clock pin slew at tt, worst
     - 119.5 ps
     - 114.2 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The cell area rose by 1,670 um2, three times the estimate: the slew and load
repair placed 81 more buffers (+1,071 um2) and the tree 25 more cells
(+396 um2), while the sized drivers and their buffers added about 350 um2.

.. code-block:: text

   place: 23 clusters anchored again on the placement without regions
   place: cell density in the cluster windows 5.4% on average, 19.8% at most
   place: reach 463.4 um over 3336 registers (partition_reset_n\[1\]$_DFF_PP0_ to spare_sequencer_0_0)
   place: spare_stream_in_header_0 stands 16.7 um from the header decode
   readable: 53 named nets, 46 drivers sized, 13 buffers at an output, +362.8 um2

3. Checks seen failing
----------------------

The reach check failed at a temporary bound of 400 um ("8 registers lie
beyond the reach limit of 400.0 um") and, during the work, at 500 um on a
first grouping (5 registers up to 620.2 um). The header check failed when
the header cluster stood on a bank (462.3 um). The plan stopped when the
sequencer's cluster stood among all its registers (``entry_word[4]`` 325 um
away, "a cluster must stand nearer"). ``make readable-nets`` fails on the
1.4 top (34 of 53 nets) and failed on a build whose plan kept a
``sdfxtp_1`` (``header_kind[2]``, 0.534 ns). The route stage's hold of the
planned drivers failed on a plan that claimed a larger master than the
layout's.

4. Open
-------

- The last build leaves one net over the slew limit after the ECO stage,
  ``u_bank_2.port_write_data[6]`` at 0.785 ns: its 184 um of pins were
  routed again over 598 um in the ECO rounds. The eight builds of this work
  that ran to the end left 0 to 14 pins over the limit, on gated clock roots of the sequencer's
  program store or on data nets of the spine's west columns, whose cell
  density at placement is 53% at x = 825 to 875 um against 44% on 1.4. The
  fourth repair round cleared one such build and not the last one.
- ``make eco-count_status`` on this top plans without a drive note, but the
  global route of its changed nets still stops, on one overflow (nine on
  1.4) at (800, 1794) to (828, 1822) um, where the buffered copy of
  ``iteration_changed`` that the plan reads has two loads, one of them
  ``_06382_/B``, a walled-in pin of run eco_10.
- The sign-off was not run, and neither the clock slew nor the max slew
  figure above is sign-off's.
