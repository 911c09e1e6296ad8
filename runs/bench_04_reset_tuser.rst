..
   ============================================================================
   bench_04_reset_tuser.rst
   Resets beside a packet's last beat, late tuser
   ============================================================================

Bench 04: resets beside a packet's last beat and the rest of a cut packet
=========================================================================

The input parser of release 1.5 lost a template or loop-entry packet whose
last beat was taken when ``rst_n`` fell in the next cycle, and took the
rest of a loop-entry packet cut after its header as a well-formed template
packet. This record covers the bench checks of both faults and the parser
of release 1.6, on commit e89675b against the parser of commit 0f50558
(that of 1.5 with the 1.6 model and cases).

1. Cause
========

The write strobes of the template table and the loop store were decoded in
the cycle after the last beat from ``beat_valid``, the input register's
valid bit, which the internal reset cleared asynchronously. A reset before
the next edge cancelled the write, and the same path ran from ``rst_n`` to
the enables of the 32 table clock gates with no hold check. After a reset
the parser is at a packet boundary and took the ``s_axis_tuser`` of the
first beat as the kind of a new packet, so beat 1 of a cut loop entry with
``count_changed`` set read as a template header for the template that its
table bits 3:0 name.

``beat_valid`` now has no reset. It is 0 from the first edge of any reset,
since ``s_axis_tready`` is low there. A packet with ``s_axis_tuser`` high on
a beat after its first is discarded (Ribes-CLA interface, sections 5.1 and
6), so the rest of a packet that follows the rule starts with
``s_axis_tuser`` low and is discarded as a short line.

2. Checks
=========

The run ``test=discard`` holds four new checks, each from its own reset.
The bench holds back the case's last packet until the case's output is in,
so that the second reset cuts no output, and fails the check if ``rst_n``
did not fall in the cycle it names.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - ``reset_after_template``
     - Template 0 changed from the centre pixel to its inverse, ``rst_n``
       falling 1.1 ns, 6.0 ns and 11.9 ns after the edge that takes the
       last beat, then a strip that must show the inverse
   * - ``reset_after_loop``
     - The same with a loop-entry packet for entry 0
   * - ``discard_loop_rest``
     - Loop entry 1 sent with ``s_axis_tuser`` on every beat, ``rst_n``
       falling 6.0 ns after the header, the source going on with beats 1
       and 2. A strip on template 5 must be unchanged with bit 10 set
   * - ``discard_late_user``
     - Template, loop-entry and program packets and lines with a late
       ``s_axis_tuser``, one on the last beat of line ``H-1``

3. Results
==========

Every new check failed on the 1.5 parser at 96, 128 and 160 columns and at
each fall time, in the four-state simulator and in Verilator, and passed on
the 1.6 parser. The first lines of the 160-column runs on the 1.5 parser
are listed below.

.. code-block:: text

   discard_late_user:    BENCH FAIL 8 errors, first: output beat 0 (packet 0 beat 0): expected tuser 0 tlast 0 tdata 07800000, got tuser 0 tlast 0 tdata 00000000
   discard_loop_rest:    BENCH FAIL 8 errors, first: output beat 0 (packet 0 beat 0): expected tuser 0 tlast 0 tdata 9e412516, got tuser 0 tlast 0 tdata 61bedae9
   reset_after_template: BENCH FAIL 8 errors, first: output beat 0 (packet 0 beat 0): expected tuser 0 tlast 0 tdata 85e2b345, got tuser 0 tlast 0 tdata 7a1d4cba
   reset_after_loop:     BENCH FAIL 8 errors, first: output beat 0 (packet 0 beat 0): expected tuser 0 tlast 0 tdata 16db5399, got tuser 0 tlast 0 tdata e924ac66

With the error limit raised in a scratch copy of the bench,
``discard_loop_rest`` showed the clean status word of the 1.5 parser
(``expected ... tdata f0000401, got ... tdata f0000001``). On the 1.6
parser each size gives 24 ``CHECK ... PASS`` lines and ``BENCH PASS``:

.. code-block:: text

   CHECK reset_after_template at 1.1 ns: PASS
   CHECK reset_after_loop at 11.9 ns: PASS
   CHECK discard_loop_rest: PASS
   RUN discard from tests/cases/c160: 13649 beats in, 12815 beats out, 162 of 162 expected after the last reset, 41792 cycles
   BENCH PASS

``make bench-sim`` (every run, four-state, ``test=discard`` now included),
``make bench-sizes`` and the sign-off's bench check
(``PASS bench 15 of 15 items passed``) pass on the 1.6 RTL. The c160
discard run grew from 30,789 to 41,792 cycles, and in Verilator from 0.97 s
to 1.66 s.

The first-access check after every reset accepted the beat offered through
the reset at any of the first four edges after ``rst_n`` rose, while the
interface gives exactly the fourth. It now requires ``s_axis_tready`` low at
the third edge and the beat taken at the fourth. A scratch parser whose
``s_axis_tready`` rises an edge early passed the old check and fails the new
one (``s_axis_tready is 1 at edge 3 after rst_n rises, beat taken before
edge 4``), and the real parser passes every run.

The bench's own reset checks were seen to fail on bad input: a fall at
13.1 ns gives ``reset point missed: rst_n did not fall in the cycle after
the packet's last beat``, and a run without the hold of the last packet
gives ``case output not all in before the last packet``.

4. Left open
============

- The rule holds at cycle level in simulation, where the clock has no
  delay. On the routed top ``rst_n`` reaches the input registers at about
  the time the clock does, so a fall less than 1.0 ns after an edge at the
  pins can take that edge's beat without its packet taking effect (DR-51,
  interface section 6, run top_22).
- At power-up, ``beat_valid`` is unknown until the first edge, so that edge
  can write a template or loop-store entry with unknown contents. The
  tables are undefined until written (interface, section 5.1).
