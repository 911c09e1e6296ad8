..
   ============================================================================
   top_07_signoff_decks.rst
   Sign-off DRC and LVS of the top GDS
   ============================================================================

Top 07: sign-off DRC and LVS
============================

The decks group (drc, lvs) was run on ``final.gds`` of the top, which holds
the routed top, four placed ``cla_partition`` instances from the
partition's own GDS and eight SRAMs. The partitions count as black boxes,
since their own run passed DRC and LVS on the same GDS, and the SRAMs as
the kit's black boxes. The first run passed DRC and failed one LVS item.

::

   fail gds/macros: 1 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8

The SRAM cell in the GDS held only the shapes of its LEF (pins and
obstructions, no subcell), because the SRAM's LEF names no ``FOREIGN``
cell and KLayout's DEF reader then draws the LEF outline. The GDS stage now
takes the layout of every macro from the given GDS files, and the second
run passed both checks, as did the run on the final layout with the read
registers' own clock trees.

.. list-table::
   :header-rows: 1

   * - Run
     - DRC
     - LVS
   * - First, SRAMs as LEF outlines
     - pass
     - 9 of 10 items, SRAM layout differs
   * - Every macro from its GDS (kept)
     - pass
     - 11 of 11 items

DRC takes 29 minutes on one core (KLayout's ``sky130A_mr.drc``) and LVS 16
minutes (Magic extraction), side by side. Density was not checked, and no
fill shapes were added to the GDS.
