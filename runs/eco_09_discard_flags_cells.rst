..
   ============================================================================
   eco_09_discard_flags_cells.rst
   The discard flags as an all-layer change on the 1.2 top
   ============================================================================

ECO 09: discard flags as an all-layer change on 1.2
===================================================

The metal-only trial of the discard flags stopped because no spare of the
1.2 top can read ``header_kind[3]`` within the slew limit (run eco_08). The
same patch set ``eco/discard_flags`` was therefore made as an all-layer
change: ``make cells-discard_flags`` synthesizes the patched copy with the
top's 1.2 script and settings, finds the changed cone against the 1.2
netlist, maps it onto new library cells in free sites of the released 1.2
top (DEF ``e857f8ff...``), and routes only the new nets and the 1.2 nets that
gain, lose or give up a site. No 1.2 cell is moved, removed or resized, the
448 top spares stay free, and the partition is that of 1.2. The run was made
at commit fd34db4 and judged by ``signoff run
signoff/eco_discard_flags.toml --record``.

Netlist
-------

The comparison and the narrowing are those of the metal-only planner: 16
changed endpoints (bits 9 and 10 of the 8 FIFO entries) are mended at an
input pin of their 1.2 gate, which then reads one of two new nets. The cone
of 22 gates is remapped onto library cells that drive at least 20 fF within
the planner's 0.40 ns slew target at ss, since the area map gave
``nor4_1`` and ``o21ai_0``, which drive 3.0 and 5.6 fF there. The remap gave
21 cells. The four new registers are library scan flip-flops, the scan
kinds of the copy's own flip-flops: ``sdfrtp_1`` for the live line flag,
``sdfstp_1`` for the live configuration flag (held inverted), and
``sdfxtp_1`` for the two held flags, which need no reset.

Placement
---------

Every new cell goes into the nearest free site that the site finder
(``flow/eco/sites.py``) accepts: its sites hold only fill, and no wire or via
of a 1.2 signal net lies on li1, mcon, met1 or via1 within 0.14 um of its
outline, and each signal pin has a met2 track over it, or one pitch beside
it, that no 1.2 met2, via1 or via2 covers. Around the parser's header decode
almost every site is crossed, and the nearest clear one for a flip-flop is
46 um off. There a site that at most four 1.2 nets cross, none of them a
clock or tie net, is taken when no clear site lies within 15 um, and those
nets are routed again as changed nets and timed. 29 cells stand on such
sites, crossed by 66 nets of 1.2.

The live flags stand beside ``header_kind[3]`` at (532, 1227) and (534,
1224) um, on ``clknet_leaf_1_clknet_registers_1_4_wire_3``, the leaf of
``header_kind[3]``. The held flags stand beside the FIFO storage of their
bits at (2048, 1221) and (2174, 1202) um, on the leaves of
``storage[0][9]`` and ``storage[0][10]``. Each leaf was taken from the
nearest 1.2 flip-flop whose clock is proved equal to the new register's
clock in the reference netlist, so no leaf under a clock gate such as
``u_packer_gate`` can serve (DR-34). No tree cell was added, moved or
resized.

The plan places each gate differently from the plan's wording. Placed beside
the driver of the weakest 1.2 net it reads, the two next-state gates of the
held flags went beside the sequencer's ``program_start`` driver, 1.3 mm from
their flip-flops, and the plan needed 97 cells with three long nets for each
held flag. Each gate now stands at the centre of the pins it joins, and a
register's own next-state gate beside the register. A 1.2 net read by a new
cell away from its driver is read through a ``buf_2`` tap (1.7 fF) within
15 um of its driver, or of the driver of a net proved equal to it, so that
every read 1.2 net keeps its slew. The reviewed case ``_01031_`` (DR-37,
13.2 fF of room) is read by ``eco_discard_flags_g12`` through tap
``eco_discard_flags_b3``, 5.4 um from its ``a21oi_1``. Long nets go
through chains of ``buf_12``, each stage planned within 0.85 of its reach at
the 0.40 ns target.

