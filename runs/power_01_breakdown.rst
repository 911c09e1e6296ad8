..
   ============================================================================
   power_01_breakdown.rst
   Power of the block by part at ss
   ============================================================================

Power 01: power breakdown at ss
===============================

The sign-off's power check gives the block one figure, 131.9 mW at
``ss_100C_1v60`` in mode ``func`` (top 10). This run splits that figure
into the partitions, the SRAMs, the top's logic and the top's clock tree,
and states which activity each part was priced with.

1. Session
==========

One OpenSTA session read the routed top of commit e93f100 from a copy of
the build that top 10 signed off (``final.def`` with the digest in top
10's report), the sign-off's parasitics at ``ss_100C_1v60``, the
constraints of mode ``func`` with the clock propagated, and the activity
annotation that the sign-off's power check used. That annotation comes
from the bench run ``test=workload,passes=8`` on the top netlist, 11,346
cycles at 12 ns. It was sourced from the copy, so both sessions price the
same toggle rates. The SRAM and the partition are read through the kit's
SRAM Liberty and the partition's ``ss_100C_1v60`` view.

.. code-block:: text

   read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_liberty cla_partition/views/cla_partition_ss_100C_1v60.lib
   read_verilog cla_top/final.v
   link_design cla_top
   read_spef signoff/cla_top/parasitics/ss_100C_1v60.spef
   set ::clock_tree_built 1
   read_sdc constraints/cla_top.func.sdc
   set_propagated_clock [all_clocks]
   namespace eval ::so {}
   source signoff/cla_top/activity/activity.tcl
   report_power -digits 4
   report_power -digits 4 -instances [get_cells {u_bank_*.u_sram.u_macro u_partition_*}]

   sta -no_splash -exit -threads 1 power.tcl > power.log

The session took about three minutes on one thread.

2. Report
=========

The power groups and the macro instances were reported as follows.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential           7.0111e-03 3.2628e-04 5.2548e-05 7.3900e-03  10.8%
   Combinational        2.0536e-03 7.2341e-03 9.0926e-05 9.3785e-03  13.7%
   Clock                8.1396e-03 6.7465e-03 1.4797e-05 1.4901e-02  21.7%
   Macro                3.6822e-02 0.0000e+00 1.4181e-04 3.6964e-02  53.9%
   Total                5.4027e-02 1.4307e-02 3.0008e-04 6.8634e-02 100.0%

    4.6028e-03 0.0000e+00 1.7726e-05 4.6205e-03 u_bank_0.u_sram.u_macro
    ...
    4.6028e-03 0.0000e+00 1.7726e-05 4.6205e-03 u_bank_7.u_sram.u_macro
    0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00 u_partition_0
    ...
    0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00 u_partition_3

The clock group, 14.901 mW, and the register group, 7.390 mW, equal the
sign-off's ``clock_power_mw`` and ``sequential_power_mw`` of top 10 to
0.001 mW.

The session's total is 2.52 mW below the 71.15 mW that the sign-off's
instance table sums to. The difference lies in 1,301 cells behind the
SRAMs' ``dout1`` pins, the eight macros and the repeaters, gates and
output buffers of the read data, which this session reports with no
switching power although the annotation gives them toggle rates. The read
data is not on the clock network, so the clock group is not affected. The
breakdown below therefore takes the top's logic from top 10, and this run
confirms the clock tree and what the macros contain.

3. Partitions and SRAMs
=======================

The partition's Liberty views (all three corners) hold no
``internal_power`` or ``leakage_power`` groups, so the top's power tool
gives each partition 0 mW, as the report above shows. The sign-off adds
the 3.195 mW of the partition's own run (partition 09) for each instance.

The kit's SRAM Liberty charges 13.81 pJ for every edge on ``clk0`` and on
``clk1``, whatever the select pins, which is 4.603 mW a macro at 83.3 MHz,
and 0.018 mW of leakage. The sign-off configuration adds 6.0 mW a macro
on top of that, so each SRAM counts with 10.63 mW. The sum checks:
71.15 mW of the top's own table, plus 8 x 6.0 mW, plus 4 x 3.195 mW, is
131.93 mW, the figure of top 10.

4. Result
=========

The block's power at ``ss_100C_1v60`` in mode ``func`` is made up as
listed below.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Activity
     - Run
   * - Four partitions, 3.195 mW each
     - 12.78
     - ``test=workload,passes=8``, recorded in the partitions
     - partition_09
   * - Eight SRAMs, 6.0 mW each
     - 48.00
     - None, a fixed figure of the sign-off configuration
     - top_10
   * - Eight SRAMs, kit Liberty, 4.63 mW each
     - 37.04
     - ``test=workload,passes=8`` on the top netlist
     - top_10, power_01
   * - Top logic, 7.39 mW registers and 11.82 mW gates
     - 19.21
     - ``test=workload,passes=8`` on the top netlist
     - top_10
   * - Top clock tree
     - 14.90
     - ``test=workload,passes=8`` on the top netlist
     - top_10, power_01
   * - Total
     - 131.93
     -
     - top_10

Taken as the whole power of an SRAM, the 6.0 mW would give the block
94.9 mW. The SRAM rows rest on the macro's typical-corner view and are
estimates.
