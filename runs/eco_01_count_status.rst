..
   ============================================================================
   eco_01_count_status.rst
   Top trial ECO in the count path on the first 1.1 top, which failed
   ============================================================================

ECO 01: top trial in the count path
===================================

The trial ``eco/count_status`` counts only the pass of the program's last
entry toward the stop rule: ``iteration_changed`` takes ``changed_q`` only
with ``entry_last_q``. The patch carries the RTL unit, the model, the case
generator's expectation for the stop-rule case (a program of erosion and a
keep pass now settles after one iteration, not five) and the cases that the
changed model generates. The patch set covers DR-19. With the patch's RTL
the bench fails on the released cases and passes on the patch's:

.. code-block:: text

   released cases:  BENCH FAIL 8 errors, first: output beat 19 ...
   patch's cases:   BENCH PASS

The first form of the trial flagged the last beat of every result row in
``m_axis_tuser``. Its whole run failed the bench's ``test=stalls``, whose
stall placement reads ``tuser`` as the mark of count words, and the
sign-off's slew check, where a spare NOR gate's input lengthened a long
existing net to 0.62 ns at the slow corner. The run was stopped after those
failures and the trial replaced. The ECO stage has checked slew, load and
fanout on every changed net since.

The stop-rule change plans onto three spares (``o21ai_1``, ``nor2_1``,
``nand2_1``) and leaves three gates dead. Its cone takes inputs from
registers up to 600 um apart (``u_count_sum.valid_q`` to
``u_count_sum.first_q``), and the ECO stage has failed on every 1.1 top so
far, on the slew check of the changed nets:

.. list-table::
   :header-rows: 1

   * - Spare plan of the top
     - Nearest spare to the changed register
     - Worst slew on a changed net, ss
   * - One cluster for the count sums
     - 320 um
     - 2.33 ns
   * - Two clusters for the count sums, split by place
     - 299 um
     - 2.22 ns
   * - A cluster for the input registers and iteration flags
     - 188 um
     - 1.43 ns

A spare gate of size 1 cannot drive 188 um within the limit of 0.5 ns, and
the registers whose outputs the spares read are as weak. The planner maps a
cone onto the nearest free spares but puts no spare ``buf_8`` on a long
net, and the clusters of the spine stand 300 to 450 um apart. The setup and
hold slacks of the changed endpoint were met in every attempt, on placement
estimates (+5.93 ns setup at ss and +0.56 ns hold at ff in the last), and
the stage stopped before the route.

The trial is open. Its whole sign-off run has not been made. Closing it needs
the planner to drive each changed net longer than about 60 um through a
spare ``buf_8`` at both ends, or a denser spare grid on the spine, and then
a rebuild of 1.1 if the grid changes.

Follow-up: the top's spare plan was changed to place clusters by k-center
with five on the count control registers (run top_15), and the planner now
drives a net beyond its driver's reach through a spare ``buf_8``. The same
patch set then passed its ECO stage and a whole sign-off run on the rebuilt
top (run eco_04). The failure above stands as the record of the first
plan.
