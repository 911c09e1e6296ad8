..
   ============================================================================
   frozen_01_release_1_0.rst
   Release 1.0 rebuilt, and pins and outline of 1.1 against it
   ============================================================================

Frozen 01: pins, pin order and outline against release 1.0
==========================================================

``make release-1.0`` checked out commit f5077a8 in a worktree under
``build/release_1_0`` with a build folder of its own and ran its ``make
layouts``. Both final DEFs came out byte for byte equal to those of the
release run signoff_02, so 1.0 is rebuilt from its commit alone:

.. code-block:: text

   3f8a4686c0ebab9033974ba9c5ad094c7980e396ce168dbb7ff6800594e81e92  cla_partition final.def
   d357190967a787460e113855fc7d7713f7d552704735d905c2777b86e756faf6  cla_top final.def

``make frozen-1.0`` then runs the sign-off's ``frozen`` check alone on each
level's configuration ``signoff/<level>.frozen.toml``, with the 1.0 DEF as
its start and ``pins``, ``pin_order`` and ``outline`` kept. On the first 1.1
top the check failed:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 154 s
           fail pins: 2 changes: rst_n (was met4 1014.15 0.0 1014.45 0.8,
             is met4 979.19 0.0 979.49 0.8), scan_en (was met4 1181.59 0.0
             1181.89 0.8, is met4 1152.15 0.0 1152.45 0.8)

Both pins were free within their south region, and the pin placer set them
by the loads of the new netlist. ``flow/top/pins.py`` now places them at the
1.0 centres with fixed shapes of the same size. The floorplan's pins then
differed from 1.0 only in their status (``FIXED`` for ``PLACED``), and the
check passed at both levels:

.. code-block:: text

   cla_partition: frozen against 1.0 pass
   cla_top: frozen against 1.0 pass

The pin placement moved from ``flow/top/pins.tcl`` to ``flow/top/pins.py``
before this run. On the netlist of 1.0 the Python placement gave a
floorplan DEF and database byte for byte equal to the Tcl one.
