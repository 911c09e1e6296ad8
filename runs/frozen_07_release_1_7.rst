..
   ============================================================================
   frozen_07_release_1_7.rst
   1.6 rebuilt in a worktree, and the 1.7 top held to 1.6
   ============================================================================

Frozen 07: 1.7 against 1.6
==========================

Release 1.6 is rebuilt from its release commit in a worktree of its own,
held to its digests, and the 1.7 top is held to its pins, pin order and
outline. None of these steps is part of ``make signoff``.

1. Rebuild
----------

``make release-1.6`` checked out commit 9cc2711 in ``build/release_1_6``
and ran its ``make layouts``. The build folder had been filled from the
clean clone of the 1.6 release run (signoff_09), so every stage was found
up to date. ``make digests-1.6`` held the top to the digests of the release
notes:

.. code-block:: text

   PASS build/release_1_6/build/cla_top/final.def: ef52eaa749eba2590d26ba0da542ab37eea575277a14ff3484ad9e41a2ee8b0f, as released in 1.6
   PASS build/release_1_6/build/cla_top/final.gds: ae31ece8c7a604b54cbadc09284bfa3a4fd0a71dc119b78781e53b2488a1e0b9, as released in 1.6

The digests of 1.2 to 1.5 stand as in runs frozen_04 to frozen_06 and were
not checked again.

2. The 1.7 top against 1.6
--------------------------

``make frozen-1.6`` compares the partition of the project build with the
1.6 rebuild byte for byte and runs the sign-off's frozen check of
``signoff/cla_top.frozen_1_6.toml`` on the third 1.7 layout of run top_23
(commit e111417):

.. code-block:: text

   cla_partition: final.def equal to 1.6 byte for byte
   cla_partition: final.gds equal to 1.6 byte for byte
   cla_top: frozen against 1.6 pass (log build/signoff_frozen_1_6/cla_top.log)

The frozen check passed its three items, pins, pin order and outline, each
with 0 changes. Against 1.6 the 1.7 top adds 809 cells, removes 585,
resizes 6,745 and moves 13,380, and 14,931 nets are routed again, since it
is laid out anew from the new netlist. The partition is that of 1.2 to 1.7.
