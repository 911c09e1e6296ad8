..
   ============================================================================
   bench_05_reset_edge.rst
   Input port at a falling rst_n, pin-level sweep
   ============================================================================

Bench 05: the input port at a falling rst_n
===========================================

In release 1.6 the input port's ``s_axis_tready`` and the packet state that
places each beat (``beat_count``, ``packet_config``, ``packet_late_user``)
had an asynchronous clear from the internal reset. That reset reaches the
input registers at about the time the clock does (4.15 to 4.59 ns against
4.41 to 4.88 ns at ss on the routed 1.6 top, run top_22), while the
``s_axis_tready`` that the pins show at an edge was launched at the edge
before. Where ``rst_n`` fell within a few ns of an edge, the pins showed a
beat as transferred while the registers that take it, or give it its place,
were already cleared. The beat was then not taken, or taken as beat 0, and
a template or loop-entry packet whose last beat the pins took kept the old
entry with a clean status word.

This record covers the bench for the 1.7 parser, in which those registers
take the reset at clock edges (Ribes-CLA specification, section 5.2), on
commit a4ee20f against the parser of release 1.6 (commit 9cc2711).

1. Bench
========

The reset check now lets the first edge after ``rst_n`` falls, the reset
edge, take a beat, which counts as any other, and requires
``s_axis_tready`` low from the second edge to the third after ``rst_n``
rises. The bookkeeping of a cut packet reads the cut at the second edge,
from the beats that the pins took. ``test=reset +at=stream_in`` now cuts a
configuration packet of three beats or more, since the reset edge can
complete a two-beat one, and ``discard_loop_rest`` lets ``rst_n`` fall
6.0 ns into the cycle that offers the header, so that the reset edge takes
it and beats 1 and 2 remain the rest.

The new run ``test=reset_edge`` drives the design through the delays of the
routed 1.6 top. Its clock is the pin clock delayed by 4.875 ns (ss) or
1.820 ns (ff), its ``rst_n`` the pin's delayed by 4.147 or 1.457 ns, and
its stream inputs are delayed with the clock, while ``s_axis_tready`` reaches
the pin 1.028 or 0.319 ns after the design's output. Each change is carried
by a process of its own, since an ``always`` block with an intra-assignment
delay lost changes in one of the two simulators. For each corner and each
of a template and a loop-entry packet, ``rst_n`` falls at each tenth of a ns
from 12.0 ns before to 12.0 ns after the pin edge that offers the last
beat, 241 cases, and is low for 4 edges. The host sees only the pins and
drops a packet at its first refused beat. The cases run in batches of 16
entries, and one strip of 8 rows after each batch runs a pass for each
entry that keeps or inverts the image, so each count word tells whether
its entry took effect. An entry must hold the new contents exactly when
every beat of its packet was transferred at the pins.

The sign-off's bench list holds at most twelve runs, so ``test=discard``
plays the sweep after its own checks, and ``test=reset_edge`` runs alone
only outside the sign-off.

2. Results
==========

Both simulators give the same lines. On the 1.6 parser:

.. code-block:: text

   EDGE ss template: 241 cases, 172 transferred, 113 took effect, 69 refused, 59 failures
   EDGE ss template: failures for t from -5.1 to +0.7 ns
   EDGE ss loop entry: failures for t from -5.1 to +0.7 ns
   EDGE ff template: 241 cases, 138 transferred, 117 took effect, 103 refused, 21 failures
   EDGE ff template: failures for t from -1.7 to +0.3 ns
   EDGE ff loop entry: failures for t from -1.7 to +0.3 ns
   BENCH FAIL 4 errors, first: ss template: 59 of 241 entries disagree with the pins

``test=discard`` fails there too, first on ``reset point missed: header not
taken at the first edge of the reset`` and then on the sweep. On 1.7:

.. code-block:: text

   EDGE ss template: 241 cases, 233 transferred, 233 took effect, 8 refused, 0 failures
   EDGE ss loop entry: 241 cases, 233 transferred, 233 took effect, 8 refused, 0 failures
   EDGE ff template: 241 cases, 237 transferred, 237 took effect, 4 refused, 0 failures
   EDGE ff loop entry: 241 cases, 237 transferred, 237 took effect, 4 refused, 0 failures
   RUN discard and reset edge from tests/cases/c160: 29041 beats in, 24083 beats out, 162 of 162 expected after the last reset, 102113 cycles
   BENCH PASS

A beat is refused only where the design takes the reset one edge early,
which is where ``rst_n`` falls 11.3 ns or more before the edge at ss and
11.7 ns at ff. ``make bench-sim`` passes every run four-state, ``make
bench-sizes`` every run at 96, 128 and 160 columns, and the sign-off's
bench check passes its twelve runs in Verilator, ``test=discard`` with the
sweep included. A parser that keeps ``s_axis_tready`` high one edge longer
fails the reset check at the second edge.

3. Exit status of the four-state runs
=====================================

A first version of the sweep gave the design a clock edge from an unknown
value at time 0, which fired RTL assertions while the bench still printed
``BENCH PASS``. ``make bench-sim`` and ``make bench-sizes`` judged a run by
its last line only, so they passed it, where the sign-off's bench check
fails on any failed assertion. Both now also require the simulator's exit
status 0. A copy of ``cla_bank`` whose assertion fails at every write was
passed by the old targets and is failed by the new ones:

.. code-block:: text

   ERROR: /var/cache/badassert/cla_bank.sv:86: [ProcAssertFail] concurrent assertion failed
   BENCH PASS
   FAIL +test=directed (see /var/cache/badassert/simout/c160/_test_directed.log)

Every run of ``make bench-sim`` and ``make bench-sizes`` passes with exit
status 0 on 1.7.

4. Not covered
==============

The delays are those of the 1.6 top, not of the 1.7 top. The 1.7 parser
changes its registers only at clock edges, so the outcome holds for any
delays that meet setup and hold, which sign-off checks. The gate-level runs
of the sign-off start each run from random contents and do not sweep the
fall of ``rst_n``.
