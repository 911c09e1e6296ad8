..
   ============================================================================
   eco_04_count_status.rst
   Top trial ECO in the count path on the k-center spare plan
   ============================================================================

ECO 04: top trial in the count path
===================================

The trial ``eco/count_status`` of run eco_01 (the stop rule counts only the
pass of the program's last entry: ``iteration_changed`` takes ``changed_q``
only with ``entry_last_q``) was made again on the top of commit fb28960.
Two things changed since eco_01:

- The top's spare plan (Ribes-CLA top floorplan, section 11): each group of
  registers is split by k-center, and the count sums' input registers,
  iteration flags and stop-rule registers have five clusters of their own;
  the top's mix has one gate of each kind and two ``buf_8``, for 28
  clusters (448 spares and ties, 2.2% of the top's placed cells).
- The planner estimates each changed net's load from its half-perimeter
  wire and pins against its driver's reach at 0.40 ns of slew at
  ``ss_100C_1v60`` (the slow library's tables), and drives a net beyond
  that reach from an equal base net with room or through a spare ``buf_8``.

The top was rebuilt from global placement with the new plan; the partition
is the one of 1.1 (DEF ``648ba4dd...``, unchanged). The top's pins, pin
order and outline still equal 1.0 (run frozen_02).

Plan
----

``make eco-count_status`` compared 8,202 endpoints, found one changed
(``u_count_sum.iteration_changed$_DFFE_PP0P_/D``), and mapped its cone of
two gates onto three spares of the cluster among its registers. One input,
``u_count_sum.entry_last_q``, comes from a sdfxtp_1 (reach 26.1 fF at the
target); with the new gate about 200 um away its net came to 48.8 fF, so the
planner put a spare ``buf_8`` of the cluster beside that register on it,
which leaves 15.9 fF on the register.

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance
   * - ``spare_count_control_2_0_o21ai_1_0``
     - remapped o21ai, drives the changed register's D
     - 12.5 um
   * - ``spare_count_control_2_0_nor2_1_0``
     - remapped nor2
     - 10.9 um
   * - ``spare_count_control_2_0_nand2_1_0``
     - remapped nand2
     - 14.6 um
   * - ``spare_count_control_1_0_buf_8_0``
     - buffer of ``u_count_sum.entry_last_q`` toward the nand2
     - 20.7 um

The old gates ``_09787_`` (o21ai_1) and ``_09789_`` (nand2_1) are dead and
stay placed with their inputs on the nearest tie; they join the spare list
of the change. Fifteen nets were routed again with every other wire held,
1,164 um in all (the buffered ``entry_last_q`` branch 238 um of it), with
no router violation. The layers drawn on are li1 (the enclosures of mcon
vias at cell pins), mcon, met1, via, met2, via2, met3, via3 and met4, so
these are the masks that change.

Slack of the changed endpoint
-----------------------------

The ECO stage timed the changed endpoint in both modes at both corners, on
placement estimates and again after extraction, and checked slew, load and
fanout on the 78 pins of the changed nets (0 over the limits in every
session).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, estimates
     - Setup, extracted
     - Hold, estimates
     - Hold, extracted
   * - func, ss
     - +7.512 ns
     - +7.358 ns
     - +1.098 ns
     - +1.167 ns
   * - func, ff
     - +10.259 ns
     - +10.304 ns
     - +0.313 ns
     - +0.323 ns
   * - shift, ss
     - +35.512 ns
     - +35.358 ns
     - +1.098 ns
     - +1.167 ns
   * - shift, ff
     - +38.259 ns
     - +38.304 ns
     - +0.313 ns
     - +0.323 ns

No delay cell was needed for hold. On placement estimates the whole design
reads -0.07 ns of setup at ss, from paths that the change does not touch;
the stage judges only the changed endpoints there, and after extraction the
whole design reads +0.128 ns in the stage's own session.

Sign-off
--------

``make trial-count_status`` ran ``signoff run signoff/eco_count_status.toml
--record``, with the locked limits, equivalence to the copy's netlist, the
``[frozen]`` table against the rebuilt top and the goals of no cell added,
removed, moved or resized:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 63 s
   PASS  frozen       4 of 4 items passed, 378 s
   base_layers 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15
   PASS  drc          3 of 3 items passed, 3008 s
   figures: ... power_mw=131.88 period_ns=12 setup_slack_ns=0.34597 hold_slack_ns=0.1328 ...
   SIGNOFF PASS eco-count_status: 31 passed; not applicable: rebuilt, faults, record

The project's checks then passed on the changed layout: flat timing (setup
+0.723 ns at ss, hold +0.133 ns at ff, both modes), insertion delay 4.561
to 4.969 ns at ss, skew 0.407 ns with all six clock windows met, the read
register margin at ff 0.081 to 0.085 ns beyond the check with the shared
tree credited, and the read latency of five edges for every bank and
partition word.

Verdict: pass. The top rehearsal of release 1.1 is closed.
