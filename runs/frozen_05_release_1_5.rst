..
   ============================================================================
   frozen_05_release_1_5.rst
   1.4 rebuilt in a worktree, and the 1.5 top held to 1.4
   ============================================================================

Frozen 05: 1.5 against 1.4
==========================

Release 1.4 is rebuilt from its release commit in a worktree of its own,
held to its digests, and the 1.5 top is held to its pins, pin order and
outline. None of these steps is part of ``make signoff``.

1. Rebuild
----------

``make digests-1.4`` checked out commit e3aa28c under ``build/release_1_4``,
ran its ``make layouts`` (both levels from synthesis to GDS, 19 stages in
10 min) and
held the top to the digests of the release notes:

.. code-block:: text

   PASS build/release_1_4/build/cla_top/final.def: 5040098256e12e8970c35d6bc20200cce51c6099ef48561f91d13c35398592e0, as released in 1.4
   PASS build/release_1_4/build/cla_top/final.gds: e0f8af96e7f62b1502cd9b2ed2d55804c7b29f3d44447a065c56302197f620eb, as released in 1.4

The digests of 1.2 and 1.3 stand as in run frozen_04, and ``make
digests-1.2`` and ``make digests-1.3`` were not run again for 1.5.

2. The 1.5 top against 1.4
--------------------------

``make frozen-1.4`` compares the partition of the project build with the
1.4 rebuild byte for byte and runs the sign-off's frozen check of
``signoff/cla_top.frozen_1_4.toml`` on the 1.5 top, at commit 73726cf and again at the release commit f4f91d8:

.. code-block:: text

   cla_partition: final.def equal to 1.4 byte for byte
   cla_partition: final.gds equal to 1.4 byte for byte
   cla_top: frozen against 1.4 pass (log build/signoff_frozen_1_4/cla_top.log)

The frozen check passed its three items (``PASS  frozen  3 of 3 items
passed``). The partition is therefore that of 1.2 to 1.5, and the 1.5 top keeps the
pins, pin order and outline of 1.4.
