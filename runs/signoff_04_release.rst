..
   ============================================================================
   signoff_04_release.rst
   Release run of 1.1 from a clean clone
   ============================================================================

Signoff 04: release 1.1
=======================

A clean clone of commit 9eec93c was made, with ``build`` a link to an empty
folder. ``make layouts`` rebuilt both levels from synthesis to GDS, and
``make signoff`` then found every stage up to date and ran both whole
sign-off runs with ``--record``, the project's checks, the floorplan checks
on the final layouts, the cell count, the spare lists and both hand-off
checks in 59 minutes. ``make sram-slew`` ran after it in the same clone.
Every step passed:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF PASS (log build/signoff_logs/cla_top.log)
   figures: ... power_mw=3.3385 period_ns=12 setup_slack_ns=0.40674 hold_slack_ns=0.090842 ...
   figures: ... power_mw=131.87 period_ns=12 setup_slack_ns=0.34595 hold_slack_ns=0.13284 ...
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.407 ns over 10336 pins, 4.561 to 4.969 ns, mean 4.831 ns (at most 0.7)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: PASS at both levels, own checks pass

The sign-off's lock check compares the RTL with a lock that a clone outside
the project's workspace does not have, so it was not applicable in this
run at both levels; it passed in the whole runs of the project's own
checkout on the same RTL (runs eco_04 and eco_05).

The final DEFs and GDS of both levels equal those of the project's own
build byte for byte (digests in the Ribes-CLA release notes, section 7.3).
The partition's are those of runs signoff_03 and partition_12; the top's
are new with the k-center spare plan (run top_15).

Flat timing gave setup +0.723 ns at ``ss_100C_1v60`` and hold +0.133 ns at
``ff_n40C_1v95``; the shift bus between partitions has +4.145 ns of setup
and +0.808 ns of hold at its worst pair. The insertion delay of each
partition at ``ss_100C_1v60``, late edge with the derate, is listed below.

.. code-block:: text

   u_partition_0: 1726 pins, min 4.778, max 4.911, mean 4.829 ns
   u_partition_1: 1726 pins, min 4.779, max 4.912, mean 4.830 ns
   u_partition_2: 1726 pins, min 4.779, max 4.913, mean 4.831 ns
   u_partition_3: 1726 pins, min 4.780, max 4.913, mean 4.831 ns
   top flops:     3416 pins, min 4.561, max 4.969, mean 4.832 ns
   SRAM clock pins: 16 pins, min 4.784, max 4.950, mean 4.877 ns
   window partition clock pins: 4 pins, 3.330 to 3.332 ns (within 3.25 to 3.40)

The read register margin at ``ff_n40C_1v95`` is 0.081 to 0.085 ns beyond the
check in every bank, with the shared tree credited. The read latency of each
bank is 5 edges from address issue to every south register that it reaches:

.. code-block:: text

   bank 0: 96 registers    bank 4: 192 registers
   bank 1: 160 registers   bank 5: 160 registers
   bank 2: 192 registers   bank 6: 192 registers
   bank 3: 160 registers   bank 7: 160 registers

The scan chains hold 2,578 or 2,582 flops each (854 at the top, 431 or 432
in each partition, four lockup latches), and the shift simulation unloaded
three patterns of every chain as loaded. The spare lists give 272 spares
and 17 ties in the partition (reach 96.6 um) and 420 spares and 28 ties at
the top (reach 482.9 um), all fixed and unsized.

``make sram-slew`` reported the worst input slew at the SRAM pins as 0.358 ns
at ``ss_100C_1v60`` (``din0``), 0.219 ns at ``tt_025C_1v80`` and 0.157 ns at
``ff_n40C_1v95``, within the design limit of 0.5 ns (table in the Ribes-CLA
integration notes, section 9).

Verdict: release 1.1 is signed off at commit 9eec93c.
