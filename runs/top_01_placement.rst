..
   ============================================================================
   top_01_placement.rst
   First floorplan and placement of the top
   ============================================================================

Top 01: placement
=================

The top (7,856 cells, 101,002 um2 at synthesis) was floorplanned and placed
with the placed partition's views (commit 4c99d85). The core is as wide as
the partition row, 2412.24 um, and 1,118 rows tall, which gives a
utilization of 0.4496 by the specification's formula (top cells, eight banks
and four partitions over the core).

The first placement timed the port ``scan_out`` from partition 3's lockup
latch, which launches at the falling edge, at 0.82 ns over its 2.0 ns
budget, because the pins stood at the south center. With ``scan_out`` at the
east end of the south edge the path meets its budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - ``scan_out`` at the south center
     - -0.82
     - not read
     - partition 3 lockup latch to ``scan_out[3]``
   * - ``scan_out`` at the south-east corner
     - +0.105
     - +0.472
     - the same path

Repair added 5,699 buffers, most of them on the long nets across C1 and the
spine. The timing is from placement estimates with an ideal clock at
``ss_100C_1v60``, scan flip-flops, clock gates, 5% OCV and the uncertainty
in. Routability was not judged at this stage.
