..
   ============================================================================
   eco_12_rehearsals_1_5.rst
   Metal-only rehearsals on the 1.5 top
   ============================================================================

ECO 12: the rehearsals on the 1.5 top
=====================================

The two rehearsals of a metal-only change were run on the 1.5 top of run
top_21 with the metal-only stage of run eco_11. The count change on the
top is made by its ECO stage once it is planned with ``--narrow``, but its
whole sign-off run was not run in this session. The partition change stops
in its plan. ``make trial-count_status`` and ``make trial-row_changed``
therefore stay open.

1. Count path change on the top
-------------------------------

``make eco-count_status`` maps the change's cone of two gates onto four
spare cells of the count control clusters. Every net that the change reads
now lies within reach (``make readable-nets``: 53 of 53), and no changed
pin is walled in. The plan refuses the change on one new net, driven by a
size-1 spare gate:

.. code-block:: text

   eco: refused: eco_count_status_n2 carries 14.1 fF at its driver spare_count_control_4_0_nor2_1_0/Y (nor2_1) against 12.2 fF of room, with the nearest free buf_8 (spare_count_control_4_0_buf_8_1, 19 um) taking 1 of its pins
   eco: the plan refuses the change (1 reasons, build/eco/count_status/walls.rpt)

With ``--chain`` the planner finds no chain of free ``buf_8`` that carries
the net (66.6 fF by the chain's model against 12.2 fF). With ``--narrow``,
which mends the changed register at the input pin of its base gate instead
of remaking its net, the cone takes one gate and three cells, and the stage
is made on the release commit's top (f4f91d8):

.. code-block:: text

   eco: 1 changed endpoints of 8212, 0 new registers, cone 1 gates, 3 remapped cells in 1 remaps, 1 dead gates, 14 nets changed, 53.3 s
   freed nets over their allowance                0
   nets over an antenna rule                      0
   timing: func slew, load and fanout on extracted, 99 pins of changed nets, 0 over
   timing: shift slew, load and fanout on extracted, 99 pins of changed nets, 0 over
   eco: count_status applied on 6 spares, 14 nets rerouted on li1, mcon, met1, met2, met3, met4, via, via2, via3

``flow/eco/eco.mk`` now gives the change ``--narrow``. On 1.4 the same
plan refused six nets (run eco_11), four of them the nets that the eco_10
trial extracted over 0.5 ns, so the drivers sized for likely reads and the
clusters by plan removed five of the six causes. What is left is the drive
of the spare gate itself: the mix has one gate of each kind a cluster at
size 1, and the wire model (1.25 x 1.33 of the estimate) leaves such a
gate about 30 um of wire.

2. Row change in the partition
------------------------------

``make eco-row_changed`` applies its change to the partition, whose base
is that of 1.2 byte for byte, where the same change passed its whole
sign-off run (run eco_07). The plan now refuses it:

.. code-block:: text

   eco: refused: count_pipeline[0] carries 33.8 fF at its driver count_pipeline[0]$_SDFF_PP0_/Q (sdfxtp_1) against 26.1 fF of room, with the nearest free buf_8 (spare_count_tree_0_buf_8_0, 45 um) taking 1 of its pins

The wire model was measured on the top, in the spine at the count control
spares (run eco_11), and the same ratio and detour are applied to the
partition, whose routes are short and whose rehearsal routed and passed
with the earlier estimate. No ratio has been measured on the partition, so
the refusal is kept and the rehearsal is listed as open.

3. Seeded checks
----------------

``make eco-seeded`` names nets, pins and spares of the 1.4 top, so it runs
on the 1.4 rebuild (``make release-1.4``). Every case came out as
expected:

.. code-block:: text

   case wire model: as expected, the old estimate refuses _05293_ u_count_sum.iteration_changed, the wire model also eco_count_status_n4 net4313 u_count_sum.changed_q u_count_sum.entry_last_q
   case walls, no room: as expected, net1808 round _06382_/B: refused, its route of 526 um by the wire model exceeds the 326 um that load_slew1808/X (buf_4) can drive within 0.40 ns, and no free buf_8 splits it within both allowances
   case walls, partition input: as expected, net1701 round load_slew4580/X: refused, it reaches the partition input u_partition_0/xbar_rd_data[30]
   case walls, room: as expected, _01860_ round _06382_/B: freed
   case allowance, tight: as expected, the stage fails
   case allowance, loose: as expected, the route passes
   case antenna, no diode: as expected, OpenROAD's check on the seeded 200 um stub
   case antenna, diode routed: as expected, the route with spare_bank_5_0_diode_2_0 on eco_seeded_antenna, 0 nets over a rule

Run on the 1.5 top, the same names point at other nets, and the partition
input case then refused ``net1808`` for the partition input it reaches
rather than for its length.

4. Open
-------

- ``make trial-count_status``: the ECO stage is made with ``--narrow``, but
  its whole sign-off run (``signoff/eco_count_status.toml``) was not run,
  since the release run took the session's last sign-off slot. Without
  ``--narrow`` the plan refuses it (a size-1 spare gate beyond its room).
- ``make trial-row_changed`` stops in its plan: the top's wire model
  refuses a partition change that passed on 1.2.
- No rehearsal on the 1.5 top freed a held net or needed a diode, so the
  walled-pin rules, the allowance after the route and the spare diode were
  seen only on the seeded cases of the 1.4 rebuild.
