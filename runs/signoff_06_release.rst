..
   ============================================================================
   signoff_06_release.rst
   Release run of 1.3 from a clean clone
   ============================================================================

Signoff 06: release 1.3
=======================

A clean clone of commit 04f6fb8 was made, with ``build`` a link to an empty
folder. ``make signoff`` rebuilt the partition and the 1.2 top from
synthesis to GDS, held the 1.2 top to its released digests, built the
discard-flag change on it (``make cells-discard_flags``, two rounds as in
run eco_09), and ran the three whole sign-off runs with ``--record``, the
project's checks on both tops, the floorplan checks on the final layouts,
the cell counts, the spare lists and the hand-off checks of 1.3, in
129 minutes. Every step passed:

.. code-block:: text

   cla_partition: SIGNOFF PASS (log build/signoff_logs/cla_partition.log)
   cla_top: SIGNOFF PASS (log build/signoff_logs/cla_top.log)
   eco_discard_flags: SIGNOFF PASS (log build/signoff_logs/eco_discard_flags.log)
   SIGNOFF PASS eco-discard_flags: 30 passed; not applicable: lock, rebuilt, faults, record
   PASS build/cla_top/final.def: e857f8ff48b1378588116658a6740353218995f570bee0ed0c761bc5c6c2d346, as released in 1.2
   PASS build/cla_top/final.gds: fd848f84e800a017aed7533bc14caeaf4174d8a2e757a4a25980a0992a41dc12, as released in 1.2
   PASS ss_100C_1v60 skew across both levels: 0.466 ns over 10336 pins, 4.537 to 5.004 ns, mean 4.822 ns (at most 0.7)
   PASS ss_100C_1v60 skew across both levels: 0.467 ns over 10340 pins, 4.537 to 5.004 ns, mean 4.823 ns (at most 0.7)
   PASS scan chains: all 10324 flops are on the 4 chains
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps
   PASS cla_top_scan_chains.txt: 4 chains of 2582/2582/2578/2582 flops, in the shift order of the set's netlists
   PASS hand-off set: 9 sessions, 0 failures
   make signoff: PASS for cla_partition cla_top eco_discard_flags, own checks pass

The sign-off's lock check compares the RTL with a lock that a clone outside
the project's workspace does not have, so it was not applicable in this
run; it passed in the whole run of the change in the project's own checkout
on the same RTL (run eco_09).

The partition's DEF and GDS and the 1.2 top's equal those of release 1.2
byte for byte, and the changed top's DEF, GDS and reference netlist equal
those of run eco_09 (digests in the Ribes-CLA release notes, sections 5.3
and 6.3). The figures of the changed top are therefore those of run eco_09,
and the release notes list them against 1.2.

The two skew lines are those of the 1.2 top and of the changed top, which
has the four new flip-flops among its clock pins. The run took 129 minutes
on the machine's 15 cores, the three sign-off runs most of it.
