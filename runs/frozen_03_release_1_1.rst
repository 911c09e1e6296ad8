..
   ============================================================================
   frozen_03_release_1_1.rst
   1.1 rebuilt from its commit, and the 1.2 top held to it
   ============================================================================

Frozen 03: 1.2 against 1.1
==========================

``make release-1.1`` checked out commit 9eec93c in a worktree under
``build/release_1_1`` with its own build folder and ran its ``make
layouts``. Its final DEFs and GDS equal those of the 1.1 release run
signoff_04 byte for byte (top DEF ``e8e9aecd...``, top GDS ``cd1eb7bd...``,
partition DEF ``648ba4dd...``, partition GDS ``18294c0b...``).

``make frozen-1.1`` then ran on the 1.2 layouts of the project build at commit d8ceb92, whose
DEFs and GDS are those of the release run signoff_05 byte for byte:

.. code-block:: text

   cla_partition: final.def equal to 1.1 byte for byte
   cla_partition: final.gds equal to 1.1 byte for byte
   cla_top: frozen against 1.1 pass (log build/signoff_frozen_1_1/cla_top.log)

The sign-off's ``frozen`` check on the top (``signoff/cla_top.frozen_1_1.toml``,
``--only frozen``) gave ``pins``, ``pin_order`` and ``outline`` 0 changes.
It reported, unbounded, 5,176 cells added, 4,985 removed, 6,777 resized,
15,537 moved and 25,004 nets rerouted: the top was laid out again from
synthesis on, and only its pins and outline are held.

A first try with the partition under the ``frozen`` check as well stopped
with ``frozen.start is the final layout itself``, since the partition's DEF
equals the start; the partition is therefore compared byte for byte. That
comparison, named on the top, fails (run checks_03).

1.2 against 1.0
---------------

``make frozen-1.0`` first stopped: in this checkout the 1.0 worktree's
link to the repository named the admin folder that the 1.1 worktree had
taken over, and the commit test failed. Commit 275ab0a makes such a
worktree anew; its build folder stayed, and every stage of 1.0 was up to
date. The sign-off's ``frozen`` check then held both levels of 1.2 to 1.0:

.. code-block:: text

   cla_partition: frozen against 1.0 pass (log build/signoff_frozen_1_0/cla_partition.log)
   cla_top: frozen against 1.0 pass (log build/signoff_frozen_1_0/cla_top.log)
