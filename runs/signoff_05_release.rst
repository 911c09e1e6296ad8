..
   ============================================================================
   signoff_05_release.rst
   Release run of 1.2 from a clean clone
   ============================================================================

Signoff 05: release 1.2
=======================

First attempt: commit 087510a
-----------------------------

A clean clone of commit 087510a was made, with ``build`` a link to an
empty folder. ``make layouts`` rebuilt both levels in 5 minutes, and ``make
signoff`` gave ``SIGNOFF PASS`` for ``cla_partition``. The top's run failed
its DRC alone:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2461 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (801.21, 1693.45) in cla_top, (801.21, 1693.29) in cla_top
   figures: ... power_mw=133.09 period_ns=12 setup_slack_ns=0.32744 hold_slack_ns=0.13136 ...
   SIGNOFF FAIL cla_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults, record

Cause: the place is the ``SET_B`` pin of ``spare_config_0_0_sdfstp_1_0``,
on the tie net ``spare_config_0_0_high``. The LEF of ``sdfstp_1`` gives
``SET_B`` a met1 port, a li1 port with its mcon at the east end, and a li1
port at the west end without one, though the cell's layout joins that port
to the met1 by its own mcon. The router reached the pin on met1 and also put
a li1 contact (``L1M1_PR``) at (801.27, 1693.37) um, overlapping the
cell's own mcon there, and the two merged into one cut longer than 0.17 um. The
router's own check does not see the cell's contact, and its DRC reported no
violation.

Fix (commit d8ceb92, Ribes-CLA design review, DR-27): the top's ECO stage
finds in the LEF every overlap of a pin's met1 with a li1 port of the same
pin that has no mcon, routes each net with a li1 contact in one again with
an mcon blockage over it, removes the blockages and fails if a clash is
left. On this top it found the one net and left none::

    contacts: spare_config_0_0_high has a li1 contact at 801270 1693370 in the hidden contact of spare_config_0_0_sdfstp_1_0/SET_B
    contacts: 1 nets routed again with the mcon layer blocked on 1 places, 0 clashes left

The net now joins ``SET_B`` on met1 alone.

Release run: commit d8ceb92
---------------------------

A clean clone of commit d8ceb92 was made the same way. ``make layouts``
rebuilt both levels from synthesis to GDS in 7 minutes, and ``make
signoff`` then ran both whole sign-off runs with ``--record``, the
project's checks, the floorplan checks on the final layouts, the cell
counts, the spare lists and both hand-off checks in 68 minutes. Every step
passed:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   figures: ... power_mw=3.3385 period_ns=12 setup_slack_ns=0.40674 hold_slack_ns=0.090842 ...
   PASS  drc          3 of 3 items passed, 2442 s
   figures: ... power_mw=133.09 period_ns=12 setup_slack_ns=0.32744 hold_slack_ns=0.13136 ...
   SIGNOFF PASS cla_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS flat timing: modes func shift at ss_100C_1v60 ff_n40C_1v95
   PASS ss_100C_1v60 skew across both levels: 0.466 ns over 10336 pins, 4.537 to 5.004 ns, mean 4.822 ns (at most 0.7)
   PASS insertion delay, skew and read register clocking
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS SRAM input slew at every corner
   PASS scan chains: all 10320 flops are on the 4 chains
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: PASS at both levels, own checks pass

The sign-off's lock check compares the RTL with a lock that a clone outside
the project's workspace does not have, so it was not applicable in this
run at both levels; it passed in the whole runs of the project's own
checkout on the same RTL (runs eco_06 and eco_07).

The final DEFs and GDS of both levels equal those of the project's own
build byte for byte, and the partition's equal those of 1.1 (digests in the
Ribes-CLA release notes, section 6.3).

Timing
------

Flat timing gave setup +0.717 ns at ``ss_100C_1v60`` and hold +0.131 ns at
``ff_n40C_1v95``; the shift bus between partitions has +4.159 ns of setup
and +0.804 ns of hold at its worst pair. The insertion delay at
``ss_100C_1v60``, late edge with the derate, is listed below.

.. code-block:: text

   u_partition_0: 1726 pins, min 4.794, max 4.927, mean 4.845 ns
   u_partition_1: 1726 pins, min 4.775, max 4.908, mean 4.826 ns
   u_partition_2: 1726 pins, min 4.759, max 4.892, mean 4.810 ns
   u_partition_3: 1726 pins, min 4.757, max 4.890, mean 4.808 ns
   top flops:     3416 pins, min 4.537, max 4.920, mean 4.821 ns
   SRAM clock pins: 16 pins, min 4.765, max 5.004, mean 4.876 ns
   window partition clock pins: 4 pins, 3.310 to 3.347 ns (within 3.25 to 3.40)
   window SRAM clk1 pins: 8 pins, 4.866 to 5.004 ns (within 4.75 to 5.05)

All six clock windows are met. The read register margin at
``ff_n40C_1v95`` is 0.080 to 0.087 ns beyond the check in every bank, with
the shared tree credited, and the read latency of every bank is 5 edges
from address issue to every south register that it reaches.

SRAM pins
---------

``make sram-slew`` on the sign-off parasitics:

.. code-block:: text

   PASS func ss_100C_1v60: SRAM input pins timed, worst setup slack 7.465 ns, worst hold slack 0.592 ns
   PASS func ss_100C_1v60: worst SRAM input slew 0.044 ns at u_bank_2.u_sram.u_macro/din0[1], 0 pins over the limit of 0.06 ns
   PASS func tt_025C_1v80: SRAM input pins timed, worst setup slack 9.378 ns, worst hold slack 0.290 ns
   PASS func tt_025C_1v80: worst SRAM input slew 0.028 ns at u_bank_0.u_sram.u_macro/din0[15], 0 pins over the limit of 0.04 ns
   PASS func ff_n40C_1v95: SRAM input pins timed, worst setup slack 10.154 ns, worst hold slack 0.175 ns
   PASS func ff_n40C_1v95: worst SRAM input slew 0.022 ns at u_bank_2.u_sram.u_macro/din0[1], 0 pins over the limit of 0.04 ns
   INFO func ss_100C_1v60: clk0 pins worst 0.066 ns, clk1 pins worst 0.097 ns
   INFO func tt_025C_1v80: clk0 pins worst 0.043 ns, clk1 pins worst 0.056 ns
   INFO func ff_n40C_1v95: clk0 pins worst 0.033 ns, clk1 pins worst 0.041 ns

By class (ss / tt / ff): address 0.043 / 0.028 / 0.021 ns, data 0.044 /
0.028 / 0.022 ns, select 0.041 / 0.027 / 0.020 ns, mask (tied) 0.001 ns.

Cells, spares and scan
----------------------

``make placed-cells``: 13,929 cells in the partition, 20,529 at the top,
76,245 as placed, besides 1,604 spare cells and ties. ``make cell-origin``
counts 21,453 placed standard cells at the top, of them 832 SRAM pin
drivers, 6,091 timing repair cells and 3,503 slew and load repair buffers
(Ribes-CLA top floorplan, section 3.1). The spare lists give 272 spares
and 17 ties in the partition (reach 96.6 um) and 420 spares and 28 ties at
the top (reach 598.0 um, at ``u_reset_sync.stage_2``), all fixed and
unsized. The scan chains hold 2,578 or 2,582 flops each (854 at the top,
431 or 432 in each partition, four lockup latches), and the shift
simulation unloaded three patterns of every chain as loaded.

Verdict: release 1.2 is signed off at commit d8ceb92.
