..
   ============================================================================
   signoff_02_release.rst
   Release run of make signoff from a clean clone
   ============================================================================

Signoff 02: release run
=======================

``make signoff`` ran to its end in a fresh clone of commit f5077a8, the
release commit of 1.0, with an empty home folder and a build folder of its
own. It synthesized and laid out both levels, made both whole sign-off runs
with ``--record``, then the project's checks, the floorplan checks on the
final layouts, the cell count and both hand-off checks. The final DEFs of
both levels were equal byte for byte to those of partition 11 and top 13.
The whole command took 65 minutes. ``make insertion-corners`` then ran in
the same clone on the run's parasitics (run clock_02).

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF PASS (log build/signoff_logs/cla_top.log)
   SIGNOFF PASS cla_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: power_mw=130.82 setup_slack_ns=0.44251 hold_slack_ns=0.12215
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.442 ns over 10116 pins, 4.556 to 4.997 ns, mean 4.805 ns (at most 0.7)
   PASS insertion delay, skew and read register clocking
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   check_floorplan: all passed
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: PASS at both levels, own checks pass

The lock check was not applicable in the clone, which does not stand beside
the locked files. It passed in the project's own runs of the same commit's
limits (partition 11, top 12).

1. Before and after
===================

The figures of the last signed-off top (top 10 with checks 03) and of this
run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 10, commit e93f100
     - Signoff 02, commit f5077a8
   * - Skew across both levels at ss
     - 0.647 ns
     - 0.442 ns
   * - Insertion, all clock pins at ss
     - 4.675 to 5.322 ns
     - 4.556 to 4.997 ns
   * - Read register margin beyond 0.05 ns, worst
     - 0.014 ns (bank 7, ff)
     - 0.080 ns (bank 3, ff)
   * - Top setup and hold, sign-off
     - +0.567 and +0.124 ns
     - +0.443 and +0.122 ns
   * - Flat setup at ss and hold at ff
     - +0.709 and +0.125 ns
     - +0.474 and +0.122 ns
   * - Clock slew at tt, worst register
     - 113 ps
     - 122 ps
   * - Power at ss
     - 131.9 mW
     - 130.8 mW
   * - IR drop of the top
     - 0.200%
     - 0.197%
   * - Placed cells of the top
     - 19,803
     - 20,235

The top's worst setup path is now the input ``m_axis_tready`` into the
output FIFO's count (+0.443 ns at ss), whose budget counts from the mean
clock arrival at the port registers, which moved from 4.743 to 4.595 ns.
The setup margins are smaller than in top 10 but positive at every corner
and mode.

2. Insertion delay of each partition
====================================

The insertion-delay reports of ``make insertion-delay`` give the partitions
as listed below (ss, late edge with the derate).

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock pin (ns)
     - Flip-flops (ns)
     - Mean (ns)
     - Pin to leaves, max (ns)
   * - ``u_partition_0``
     - 3.502
     - 4.742 to 4.830
     - 4.781
     - 1.327
   * - ``u_partition_1``
     - 3.495
     - 4.735 to 4.823
     - 4.774
     - 1.327
   * - ``u_partition_2``
     - 3.530
     - 4.770 to 4.858
     - 4.809
     - 1.327
   * - ``u_partition_3``
     - 3.534
     - 4.774 to 4.861
     - 4.813
     - 1.327

3. Read latency of each bank
============================

``make read-latency`` traced every bank's address registers and every
partition word on the final netlists (37 lines, all passing). The first
word of each partition reads as follows.

.. code-block:: text

   PASS bank 0 address: addr1 and csb1 from 10 registers (u_bank_0.port_read_address, u_bank_0.read_select_n) at edge 0
   PASS bank 0 to u_partition_0 word 0 (columns 0-31): 5 edges on 32 bits, u_bank_0.read_data[0] > ...
   PASS bank 2 to u_partition_1 word 0 (columns 0-31): 5 edges on 32 bits, u_bank_2.read_data[0] > ...
   PASS bank 4 to u_partition_2 word 0 (columns 0-31): 5 edges on 32 bits, u_bank_4.read_data[0] > ...
   PASS bank 6 to u_partition_3 word 0 (columns 0-31): 5 edges on 32 bits, u_bank_6.read_data[0] > ...
   PASS read latency: 5 edges from address issue for every bank and partition word

4. Hand-off constraints
=======================

The hand-off SDCs timed the routed top as the flow's SDC did, as listed
below.

.. code-block:: text

   mode   corner        setup, flow  setup, hand-off  hold, flow  hold, hand-off  largest difference (ps)
   func   ss_100C_1v60  0.4433       0.4436           0.4512      0.4512          0.4 (m_axis_tdata[30] setup)
   func   tt_025C_1v80  1.9119       1.9124           0.2138      0.2138          0.5 (m_axis_tdata[10] setup)
   func   ff_n40C_1v95  2.4636       2.4637           0.1221      0.1221          0.3 (m_axis_tdata[15] hold)
   shift  ss_100C_1v60  6.4658       6.4655           0.4512      0.4512          0.4 (m_axis_tdata[12] setup)

What went unchecked: density in DRC (the sign-off notes it), the SRAMs'
insides (checked black boxes, the kit's), and every figure that rests on
the SRAM's typical-only Liberty, which is an estimate.
