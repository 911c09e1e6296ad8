..
   ============================================================================
   bench_02_reset.rst
   Reset runs of the top-level bench
   ============================================================================

Bench 02: reset runs
====================

The reset runs of ``tb/cla_top_tb.sv`` were read against the reset rules of
Ribes-CLA interface, section 6, and run on the RTL frozen at commit 8766284.
Each reset held ``rst_n`` low for exactly 4 rising edges, and every edge from
the first one in reset to the second one after it checked that
``s_axis_tready`` and ``m_axis_tvalid`` were low. The next input beat was
offered through the reset, but no check required it to be taken, so a reset
synchronizer with a third stage passed every run. No run checked that its
reset met the transfer it names, the output was never stalled at a reset,
and no run reset at a random point of random traffic.

1. Changes
==========

The bench changes are listed below. The RTL, the model and the cases are
unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Check
   * - First access at every reset
     - The input beat offered through the reset must be taken by the fourth
       edge after ``rst_n`` rises, with ``m_axis_tready`` high and
       ``m_axis_tvalid`` low at that edge. The beat goes without an input
       gap, and the random ready pattern is held high through the reset.
   * - Reset points
     - ``+at=stream_in`` fails unless a beat of the open packet is offered
       as ``rst_n`` falls, and ``+at=stream_out`` unless a result beat is
       valid. The output is stalled for 16 cycles before that reset, so the
       beat is held and the FIFO is full.
   * - ``test=reset_random +seed=N``
     - Random case N (``+case=NAME`` for another) runs whole with random
       gaps and stalls, then twice up to a reset at a cycle drawn over the
       measured length of the case, then whole after the last reset. Every
       output beat is compared with the case.
   * - Reset log
     - Each reset prints the handshake of both streams as ``rst_n`` falls,
       and each random reset its cycle.
   * - ``+reset_edges=N``
     - Reset length for margin runs, 4 unless given.

The sign-off bench list holds at most twelve runs, so ``design.json`` takes
``+test=reset_random +seed=2`` in place of ``+test=random +seed=2``. The new
run plays random case 2 whole before its first cut with the same checks.

2. Results
==========

Every run passed, as listed below. The four-state runs used the build folder
``/var/cache/ribes-tb``. ``make bench-sim`` does not list
``test=reset_random`` or ``test=scan``, so both ran through the same target
with its run list given on the command line.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-sim``, 11 runs at 160 columns
     - PASS
   * - ``make bench-sim`` with ``test=reset_random +seed=2`` and ``test=scan``
     - PASS
   * - ``make bench-sizes``, 6 runs
     - PASS
   * - The three ``test=reset`` runs and ``test=reset_random`` with seeds 1
       and 2, at 96 and 128 columns
     - PASS
   * - ``signoff run signoff/cla_top.toml --only lock,design,bench``
     - PASS, bench 15 of 15, ``rtl_simulation_s`` = 10.64 (8.09 before)

The reset requirements, the runs that cover them and their results in the
four-state simulation are listed below.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
     - Result
   * - Reset alone, input stream in a transfer
     - ``test=reset +at=stream_in``, cycles 8 and 130 with ``s_axis_tvalid``
       and ``s_axis_tready`` high
     - PASS
   * - Reset alone, output stream in a transfer with beats outstanding
     - ``test=reset +at=stream_out``, cycle 1154 with ``m_axis_tvalid`` high
       and ``m_axis_tready`` low
     - PASS
   * - Reset alone in a program
     - ``test=reset +at=pass``, cycle 821
     - PASS
   * - No transfer in reset
     - Every run
     - PASS
   * - Access on both streams in the first cycle after reset
     - Every run but ``test=scan``
     - PASS
   * - Minimum length, 4 rising edges
     - Every run
     - PASS
   * - Random start state
     - ``test=reset_random +seed=2``, cuts at cycles 15990 and 40578 of
       59274
     - PASS
   * - Resets together, transfer between clocks
     - None, one clock and one reset
     - Not applicable

The sign-off's simulator draws other cycles from the same seed. Its run of
``test=reset_random +seed=2`` cut at cycles 4229 and 17254 of 58922, both
with the input waiting and no result beat valid.

3. Failure demonstration
========================

Five faults were put into a temporary copy of the RTL, each making a reset
after the power-up reset leave some state as it was, or releasing the
design one edge late. The verdicts are listed below.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``+at=stream_in``
     - ``+at=pass``
     - ``+at=stream_out``
     - ``reset_random +seed=2``
   * - Output FIFO pointers and occupancy kept
     - pass
     - pass
     - FAIL
     - FAIL
   * - Input parser beat count and packet kind kept
     - FAIL
     - pass
     - pass
     - FAIL
   * - Sequencer phase kept
     - pass
     - FAIL
     - FAIL
     - FAIL
   * - ``s_axis_tready`` kept
     - FAIL
     - pass
     - pass
     - FAIL
   * - Reset synchronizer of three stages
     - FAIL
     - FAIL
     - FAIL
     - FAIL

The bench before these changes passed the three reset runs and
``test=random +seed=1`` with the three-stage synchronizer, which only the
first-access check catches. In the sign-off's
simulator ``reset_random +seed=2`` also caught the sequencer fault and
passed the FIFO fault, because neither of its cuts found a result beat in
flight. A copy of random case 2 with one expected beat changed failed
``reset_random +seed=2`` twice, in the first whole pass and after the last
reset. A copy of the bench that reset ``+at=stream_out`` between two result
rows failed with ``reset point missed: no result beat held valid at the
reset``.

4. Random starts
================

``test=reset_random`` with seeds 1 to 20 on each random case passed all 40
runs. The states that their 80 cuts met are listed below.

.. list-table::
   :header-rows: 1

   * - State as ``rst_n`` falls
     - Cuts
   * - Input beat taken in that cycle
     - 16
   * - Input waiting with ``s_axis_tready`` low
     - 44
   * - Input idle between beats
     - 20
   * - Result beat valid, of all the above
     - 21
   * - Result beat valid and stalled, of all the above
     - 8

The four reset runs also passed from random register contents, with the
simulator's two-state start at three seeds and at all ones, and with the
sign-off simulator's random start at three seeds. The reference model gave
each random case the same output after a reset at every seventh input beat
and the rest of the cut packet, at all three sizes, so a cut anywhere needs
no new case.

5. Reset length
===============

A reset of 3 edges passed every reset run, so the spare edge of
specification section 5.2 is real. At 2 and 1 edges every output beat still
matched, but the read-latency assertion of ``cla_top`` failed at the
power-up reset and at a reset in a program. The internal reset is held low
for two edges after ``rst_n`` rises, so a reset one edge short of the
minimum cannot be seen failing at the ports.

6. Limits
=========

The cut cycles of ``test=reset_random`` follow the simulator's random
generator, so its run in the sign-off meets other states than in the
four-state simulation, and the fixed runs carry each named transfer. The
make targets start every register unknown rather than random, and the
sign-off's RTL run starts them at 0. Random register contents are left to
the gate-level sign-off runs and to the runs by hand above. ``rst_n`` always
moves a quarter period after an edge, so recovery and removal at the
synchronizer are left to static timing.
