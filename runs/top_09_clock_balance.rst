..
   ============================================================================
   top_09_clock_balance.rst
   Clock balance of the top on extracted wires
   ============================================================================

Top 09: clock balance on extracted wires
========================================

The tree stage balances the top's taps on placement estimates. On the routed
top of commit 1bf9d5c the extracted arrivals spread over 0.936 ns across
both levels (checks 01), against 0.7 ns. The registers lay at 4.74 to
5.40 ns, the bank clock pins up to 5.60 ns and the partition pins at 3.38 to
3.44 ns, so the partition leaves came first.

1. Balance stage
================

A stage between routing and the ECO (``make balance-top``,
``flow/top/balance.tcl``) extracts both corners, finds every tap and its
chain in the database, and sets each chain again so that its latest leaf
lands on its aim. The aims are 3.55 ns at the partition pins, 4.90 to
5.00 ns at the register groups, 4.90 ns at the read registers and 5.05 ns at
the clk0 pins. Each clk1 pin is aimed at a hold margin of 0.075 ns for its read
registers at both corners, with the shared tree credited. Each round routes
the changed nets incrementally and extracts again.

The first runs showed three causes of misses, each fixed in turn:

- The leaves of a bank's read tree spread over up to 0.55 ns, which the
  clk1 pin had to follow. The leaf buffers of the read trees now take
  chains of their own, and branches hold at most three leaves within
  300 um.
- Six branches under one read tree driver left 0.62 ns of slew at their
  inputs, and sign-off read 0.513 ns at a leaf that the flow read at
  0.47 ns (top 08). Branches spread over more than 600 um hang on hub
  buffers, and the ECO stage holds slews to 0.45 ns and upsizes the
  drivers of nets that only the extracted wires show over it.
- A fixed clk1 offset of 0.12 ns left five banks' read registers up to
  0.022 ns short at the fast corner (own check, 0.05 ns asked). The clk1
  pins now aim at the margin itself.

New chains land up to 0.3 ns off their aim, mostly because the cells'
delays follow their loads and wires, so successive rounds wander. The
stage keeps the database of the best round, the one with the least spread
among those that keep the read register margin (0.052 ns in the stage's
own estimate) and the partition pins within 3.6 ns.

.. code-block:: text

   balance: round 0, spread 0.897 ns, read register margin 0.027 ns, partition pins up to 3.421 ns
   balance: round 2, spread 0.573 ns, read register margin -0.006 ns, partition pins up to 3.566 ns
   balance: round 4, spread 0.567 ns, read register margin 0.011 ns, partition pins up to 3.567 ns
   balance: round 8, spread 0.626 ns, read register margin 0.053 ns, partition pins up to 3.568 ns
   balance: the database of round 8 is kept

2. Results
==========

The project's checks then ran on the routed top of commit e93f100
(``make checks check-floorplan-final``), with the top extracted by the
checks and the partition's sign-off parasitics. Every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 1bf9d5c
     - Commit e93f100
   * - Skew across both levels (at most 0.7 ns)
     - 0.936 ns, fail
     - 0.647 ns
   * - Partition leaves
     - 4.59 to 4.70 ns
     - 4.74 to 4.86 ns
   * - Top flip-flops
     - 4.76 to 5.13 ns
     - 4.68 to 5.08 ns
   * - SRAM clock pins
     - 5.08 to 5.53 ns
     - 4.99 to 5.32 ns
   * - Worst read register margin, shared tree credited
     - 0.051 ns
     - 0.014 ns (bank 7, ff)
   * - Flat setup, func at ss
     - 0.971 ns
     - 0.709 ns
   * - Flat hold, func at ff
     - 0.039 ns
     - 0.125 ns
   * - Shift bus, worst setup and hold
     - 4.813 and 0.747 ns
     - 4.809 and 0.742 ns

.. code-block:: text

   PASS ss_100C_1v60 skew across both levels: 0.647 ns over 10116 pins, 4.675 to 5.322 ns (at most 0.7)
   PASS ff_n40C_1v95 bank 7 read registers: clock 1.816 + hold -0.039 <= clk1 1.714 - 0.05 ns,
     margin 0.014 ns at u_bank_7.read_data[16]$_DFFE_PP_ with the shared tree credited (-0.113 ns without)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   check_floorplan: top level, build/cla_top/final.def
   check_floorplan: all passed

The skew passes with 0.053 ns to spare and the read registers with
0.014 ns, both thin. The read registers' own tree and the margin their
clk1 pin needs take about 0.35 ns of the window. The balance itself does
not converge, and the kept round is the best of ten.