The spare list of the changed top (``scripts/spare_list.py``, which ``make
spare-lists`` runs, on the changed top's DEF) gives the same 420 spares and
28 ties of 1.2 at the same places, all fixed and unsized, with the reach of
598.0 um over 3,336 registers; its list equals that of 1.2 but for the
header line that names the DEF. No spare was used.

The fill under the new cells (172 cells, 146 of them ``fill_8``) is the
only removal. The sites that the new cells leave over are filled again with
165 fill cells, so no site is left empty (DR-39). ``runs/eco_09_lists.rst``
lists every new cell with its place, the fill removed and every routed net.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Cells
     - Kinds
   * - Logic
     - 21
     - a21o_1 (3), a22o_1 (2), and4_1, and4b_1, inv_1, nand2_1 (3), nor2_2 (2), o211a_1, o21a_1 (2),
       o21ba_1, or3_1, or3b_2, or4_1 (2)
   * - Register
     - 4
     - sdfrtp_1, sdfstp_1, sdfxtp_1 (2)
   * - Buffer
     - 51
     - buf_12 (38) in chains, buf_2 (13) as taps
   * - Hold, antenna
     - 0
     - none needed (below)
   * - Fill
     - 165 added, 172 removed
     - fill_1, fill_2, fill_4 added; fill_8 (146), fill_4, fill_2, fill_1 removed

Scan
----

Each new flip-flop enters a chain between the nearest 1.2 chain flop and the
cell that drove that flop's scan input. All four landed in chain 0, whose
band holds the parser and the FIFO (DR-38):

.. list-table::
   :header-rows: 1

   * - Chain
     - 1.2 length
     - 1.3 length
   * - 0
     - 2,578
     - 2,582
   * - 1
     - 2,582
     - 2,582
   * - 2
     - 2,578
     - 2,578
   * - 3
     - 2,582
     - 2,582

The longest chain stays at 2,582. The gate-level shift simulation passes on
every chain of the changed top (``make scan-shift`` with the changed top's
netlist, seed 1).

Route
-----

The route of the metal-only flow serves unchanged in its method: every net
but the changed ones is made special with its wires, the changed nets are
routed in that scratch design, and their wiring is spliced back. A router
marker with a new cell among its sources now counts as a violation (DR-35),
and the contact repair of the ``sdfstp_1`` set pin (DR-27) runs after the
route on the changed nets (DR-36).

The first round missed the 0.45 ns slew bound that the stage holds (the top's
repair stage holds it too, since sign-off's extraction reads 5 to 9%
higher) on two 1.2 nets that a new cell's site had crossed and that were
routed longer:

.. code-block:: text

   eco: timing func 1: 8 failures, 2 nets over the slew bound
   eco: round 1 misses the slew bound: refused to sites _00892_ net28, tapped none
   eco: timing func 2: 0 failures, 0 nets over the slew bound
   eco: timing shift 2: 0 failures, 0 nets over the slew bound

The second round, with those two nets refused to sites, passed:

.. code-block:: text

   router violations on changed nets after route  0
   router violations in the check session         0
   changed wires inside a held rule spacing       0
   placement faults in the check session          0
   cells added, moved or resized by the route     0
   nets routed again off hidden cell contacts     0
   router contacts left on hidden cell contacts   0
   changed nets open or unrouted                  0
   differences outside the changed nets           0
   changed nets over an antenna rule              0

182 nets were routed: 76 new, 66 of 1.2 crossed by a new cell's site, and 40
of 1.2 that gained or lost a pin (among them the four clock leaves, the
reset and scan enable nets of the new flip-flops, and the split scan nets).
No net broke an antenna rule, so no diode was added, and no hold repair was
needed.

Timing
------

The stage's own timing, on its extraction of the changed top, at both
corners:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, design
     - Hold, design
     - Setup, changed endpoints
     - Hold, changed endpoints
   * - func, ss
     - 0.035
     - 0.605
     - 3.545
     - 1.310
   * - func, ff
     - 2.309
     - 0.146
     - 9.038
     - 0.366
   * - shift, ss
     - 6.035
     - 0.605
     - 31.545
     - 1.310
   * - shift, ff
     - 8.309
     - 0.146
     - 37.038
     - 0.366

The clock figures of the changed top, from the same extraction as the 1.2
top's last stage, move by at most 3 ps:

.. code-block:: text

   late edge with derate             min      max   spread
   slow register                   4.554    4.956    0.402
   slow macro                      4.766    4.989    0.223
   slow both levels                4.554    4.989    0.435
   fast register                   1.686    1.842    0.157
   fast both levels                1.686    1.885    0.199
   read register margin at worst 0.130 ns (1.2: 0.130 ns)

Sign-off
--------

``signoff run signoff/eco_discard_flags.toml --record`` judged the changed
top with the locked top limits and the top's common settings, the patched
copy's design, bench, coverage and mutants, the equivalence check against
the copy's synthesis with the top's 1.2 script and the RTL check against the
copy's RTL. Its ``[frozen]`` table keeps ``placement``, ``pins``,
``pin_order`` and ``outline`` of the released 1.2 top. The check does not
count fill, so the fill under new cells needs no ``except`` entry. The run
passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 63 s
   PASS  rtl          6 of 6 items passed, 134 s
   PASS  gatesim      24 of 24 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 207 s
   PASS  clocks       10 of 10 items passed, 282 s
   PASS  frozen       4 of 4 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  routing      5 of 5 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS eco-discard_flags: 31 passed; not applicable: rebuilt, faults, record

The equivalence and RTL checks compare every register with its clock, so a
new flip-flop on a gated leaf would fail them (DR-34), and the bench's runs
on the final netlist (``gatesim``) include the 15 discard checks. DRC and
LVS cover the sites under 1.2 wiring (DR-35) and the set-pin contact
(DR-36). The figures against the released 1.2 top (run signoff_05) are
listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (signoff_05)
     - 1.3 change (eco_09)
   * - Setup slack, ss
     - +0.327 ns
     - +0.329 ns
   * - Hold slack, ff
     - +0.131 ns
     - +0.131 ns
   * - Timed endpoints
     - 15,917
     - 15,935
   * - Synthesized cells
     - 7,830
     - 7,855
   * - Cell area
     - 248,397 um2
     - 249,492 um2
   * - Wire length
     - 2,625,730 um
     - 2,645,270 um
   * - Power at ss
     - 133.1 mW
     - 133.2 mW
   * - Cells added, removed, moved, resized
     -
     - 76, 0, 0, 0 (fill aside)
   * - Nets routed
     -
     - 182
   * - Coverage, lines and branches
     - 99.7% / 99.5%
     - 99.7% / 99.5%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 0, 10 and 93, as in 1.2)

