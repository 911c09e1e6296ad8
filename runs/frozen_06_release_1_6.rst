..
   ============================================================================
   frozen_06_release_1_6.rst
   1.5 rebuilt in a worktree, and the 1.6 top held to 1.5
   ============================================================================

Frozen 06: 1.6 against 1.5
==========================

Release 1.5 is rebuilt from its release commit in a worktree of its own,
held to its digests, and the 1.6 top is held to its pins, pin order and
outline. None of these steps is part of ``make signoff``.

1. Rebuild
----------

Commit f4f91d8 was checked out in a worktree and its ``make layouts`` built
both levels from synthesis to GDS. The worktree was then moved to
``build/release_1_5``, where ``make release-1.5`` found every stage up to
date and ``make digests-1.5`` held the top to the digests of the release
notes:

.. code-block:: text

   PASS build/release_1_5/build/cla_top/final.def: 14791c3db7795ceb9ab340f4232b8eda2ee3a841e4056c8e6de2de7d95ec003a, as released in 1.5
   PASS build/release_1_5/build/cla_top/final.gds: 2755ad4082eec6277a3d86f7a924564e7238daffb431d13f5d6a8da67af8401a, as released in 1.5

The sign-off's extraction of this rebuild (``--only parasitics`` at both
levels) and ``make insertion-delay`` on it gave the insertion lines of run
signoff_08, which that record now holds. The digests of 1.2 to 1.4 stand as
in runs frozen_04 and frozen_05, and were not checked again.

2. The 1.6 top against 1.5
--------------------------

``make frozen-1.5`` compares the partition of the project build with the
1.5 rebuild byte for byte and runs the sign-off's frozen check of
``signoff/cla_top.frozen_1_5.toml`` on the 1.6 top of commit fae8c28:

.. code-block:: text

   cla_partition: final.def equal to 1.5 byte for byte
   cla_partition: final.gds equal to 1.5 byte for byte
   cla_top: frozen against 1.5 pass (log build/signoff_frozen_1_5/cla_top.log)

The frozen check passed its three items, pins, pin order and outline, each
with 0 changes. Against 1.5 the 1.6 top adds 710 cells, removes 1,011,
resizes 6,892 and moves 13,243, and 14,972 nets are routed again, since it
is laid out anew from the new netlist. The partition is that of 1.2 to 1.6.
