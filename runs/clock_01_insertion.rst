..
   ============================================================================
   clock_01_insertion.rst
   Clock insertion delay of the top at three corners
   ============================================================================

Clock 01: insertion delay at three corners
==========================================

``make insertion-delay`` judges insertion and skew at ``ss_100C_1v60``
only. This run gives the same figures at every corner for the integration
notes. ``scripts/insertion_delay.tcl`` ran unchanged in its own folder, once
a corner, on a copy of the build that top 10 and partition 09 signed off
(commit e93f100 and 65933eb), with the sign-off's parasitics of both levels
and the constraints of mode ``func``. ``CHECK_INSERTION_CORNER`` was set to
the corner of each session, so that every session reports insertion and
skew. All figures are late arrivals with the 5% late derate.

.. code-block:: text

   CHECK_MODE=func CHECK_CORNER=$corner CHECK_INSERTION_CORNER=$corner \
   CHECK_CELL_LIB=sky130_fd_sc_hd__$corner.lib CHECK_SRAM_LIB=sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
   CHECK_TOP_NETLIST=cla_top/final.v CHECK_PARTITION_NETLIST=cla_partition/final.v \
   CHECK_TOP_SPEF=signoff/cla_top/parasitics/$corner.spef \
   CHECK_PARTITION_SPEF=signoff/cla_partition/parasitics/$corner.spef \
   CHECK_SDC=constraints/cla_top.func.sdc CHECK_OUT=clock_01/$corner \
       sta -no_splash -exit -threads 1 scripts/insertion_delay.tcl

.. code-block:: text

   PASS ss_100C_1v60 skew across both levels: 0.649 ns over 10116 pins, 4.677 to 5.327 ns (at most 0.7)
   PASS tt_025C_1v80 skew across both levels: 0.391 ns over 10116 pins, 2.613 to 3.004 ns (at most 0.7)
   PASS ff_n40C_1v95 skew across both levels: 0.259 ns over 10116 pins, 1.766 to 2.025 ns (at most 0.7)

The figures at ``ss_100C_1v60`` equal those of signoff 01, which used the
same parasitics. The mean over all 10,116 clock pins is the mean of the
group means, weighted by their pin counts. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Insertion, minimum (ns)
     - 4.677
     - 2.613
     - 1.766
   * - Insertion, mean (ns)
     - 4.854
     - 2.711
     - 1.832
   * - Insertion, maximum (ns)
     - 5.327
     - 3.004
     - 2.025
   * - Skew across both levels (ns)
     - 0.649
     - 0.391
     - 0.259
   * - Partition leaves (ns)
     - 4.737 to 4.863
     - 2.649 to 2.723
     - 1.793 to 1.850
   * - Top flip-flops (ns)
     - 4.677 to 5.081
     - 2.613 to 2.875
     - 1.766 to 1.944
   * - SRAM clock pins (ns)
     - 4.995 to 5.327
     - 2.787 to 3.004
     - 1.868 to 2.025
   * - Partition clock pins (ns)
     - 3.498 to 3.536
     - 1.971 to 1.989
     - 1.337 to 1.347
   * - Partition pin to leaves, maximum (ns)
     - 1.327
     - 0.734
     - 0.502
   * - Worst read register margin, shared tree credited (ns)
     - 0.176 (bank 6)
     - 0.069 (bank 6)
     - 0.015 (bank 7)

The three sessions took about four minutes side by side, one thread each.
