..
   ============================================================================
   signoff_03_rebuild.rst
   Release 1.1 rebuilt and signed off from a clean clone
   ============================================================================

Signoff 03: release 1.1 from a clean clone
==========================================

A clean clone of commit 7763630 was made, with ``build`` a link to an empty
folder. ``make layouts`` rebuilt both levels from synthesis to GDS in 6
minutes, and ``make signoff`` then found every stage up to date and ran both
whole sign-off runs with ``--record``, the project's checks, the floorplan
checks on the final layouts, the cell count, the spare lists and both
hand-off checks in 58 minutes. ``make sram-slew`` ran after it in the same
clone. Every step passed:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF PASS (log build/signoff_logs/cla_top.log)
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.465 ns over 10318 pins, 4.535 to 5.001 ns
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: PASS at both levels, own checks pass

The final DEFs and GDS of both levels equal those of the project's own build
byte for byte, since the GDS is now written without time stamps (digests in
the Ribes-CLA release notes, section 7.3).

The insertion delay of each partition at ``ss_100C_1v60``, late edge with
the derate, is listed below.

.. code-block:: text

   u_partition_0: 1726 pins, min 4.801, max 4.934, mean 4.852 ns
   u_partition_1: 1726 pins, min 4.803, max 4.937, mean 4.855 ns
   u_partition_2: 1726 pins, min 4.786, max 4.919, mean 4.837 ns
   u_partition_3: 1726 pins, min 4.790, max 4.923, mean 4.841 ns
   top flops:     3398 pins, min 4.535, max 4.954, mean 4.824 ns
   SRAM clock pins: 16 pins, min 4.799, max 5.001, mean 4.874 ns
   window partition clock pins: 4 pins, 3.339 to 3.356 ns (within 3.25 to 3.40)

The read latency of each bank is 5 edges from address issue to every south
register that it reaches:

.. code-block:: text

   bank 0: 96 registers    bank 4: 192 registers
   bank 1: 160 registers   bank 5: 160 registers
   bank 2: 192 registers   bank 6: 192 registers
   bank 3: 160 registers   bank 7: 160 registers

The run was not a release run. Release 1.1 waits for the top's rehearsal
(run eco_01).

``make sram-slew`` reported the worst input slew at the SRAM pins as 0.385 ns
at ``ss_100C_1v60`` (``din0``), 0.241 ns at ``tt_025C_1v80`` and 0.166 ns at
``ff_n40C_1v95``, within the design limit of 0.5 ns. It was seen to fail when
the 1.0 top netlist was read with the 1.1 parasitics (233,467 names without
parasitics).
