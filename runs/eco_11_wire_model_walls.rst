..
   ============================================================================
   eco_11_wire_model_walls.rst
   Wire model, walls and antennas of the metal-only ECO stage
   ============================================================================

ECO 11: wire model, walls and antennas of the metal-only stage
==============================================================

On the 1.4 top the count change of run eco_10 stopped at the global route,
a trial that freed the walling nets left nine nets over the 0.5 ns limit,
and the plan's check on placement estimates had passed four of them. The
metal-only stage now plans with a measured wire model and refuses what it
cannot make within the limit, frees a walling net only where its driver has
room, holds a freed net to its allowance, checks antennas with OpenROAD's
check and wires a spare diode to a changed net over a rule. The 1.4 top
itself is unchanged.

1. Wire model
-------------

The planner used to take a net's wire as its half-perimeter at 0.2 fF/um.
The routed length and the extracted capacitance were measured with
``flow/eco/wire_model.py`` on the nets whose pins are all on cells, against
the Manhattan tree of their cell places. The data sets are listed below.

.. list-table::
   :header-rows: 1

   * - Nets
     - Extraction
     - fF a routed um (ratio to 0.2)
     - Routed over tree, sum (median, 90%)
   * - 1.4 top, 12,604 nets
     - OpenROAD
     - 0.171 (0.86)
     - 1.05 (1.00, 1.19)
   * - 1.4 top, spine at the count control spares, 912 nets
     - OpenROAD
     - 0.221 (1.11)
     - 1.07 (0.99, 1.34)
   * - the same 912 nets
     - the stage's
     - 0.250 (1.25)
     - as above
   * - count change on 1.4, 18 changed nets, 66 held nets freed
     - OpenROAD
     - 0.225 (1.13)
     - 1.33 (1.16, 1.79)
   * - the 65 freed nets of that route
     - OpenROAD
     - 0.218 (1.09)
     - 1.52 (1.23, 2.13)
   * - count change on 1.2 (run eco_06), 11 nets
     - the stage's
     - 0.208 (1.04)
     - 1.03 (1.03, 1.14)

The route of the count change on 1.4 freed the held nets that the global
route's congested gcells named round the changed pins, in four rounds, and
left 147 router violations, so it was measured and not kept. The stage's
own extraction reads the spine 13% above OpenROAD's. The planner therefore
takes 0.25 fF a routed um (``--wire-ratio 1.25``) and a route 1.33 times the
Manhattan tree (``--detour 1.33``). The changed nets of the 1.4 route
extracted at a median 1.64 times the old estimate, and the model gives 1.66
times the tree.

2. The count change on 1.4
--------------------------

``make eco-count_status`` now stops in its plan, before any edit:

.. code-block:: text

   eco: refused: _05293_ carries 30.7 fF at its driver _09772_/Y (nand3_1) against 14.9 fF of room, with the nearest free buf_8 (spare_count_control_1_0_buf_8_1, 33 um) taking 1 of its pins
   eco: refused: u_count_sum.iteration_changed carries 60.2 fF at its driver u_count_sum.iteration_changed$_DFFE_PP0P_/Q (sdfrtp_1) against 29.2 fF of room, with the nearest free buf_8 (spare_count_control_3_0_buf_8_1, 87 um) taking 2 of its pins
   eco: the plan refuses the change for 6 reasons

Each refused net is listed below with the old estimate, the wire model and
the worst slew that the trial of run eco_10 extracted.

.. list-table::
   :header-rows: 1

   * - Net
     - Old estimate
     - Wire model
     - Room at 0.40 ns
     - Trial, extracted
   * - ``_05293_``
     - 22.1 fF, noted and passed
     - 30.7 fF
     - 14.9 fF
     - 0.663 ns
   * - ``u_count_sum.iteration_changed``
     - 41.2 fF, noted and passed
     - 60.2 fF
     - 29.2 fF
     - 0.762 ns
   * - ``net4313``
     - within reach
     - 144.1 fF
     - 126.6 fF
     - 0.762 ns
   * - ``u_count_sum.entry_last_q``
     - within reach
     - 54.6 fF
     - 49.6 fF
     - 0.541 ns
   * - ``u_count_sum.changed_q``
     - within reach
     - 102.8 fF
     - 49.6 fF
     - under 0.5 ns
   * - ``eco_count_status_n4``
     - 9.1 fF
     - 10.7 fF
     - 10.5 fF
     - under 0.5 ns

Every net that the trial extracted over the limit is refused, and two that
it did not are refused too. No pin of the change is walled in by the access
rule of section 3, so the plan frees nothing. The change waits for the 1.5
top, whose clusters have more room and stronger drivers.

3. Walls
--------

