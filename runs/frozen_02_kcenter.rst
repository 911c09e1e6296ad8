..
   ============================================================================
   frozen_02_kcenter.rst
   Pins, pin order and outline against 1.0 after the top's new spare plan
   ============================================================================

Frozen 02: 1.1 against 1.0 after the top's new spare plan
=========================================================

``make frozen-1.0`` ran on commit fb28960 after the top was rebuilt with
its spare clusters placed by k-center (run top_15). The 1.0 worktree of run
frozen_01 was up to date, so 1.0 was not built again. The sign-off's
``frozen`` check held both levels of this checkout to 1.0:

.. code-block:: text

   cla_partition: frozen against 1.0 pass (log build/signoff_frozen/cla_partition.log)
   cla_top: frozen against 1.0 pass (log build/signoff_frozen/cla_top.log)

The pins, pin order and outline of both levels are those of 1.0.
