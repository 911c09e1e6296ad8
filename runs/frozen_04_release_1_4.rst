..
   ============================================================================
   frozen_04_release_1_4.rst
   1.2 and 1.3 rebuilt in worktrees, and the 1.4 top held to 1.3
   ============================================================================

Frozen 04: 1.4 against 1.2 and 1.3
==================================

Once ``build/cla_top`` holds the 1.4 top, the released tops of 1.2 and 1.3
are rebuilt from their commits in worktrees of their own, and the checks
that compared ``build/cla_top`` with 1.2 compare those rebuilds instead.
None of these steps is part of ``make signoff``.

1. Rebuilds
-----------

``make release-1.3`` checked out commit 04f6fb8 under ``build/release_1_3``
and ran its ``make layouts cells-discard_flags``: the partition, the 1.2 top
and the all-layer change of the discard flags, in 11 min 23 s. ``make
digests-1.3`` held the changed top to the digests of the release notes:

.. code-block:: text

   PASS build/release_1_3/build/cells/discard_flags/final.def: 3d8671b07146e95ff7fdde8d3f9235f3465b1c75113953c359a46dfd60127b86, as released in 1.3
   PASS build/release_1_3/build/cells/discard_flags/final.gds: 8f4591278b9af169be9a2571e8e061c4132530a73e508fe0408422439ff0df73, as released in 1.3

``make digests-1.2`` rebuilt commit d8ceb92 under ``build/release_1_2``
(3 min 53 s, its layouts only) and held its top the same way:

.. code-block:: text

   PASS build/release_1_2/build/cla_top/final.def: e857f8ff48b1378588116658a6740353218995f570bee0ed0c761bc5c6c2d346, as released in 1.2
   PASS build/release_1_2/build/cla_top/final.gds: fd848f84e800a017aed7533bc14caeaf4174d8a2e757a4a25980a0992a41dc12, as released in 1.2

2. The 1.4 layouts against the rebuilds
---------------------------------------

``make frozen-1.2`` and ``make frozen-1.3`` ran on the layouts of the
project build at commit 3695bdd, whose top is the 1.4 top of run top_18:

.. code-block:: text

   cla_partition: final.def equal to 1.2 byte for byte
   cla_partition: final.gds equal to 1.2 byte for byte
   cla_partition: final.def equal to 1.3 byte for byte
   cla_partition: final.gds equal to 1.3 byte for byte
   cla_top: frozen against 1.3 pass (log build/signoff_frozen_1_3/cla_top.log)

The sign-off's ``frozen`` check (``signoff/cla_top.frozen_1_3.toml``,
``--only frozen``) gave ``pins``, ``pin_order`` and ``outline`` 0 changes
against the changed top of 1.3. It reported, unbounded, 2,547 cells added,
8,533 removed, 7,167 resized, 11,556 moved and 22,692 nets rerouted: the
top was laid out again from synthesis on, and only its pins and outline
are held. The 1.2 comparison holds the partition only, since the 1.4 top is
no longer that of 1.2.