The stage reran from its committed scripts at commit e973a20 and gave the
same DEF, GDS and reference netlist byte for byte (DEF ``3d8671b0...``, GDS
``8f459127...``).

Project checks
--------------

The project's checks ran on the changed top with the sign-off run's
parasitics (``make checks-1.3``, ``check-floorplan-final-1.3``,
``check-handoff-sdc-1.3`` and ``check-handoff-1.3``):

.. code-block:: text

   PASS func ss_100C_1v60 setup: WNS 0.705 ns, TNS 0.000 ns
   PASS func ff_n40C_1v95 hold: WNS 0.131 ns, TNS 0.000 ns
   PASS ss_100C_1v60 skew across both levels: 0.467 ns over 10340 pins, 4.537 to 5.004 ns, mean 4.823 ns (at most 0.7)
   PASS ff_n40C_1v95 bank 3 read registers: clock 1.748 + hold -0.038 <= clk1 1.675 - 0.05 ns, margin 0.080 ns at u_bank_3.read_data[31]$_DFFE_PP_ with the shared tree credited (-0.085 ns without)
   PASS read latency: 5 edges from address issue for every bank and partition word
   PASS func ss_100C_1v60: worst SRAM input slew 0.044 ns at u_bank_2.u_sram.u_macro/din0[1], 0 pins over the limit of 0.06 ns
   PASS scan shift: every chain at 25 MHz, seed 1
   PASS scan_chains      4 chains of 858/854/854/854 flops, 0 scan flops off every chain, through partitions 0123 0123 0123 0123
   PASS hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps

The six clock windows hold, the clock slew at tt is 120.9 ps at worst
(sign-off ``clocks``, at most 150 ps; 121 ps in 1.2), the insertion check
passes at ss, tt and ff (``make insertion-corners`` on the changed top), and
the reset simulation finds no control output unknown after reset.

Not run here
------------

``make signoff`` from a clean clone belongs to the release run. No antenna
diode or hold cell was needed, so neither is inserted by the flow: it stops
on a routed net over an antenna rule or on a hold miss (DR-31 stays open for
both flows). The plan's placement of gates differs from the plan's wording,
as given under Placement.
