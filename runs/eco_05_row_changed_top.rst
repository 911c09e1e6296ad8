..
   ============================================================================
   eco_05_row_changed_top.rst
   Partition trial ECO judged again on the rebuilt 1.1 top
   ============================================================================

ECO 05: partition trial on the rebuilt top
==========================================

The top was rebuilt with its spare clusters placed by k-center (run
top_15), so the partition trial of run eco_02 (``eco/row_changed``: a new
register ``count_window`` on a spare flop and an AND gate on two spare
gates, in all four instances) was judged again on that top with ``make
trial-row_changed`` at commit 9eec93c. The partition is the one of 1.1, and
the planner of commit fb28960, which drives long changed nets through spare
buffers, gave the edits of eco_02 line for line: no changed net of this
trial is beyond its driver's reach. The trial's partition DEF and GDS are
those of eco_02 byte for byte:

.. code-block:: text

   build/eco/row_changed/final.def  7ae6c20fe457027dbcc90325ea9af71b9432c706fb12c3a18bef7a9d94ab3223
   build/eco/row_changed/final.gds  d2a020c9bf22fbaeb2a410f8117bcf61d1f723692f1ded9e801640fb12de831e

The ECO stage now counts the layers that a via's enclosures draw on among
the changed masks: besides mcon, met1, via, met2, via2, met3, via3 and
met4, which eco_02 listed, the mcon vias at the spare cells' pins draw on
li1, so li1 changes too.

The partition run again passed with its ``[frozen]`` table (base layers,
pins, outline and clock tree 0 changes; no cell added, removed, moved or
resized):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 126 s
   figures: ... power_mw=3.3417 period_ns=12 setup_slack_ns=0.40677 hold_slack_ns=0.090847 ...
   SIGNOFF PASS eco-row_changed: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The rebuilt top was then judged with the changed partition's views and its
GDS merged again with the changed partition's GDS
(``signoff/eco_row_changed_top.toml``). No top stage ran again: the top's
DEF is that of top_15 byte for byte.

.. code-block:: text

   figures: ... power_mw=131.91 period_ns=12 setup_slack_ns=0.34595 hold_slack_ns=0.13284 ...
   SIGNOFF PASS eco-row_changed-top: 30 passed; not applicable: frozen, rebuilt, faults, record

On these layouts the project's checks passed: flat timing (setup +0.723 ns
at ss, hold +0.133 ns at ff), insertion delay 4.561 to 4.969 ns at ss with
the partition clock pins at 3.330 to 3.332 ns, skew 0.407 ns with all six
clock windows met, the read register margin at ff 0.081 to 0.085 ns beyond
the check with the shared tree credited, and the read latency of five edges
for every bank and partition word.

Verdict: pass, at both levels.
