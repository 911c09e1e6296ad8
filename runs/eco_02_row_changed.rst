..
   ============================================================================
   eco_02_row_changed.rst
   Partition trial ECO on a spare flop and two gates
   ============================================================================

ECO 02: partition trial
=======================

The trial ``eco/row_changed`` qualifies the partition's ``count_changed``
flag by the row's count window, one stage ahead of ``count_valid``, through
a new register ``count_window`` and an AND gate. The count sums read the flag
only with ``count_valid``, so nothing changes at the ports, and the patch
holds the RTL alone: the copy's model gives the released cases again. The
change holds in all four instances, since they share the layout.

``make eco-row_changed`` on the 1.1 partition compared 3,576 endpoints and
found one changed, plus one new register. The cone of two gates was mapped
onto spares of the count tree's first cluster:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance
   * - ``spare_count_tree_0_sdfxtp_1_0``
     - new register ``count_window``, already clocked, balanced and scanned
     - 22.7 um
   * - ``spare_count_tree_0_nand2_1_0``
     - AND gate, first half
     - 10.6 um
   * - ``spare_count_tree_0_inv_2_0``
     - AND gate, second half
     - 12.0 um

No gate was left dead. Six nets were routed again with every other wire
held, on met1 to met4 and their vias (masks mcon, met1, via, met2, via2,
met3, via3 and met4), 215 um in all, with no router violation. The spare
flop keeps its clock and scan connections, so the tree and the chains are
untouched. The changed endpoint ``count_changed`` has the slacks below.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, estimates
     - Setup, extracted
     - Hold, estimates
     - Hold, extracted
   * - func, ss
     - +10.274 ns
     - +10.223 ns
     - +0.937 ns
     - +0.962 ns
   * - func, ff
     - +11.212 ns
     - +11.207 ns
     - +0.268 ns
     - +0.270 ns
   * - shift, ff
     - +39.212 ns
     - +39.207 ns
     - +0.268 ns
     - +0.270 ns

The hold slack of the new path at the fast corner is +0.27 ns in both
modes, with no delay cell needed (DR-22). The whole run of
``signoff run signoff/eco_row_changed.toml --record`` passed, with the
equivalence to the copy's netlist and the ``[frozen]`` table:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 81 s
   base_layers 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
   SIGNOFF PASS eco-row_changed: 29 passed

The first form of this trial, a register that held the changed flag through
a pass, failed the bench's ``test=stop_rule`` (the status word gave 2
iterations for 1): the held flag of one iteration leaked into the first row
of the next. It was replaced before any sign-off passed.

The released 1.1 top was then judged with the changed partition's views
and GDS (``signoff/eco_row_changed_top.toml``). No top stage ran again: the
top's DEF is the released one byte for byte, and only its GDS was merged
again with the changed partition's GDS. The whole run passed 30 checks,
equivalence, timing, DRC and LVS among them, and failed only on its
``[frozen]`` table:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself
   figures: setup_slack_ns=0.4064 hold_slack_ns=0.12596 power_mw=131.61
   SIGNOFF FAIL eco-row_changed-top (not signed off): 30 passed; failed: frozen

The check takes no start equal to the layout that it judges, and the
layout here is the released one, so the table was taken out of that
configuration. The whole run without it then passed:

.. code-block:: text

   figures: setup_slack_ns=0.4064 hold_slack_ns=0.12596 power_mw=131.61
   SIGNOFF PASS eco-row_changed-top: 30 passed; not applicable: frozen, rebuilt, faults, record

On the same layouts the project's checks passed at both levels: flat
timing (setup +0.763 ns at ss, hold +0.126 ns at ff), skew 0.465 ns with
every clock window met, the read register margin 0.080 ns beyond the check,
and the read latency of every bank.
