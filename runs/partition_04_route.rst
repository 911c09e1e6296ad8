..
   ============================================================================
   partition_04_route.rst
   Partition global and detailed route, and the ECO pass
   ============================================================================

Partition 04: routing and ECO
=============================

The route stage reads the tree stage's database (``4_cts.odb``) with both
corners, routes on met1 to met4 with the clock trunks on met3 and met4,
and is judged at global route first. The first global routes, on the
database before the port buffers of run 05, took the capacity reductions
that are usual on sky130hd tiles (0.6, 0.45, 0.2 and 0.15 on met1 to met4).
They ended 5,697 tracks over the reduced capacity on 3,379 gcell edges,
many of them along the south edge, where the port pins enter. The stage
therefore routes on the full track capacity, which ends with no overflow.
The settings compare as follows.

.. list-table::
   :header-rows: 1

   * - Capacity reduction, met1 to met4
     - Overflow after the last round (tracks)
     - Detailed route
   * - 0.6, 0.45, 0.2, 0.15
     - 5,697
     - clean after 6 rounds
   * - 0.2 on every layer
     - 295
     - not run
   * - none (kept)
     - 0
     - clean after 6 rounds

On the global routes the slow corner missed setup by 0.241 ns. Repair on
the global routes (setup margin 0.1 ns, hold margin 0.08 ns) resized 646
cells, for 0.219 ns. ``repair_antennas`` with a ratio margin of 30% found
20 violations on the global routes, and the detailed route cured 108 more
nets with 134 metal bridges and 9 diodes. ``check_antennas`` then finds
none, and the router's own check ends at 0 violations. Fill cells go in
after the detailed route. The stage runs in 24 s on 4 threads.

The ECO stage extracts the routed database with the kit's maximum RC rules
for the slow corner and minimum RC rules for the fast one, and repairs only
if setup, hold, slew, load or fanout fail. Nothing failed, so
``final.odb``, ``final.def`` and ``final.v`` are the routed design as it
stands. The slack of each step is given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - Global routes, before repair
     - -0.241
     - 0.399
     - 1.157
     - 0.081
   * - Global routes, repaired
     - 0.219
     - 0.399
     - 1.153
     - 0.084
   * - Extracted, ECO stage
     - 0.296
     - 0.415
     - 1.224
     - 0.083

The design holds 120,089 um2 of cells in a core of 220,361 um2 (56.1%),
with 584 mm of signal wire. The ECO's repair branch (incremental global
route, repair, rerouting of the touched nets, fill) did not run in the
flow as it stands. Forced once in a scratch copy, on an earlier routed
database, it added 3 hold buffers, rerouted 8 nets and the 67 nets that the
new antenna bridges touched, and ended with no router or antenna violation
and the same slack. Its result was not signed off.