``flow/eco/walls.py`` gives two rules. Before the route, a pin of a changed
net is walled in when none of its access points is open: an mcon variant's
met1 pad that keeps its spacing from every held shape (rule spacing on a
non-default rule's wires), with a via1 variant or a one-pitch met1 run out
of it. Its walls are the nets that close its cheapest point. On 666 pins of
randomly drawn spine nets of the released top, whose own wires were
removed, the rule found 2 pins walled that the router had reached, and none
of the count change's 131 pins. After a global route that overflows, the
pins of changed nets in the named gcells are walled in by the held signal
nets within 1 um, the stage plans again with them, and it does so for up to
three rounds. With the planner's model relaxed (``--wire-ratio 0.5 --detour
1``) to reach the route, the first round overflowed in 9 gcells, the
walls rule named 56 pairs of a pin and a held net, and the second plan
freed most of those nets and refused the change because the clock net
``_00856_`` walls in ``spare_count_control_1_0_nand2_1_0/A``.

A walling net is freed where its driver can drive the larger of its
released length and the model's length within 0.40 ns. Of the nets within
1 um of the two pins that the router named in run eco_10, the model refuses
``net3053`` (408 um against 326 um), which the trial freed and extracted at
0.594 ns, and ``net4375`` (698 um against 557 um), extracted there at
0.548 ns. ``_01835_`` is refused by 214 um against 202 um, and routed
again alone on the released top it took 334 um, twice its released
166 um.

4. Antennas
-----------

The antenna check is OpenROAD's ``check_antennas`` over every net of the
spliced DEF. The router breaks long runs with vias, and the seeded routes
of this run kept to every rule, from a spare 200 um away and from an SRAM
output, whose LEF gives no diffusion. The 1.4 route of section 1 had six
freed nets over a rule by the router's own check. A seeded 200 um met1
stub on the contact of a spare ``dlygate4sd3_1`` read a side area ratio of
1113.8 against 400, and with the cluster's spare diode wired to the same
contact it passed.

5. Seeded cases
---------------

``make eco-seeded`` runs each check once on the released top and writes
``build/eco/seeded/cases.txt``, in 348 s. Some of its lines follow.

.. code-block:: text

   case walls, partition input: as expected, net1701 round load_slew4580/X: refused, it reaches the partition input u_partition_0/xbar_rd_data[30]
     reroute: failed, freed net _01835_ routed 334.2 um against its allowance of 83.2 um
   case allowance, tight: as expected, the stage fails
     eco_antenna: nets 1, eco_seeded_antenna listed
   case antenna, no diode: as expected, OpenROAD's check on the seeded 200 um stub
     diodes: spare_bank_5_0_diode_2_0 of spare_bank_5_0 on eco_seeded_antenna, 8.8 um from its failing gate
     eco_antenna: nets 0
   case antenna, diode: as expected, OpenROAD's check on the same stub with spare_bank_5_0_diode_2_0 wired to it
   seeded: every case as expected

The outcomes are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Seeded fault
     - Outcome
   * - Wire model
     - the count change planned with ratio 1 and no detour, then with the
       model
     - the first refuses 2 nets, the model 4 more
   * - Walling net without room
     - ``net1808`` and ``net3053`` named as walls of ``_06382_/B`` and
       ``_09781_/B``
     - both refused (526 um against 326 um, 408 um against 326 um)
   * - Net into a partition input
     - ``net1701`` named as a wall of ``load_slew4580/X``
     - refused, it reaches ``u_partition_0/xbar_rd_data[30]``
   * - Walling net with room
     - ``_01860_`` named as a wall of ``_06382_/B``
     - freed
   * - Freed net over its allowance
     - ``_01835_`` routed again alone, allowed half its released length
     - the route fails, 334.2 um against 83.2 um; with three times its
       length it passes
   * - Antenna without a diode
     - a spare buf_8 driving a spare delay gate, and a 200 um stub on the
       gate's contact
     - OpenROAD's check fails the net
   * - Antenna with the diode
     - the same stub, ``spare_bank_5_0_diode_2_0`` taken by
       ``flow/eco/diodes.py`` and wired to the contact
     - the check passes, and the flow's route with the diode is clean

6. Open
-------

- The count change is refused on the 1.4 top. It is to be tried again on
  the 1.5 top.
- The access rule misses what the router met on 1.4: the two pins of run
  eco_10 are open by it, and their route failed on congestion, which only
  the second rule sees. Its 0.3% of false walls was measured on one region.
- Freed nets ran up to twice their released length alone, beyond the
  detour of 1.33. The allowance check catches such a route, but the plan
  does not foresee it.
- No ECO route of this run broke an antenna rule by itself, so the diode
  round was seen only on the seeded stub and in the route after it.
- The relaxed count change of section 3 was not routed to the end, and no
  trial sign-off ran.
