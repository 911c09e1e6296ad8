..
   ============================================================================
   eco_03_spare_demand.rst
   ECO built to need more spares than the partition holds
   ============================================================================

ECO 03: a change that needs too many spares
===========================================

The change ``eco/spare_demand`` feeds the partition's count tree with the
inverted results (``count_bits = count_select ? row_changed : ~row_result``).
Every adder of the tree then changes, far beyond what the spares can hold.
``make eco-spare_demand`` on release 1.1 stopped at the plan, as it must:

.. code-block:: text

   eco: plan FAILED in 39 s
       eco: 40 changed endpoints, cone 576 gates, remap 1 gives 1099 cells
       eco: no free spare nor2_1 within 96.6 um of u_popcount.group_count[0][1]$_DFF_P_/D (nearest 98 um)
   eco: plan failed

The cone of 576 gates maps to 1,099 spare-kind cells against 272 spares in
the partition, and the first cell that found no free spare within the
level's reach stopped the stage. Nothing was written to the database. The
change is kept as the failing case of the ECO flow and has no sign-off
configuration.
