..
   ============================================================================
   eco_06_count_status.rst
   Top trial ECO in the count path on the 1.2 top
   ============================================================================

ECO 06: top trial in the count path on 1.2
==========================================

The trial ``eco/count_status`` of runs eco_01 and eco_04 (the stop rule
counts only the pass of the program's last entry: ``iteration_changed``
takes ``changed_q`` only with ``entry_last_q``) was made again on the 1.2
top, which has drivers at every SRAM input pin (run top_16). The patch set,
the planner and the spare plan are those of eco_04.

First try: build B, count control registers free
------------------------------------------------

On the top of run top_16, build B (commit b5ac1fb), ``make
eco-count_status`` stopped in its timing on placement estimates:

.. code-block:: text

   timing: FAIL func limit on estimates at spare_count_control_4_0_buf_8_1/A:  0.500  0.625  -0.125 (VIOLATED)
   timing: FAIL func limit on estimates at load_slew1954/A:                    0.500  0.625  -0.125 (VIOLATED)
   timing: FAIL func limit on estimates at u_count_sum.iteration_changed$_DFFE_PP0P_/Q:  0.500  0.625  -0.125 (VIOLATED)
   eco: timing func on estimates failed

The planner had noted it: "u_count_sum.iteration_changed: the nearest free
buf_8 (spare_count_control_4_0_buf_8_1, 164 um) still leaves 54.7 fF on its
driver against 29.2 fF", and the same for ``_05330_`` (122 um, 35.2 fF
against 23.7 fF). Its nand2 stood 302.6 um from its place. Cause: in that
build the incremental placement after the chain stitching had moved
``iteration_changed`` to (1131, 1991) um, 135 um and more from every count
control cluster, and ``valid_q`` into C1; the clusters had been anchored on
the first placement, as in 1.1. The count control reach was 269.7 um, against
33.9 um in 1.1.

Fix (commit 6c589ff): the eleven count control registers stay fixed through
the incremental placement (Ribes-CLA top floorplan, section 11.2). The
count control reach is then 21.3 um.

Plan on the 1.2 top
-------------------

On the top of the release commit d8ceb92, ``make eco-count_status``
compared 8,202 endpoints, found one changed
(``u_count_sum.iteration_changed$_DFFE_PP0P_/D``) and mapped its cone of two
gates onto three spares of the cluster among its registers, with one spare
``buf_8`` on ``u_count_sum.entry_last_q`` (53.8 fF on a sdfxtp_1 of 26.1 fF
reach; 17.4 fF left on the register). No planner note.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance
   * - ``spare_count_control_2_0_o21ai_1_0``
     - remapped o21ai, drives the changed register's D
     - 12.6 um
   * - ``spare_count_control_2_0_nor2_1_0``
     - remapped nor2
     - 5.8 um
   * - ``spare_count_control_2_0_nand2_1_0``
     - remapped nand2
     - 12.5 um
   * - ``spare_count_control_1_0_buf_8_0``
     - buffer of ``u_count_sum.entry_last_q`` toward the nand2
     - 11.9 um

The old gates ``_09787_`` (o21ai_0) and ``_09789_`` (nand2_1) are dead and
stay placed with their inputs on the nearest tie. Thirteen nets were routed
again with every other wire held, 1,250 um in all (the buffered
``entry_last_q`` branch 253 um of it), with no router violation, no antenna
violation and no difference outside the changed nets. The layers drawn on
are li1 (the enclosures of mcon vias at cell pins), mcon, met1, via, met2,
via2, met3, via3 and met4.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, estimates
     - Setup, extracted
     - Hold, estimates
     - Hold, extracted
   * - func, ss
     - +7.439 ns
     - +7.480 ns
     - +1.188 ns
     - +1.232 ns
   * - func, ff
     - +10.344 ns
     - +10.405 ns
     - +0.345 ns
     - +0.346 ns
   * - shift, ss
     - +35.439 ns
     - +35.480 ns
     - +1.188 ns
     - +1.232 ns
   * - shift, ff
     - +38.344 ns
     - +38.405 ns
     - +0.345 ns
     - +0.346 ns

Slew, load and fanout on the 74 pins of the changed nets: 0 over in every
session. On placement estimates the whole design reads -0.153 ns of setup
at ss, from paths that the change does not touch; after extraction it reads
+0.034 ns in the stage's own session.

Sign-off
--------

``make trial-count_status`` ran ``signoff run signoff/eco_count_status.toml
--record`` in the project's checkout on the flow of the
release commit d8ceb92, with the locked limits, equivalence to the copy's
netlist, the ``[frozen]`` table against the 1.2 top and the goals of no
cell added, removed, moved or resized:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 382 s
   base_layers 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
   PASS  drc          3 of 3 items passed, 2308 s
   figures: ... power_mw=133.1 period_ns=12 setup_slack_ns=0.32755 hold_slack_ns=0.13142 ...
   SIGNOFF PASS eco-count_status: 31 passed; not applicable: rebuilt, faults, record

The lock check passed. The project's checks then passed on the changed
layout: flat timing (setup +0.717 ns at ss, hold +0.131 ns at ff, both
modes), insertion delay 4.537 to 5.004 ns at ss, skew 0.466 ns with all six
clock windows met, the read register margin at ff 0.080 to 0.087 ns beyond
the check with the shared tree credited, and the read latency of five edges
for every bank and partition word.

Verdict: pass. The top rehearsal of release 1.2 is closed; its first try
on build B failed and is recorded above.
