..
   ============================================================================
   eco_07_row_changed.rst
   Partition trial ECO judged on the 1.2 top
   ============================================================================

ECO 07: partition trial on the 1.2 top
======================================

The partition trial of runs eco_02 and eco_05 (``eco/row_changed``: a new
register ``count_window`` on a spare flop and an AND gate on two spare
gates, in all four instances) was judged again with ``make
trial-row_changed`` on the flow of the release commit d8ceb92. The partition
is that of 1.1 byte for byte, so the trial's edits, DEF and GDS are those of
eco_02 and eco_05 byte for byte:

.. code-block:: text

   build/eco/row_changed/final.def  7ae6c20fe457027dbcc90325ea9af71b9432c706fb12c3a18bef7a9d94ab3223
   build/eco/row_changed/final.gds  d2a020c9bf22fbaeb2a410f8117bcf61d1f723692f1ded9e801640fb12de831e

The partition's whole run passed with its ``[frozen]`` table (base layers,
pins, outline and clock tree 0 changes; no cell added, removed, moved or
resized; 6 nets routed again) and its lock check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 142 s
   figures: ... power_mw=3.3417 period_ns=12 setup_slack_ns=0.40677 hold_slack_ns=0.090847 ...
   SIGNOFF PASS eco-row_changed: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The 1.2 top was then judged with the changed partition's views and its GDS
merged again with the changed partition's GDS (``top/final.gds``
``54468254...``; ``signoff/eco_row_changed_top.toml``). No top stage ran
again: the top's DEF is that of the release run signoff_05 byte for byte.

.. code-block:: text

   figures: ... power_mw=133.13 period_ns=12 setup_slack_ns=0.32744 hold_slack_ns=0.13136 ...
   SIGNOFF PASS eco-row_changed-top: 30 passed; not applicable: frozen, rebuilt, faults, record

On these layouts the project's checks passed: flat timing (setup +0.705 ns
at ss, hold +0.131 ns at ff), insertion delay 4.537 to 5.004 ns at ss with
the partition clock pins at 3.310 to 3.347 ns, skew 0.466 ns with all six
clock windows met, the read register margin at ff 0.080 to 0.087 ns beyond
the check with the shared tree credited, and the read latency of five edges
for every bank and partition word.

Verdict: pass, at both levels. The partition rehearsal of release 1.2 is
closed.
