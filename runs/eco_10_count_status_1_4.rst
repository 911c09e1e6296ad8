..
   ============================================================================
   eco_10_count_status_1_4.rst
   Top rehearsal on spares, on the 1.4 top
   ============================================================================

ECO 10: top rehearsal on the 1.4 top
====================================

``make trial-count_status`` applies the patch set ``eco/count_status`` (a
combinational change in the count path) to the routed top as a change of
metal only on spare cells, and then runs its whole sign-off run. On the 1.2
top it passed (run eco_06). On the 1.4 top, commit 5216db3, it stops before
sign-off, so the rehearsal is open.

1. What the stage did
---------------------

The patch applies to the RTL of 1.4 with offsets. Synthesis, the plan on
spares, the edits and the timing on estimates pass. The route of the 18
changed nets, with every other net held as special wiring, stops at the
global route:

.. code-block:: text

   Total          3893112           404            0.01%             2 /  1 /  9
   [INFO GRT-9011] Tightest area (855.6, 1835.4) (883.2, 1863.0) um: 77% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.
   eco: reroute failed

The congestion lies in the spine at the count control spares. Two load pins
of changed nets there, ``_09781_/B`` (a dead gate's input, tied to a spare
tie) and ``_06382_/B`` (a sink of ``u_count_sum.iteration_changed``), are
walled in by held met1 and met2 wires of other nets: with the global route
allowed to overflow (a try on the 1.4 top before its antenna stage), the
detailed route left 99 violations on changed nets and named both pins as
walled in (DRT-9911).

2. A trial of freeing the walls
-------------------------------

A trial in a scratch worktree, on the 1.4 top before its antenna stage,
routed again the held signal nets within 1 um of the walled pins, and then
those near the violations left, as changed nets (clock nets stay held).
After three attempts and 26 freed nets the route was clean, with no cell
added, moved or resized, but the stage's extracted timing then found 38
pins over the 0.5 ns limit on 9 nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Worst slew (ns)
   * - ``u_count_sum.iteration_changed``
     - changed
     - 0.762
   * - ``net4313``
     - changed
     - 0.762
   * - ``_05293_``
     - changed
     - 0.663
   * - ``u_count_sum.entry_last_q``
     - changed
     - 0.541
   * - ``net3053``
     - freed
     - 0.594
   * - ``net4613``
     - freed
     - 0.556
   * - ``net4375``
     - freed
     - 0.548
   * - ``u_sequencer.entry_word[19]``
     - freed
     - 0.536
   * - ``net3397``
     - freed
     - 0.519

The changed nets are slow because of the plan: its own notes put
``_05293_`` at 22.1 fF against 14.9 fF of room and ``iteration_changed`` at
41.2 fF against 29.2 fF, and with ``--chain`` the planner refuses the change
(no chain of free ``buf_8`` carries ``_05293_``). Its check on placement
estimates passed them. The freed nets grew by up to 201 um once routed
again. The trial's changes to the ECO flow were not adopted.

3. Open
-------

- The rehearsal on spares does not pass on the 1.4 top. The count control
  spares stand where the 1.4 spine is fuller than in 1.2, and the plan
  reads weak nets there that the spares cannot drive within the limit.
- The metal-only flow frees no held net that walls in a changed pin, and
  its slew check on estimates passes nets that extraction fails.
