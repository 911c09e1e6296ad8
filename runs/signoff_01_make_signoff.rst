..
   ============================================================================
   signoff_01_make_signoff.rst
   make signoff from a clean checkout
   ============================================================================

Signoff 01: make signoff from a clean checkout
==============================================

``make signoff`` ran to its end in a fresh clone of commit 345de2c, with an
empty home folder and its own build folder. It synthesized and laid out
both levels, made both whole sign-off runs with ``--record``, then the
project's checks and the floorplan checks on the final layouts. The final
DEFs of both levels came out byte for byte equal to those of the runs
recorded in top 10 and checks 03.

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   SIGNOFF PASS cla_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   parasitics cla_top ss_100C_1v60: sign-off extraction build/signoff/cla_top/parasitics/ss_100C_1v60.spef
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.649 ns over 10116 pins, 4.677 to 5.327 ns (at most 0.7)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS reset simulation: no control output unknown after reset
   check_floorplan: all passed
   make signoff: PASS at both levels, own checks pass

The lock check was not applicable in the clone, which does not stand beside
the locked files. It passed in the project's own runs (partition 09, top
10). With the sign-off's parasitics in place of the checks' own extraction,
the flat figures moved by at most a few picoseconds, to setup +0.709 ns at
ss, hold +0.124 ns at ff, skew 0.649 ns and a worst read register margin of
+0.015 ns (bank 7, ff). The whole command took about 50 minutes.
