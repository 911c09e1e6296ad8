..
   ============================================================================
   top_23_release_1_7_layout.rst
   The 1.7 top laid out from its new netlist
   ============================================================================

Top 23: the routed top of release 1.7
=====================================

The input port of 1.7 takes the reset at clock edges (Ribes-CLA
specification, sections 5.2 and 9), which changes the top's netlist, so the
top is laid out again from synthesis with the flow of 1.6, in its die, pins
and outline. The partition is that of 1.2 to 1.6 byte for byte. Three
layouts were built in the project build and judged by partial sign-off
runs (``--only slack,electrical,placement`` and the logic and layout checks
that follow) before the release run.

1. Netlist and the readable plan
--------------------------------

Synthesis renumbered its instances, and the readable-driver plan, which
named the count change's gate by its instance (``_08452_`` in 1.6), sized an
``inv_1`` of the new netlist in its place. The plan now finds the gate by its
cell and input nets. It is the ``nor4b`` ``_07743_``, which the plan again
reads through a ``buf_4``:

.. code-block:: text

   readable: _03354_   nor4b_1 -> nor4b_2   buffer buf_4   spare_count_control_3_0   16.3 um   25.3 fF of  113.9 fF, 0.134 ns
   readable: 53 named nets, 53 drivers sized, 12 buffers at an output, +227.7 um2

Global routing ended without overflow and detailed routing left no
violation in each layout.

2. Slew and hold at the last stage
----------------------------------

The first layout met setup (+0.543 ns) and hold (+0.105 ns) at sign-off,
but five pins of two nets were over the 0.5 ns slew limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 5 pins over; worst _06813_/A2 0.5968 ns (at most 0.5), _06965_/B2 0.5943 ns (at most 0.5)

``u_bank_0.read_data[17]`` drives 346 um to the read-out multiplexer. The
fix stage had upsized its driver in its third and last round and left the
net over its bound, with 11 nets still over after that round. The stage now
runs up to five rounds. The second layout passed the slew check, but hold
at ff read +0.089 ns, below the project's +0.10 ns, at a loop-store scan
input where the stage's own extraction read 0.123 ns, and +0.097 ns at
``beat_data[4]`` from an input port:

.. code-block:: text

   0.0891  u_sequencer.g_entry[3].contents[29]$_DFF_P_/SCD  from u_sequencer.g_entry[9].contents[30]$_DFF_P_/Q  (stage 0.1233)
   0.0968  u_stream_in.beat_data[4]$_DFFE_PP_/D from s_axis_tdata[4]

The same timer on the two extractions shows the cause: sign-off's gives the
capturing branch 0.042 ns more clock latency (1.8313 against 1.7893 ns)
and the launching one 0.010 ns more. Over the 307 scan data inputs under
0.16 ns the spread reaches 0.044 ns, against 0.023 ns on the first 1.6 top.
The stage now holds input-port ends and scan data inputs to 0.15 ns in
every round, a scan input with a ``buf_1``. In the third layout it mended
58, 18, 7, 2 and 1 nets in five rounds and padded 17 input-port ends and
274 scan data inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Five rounds
     - Hold ends to 0.15 ns
   * - Setup at ss, sign-off
     - +0.543 ns
     - +0.538 ns
     - +0.538 ns
   * - Hold at ff, sign-off
     - +0.105 ns
     - +0.089 ns
     - +0.110 ns
   * - Slew, sign-off
     - 5 pins over, worst 0.597 ns
     - pass
     - pass
   * - Cell area, sign-off placement
     -
     - 223,060 um2
     - 223,896 um2

The cell area is within the 1.5 cap of 225,000 um2 and misses the 1.4 aim
of 215,000 um2, which stays in ``signoff/pending``.

3. Reset edge at the input port
-------------------------------

``make reset-window`` times ``rst_n`` through the reset synchronizer's clear
to the ``s_axis_tready`` register and to ``port_reset_n`` on the sign-off
extraction. On the third layout it gave:

.. code-block:: text

   register       reset    reset    clock    clock    setup     hold   taken at   taken at
                  early     late    early     late                     the edge  next edge
   ss_100C_1v60
   tready         3.996    4.422    4.385    4.847    0.439   -0.190     -0.476     +0.661
   port_reset     4.802    5.313    4.385    4.846    0.443   -0.165     -1.371     -0.121
   s_axis_tready at the pin after the clock edge: 5.471 to 6.235 ns
   ff_n40C_1v95
   tready         1.378    1.525    1.653    1.827    0.120   -0.071     +0.008     +0.378
   port_reset     1.666    1.843    1.653    1.827    0.120   -0.039     -0.310     +0.122
   s_axis_tready at the pin after the clock edge: 2.020 to 2.275 ns
   PASS reset window: the port state takes rst_n no sooner than s_axis_tready

Where ``rst_n`` falls more than 0.476 ns before an edge at the pins at ss
(at or before the edge at ff), that edge is the reset edge, and where it falls
more than 0.661 ns after the edge (0.378 ns at ff), the next edge is. In
between either can be. The interface, section 6, gives these figures
rounded outwards. ``port_reset_n`` sees the reset about 0.9 ns earlier in
the pins' time than the ``s_axis_tready`` register at ss, which can put it
one edge ahead of that register, so that the state clears at the same edge
as ``s_axis_tready`` and never before.

The check fails where the packet state could be cleared before
``s_axis_tready`` falls. It was seen to fail on the second layout timed with
a 0.3 ns clock, and on the 1.6 netlist, which has no ``port_reset_n``:

.. code-block:: text

   FAIL func ss_100C_1v60: rst_n taken by tready where it falls before -0.476 ns and surely by the next edge after +0.660 ns, the port state one edge after it
   FAIL func ss_100C_1v60: 0 registers match u_stream_in.port_reset_n$*, where one is needed

The clears of every register but the synchronizer's are left out of these
paths, since the internal reset holds the register inputs at their reset
value once it is low. With them in, the latest path to ``s_axis_tready``
ran through the sequencer's ``strip_release`` and arrived 8.2 ns after
``rst_n`` at ss, later than the reset that already holds that input.

4. Spare room and not run
-------------------------

``make spare-room`` on the third 1.7 layout finds 1 of 28 clusters over
the cap of 66%, against 2 on 1.6:

.. code-block:: text

   FAIL spare room: 1 of 28 clusters over 66 %, busiest spare_config_0_0 at 70.3 % (spare_config_0_0)

It is a report and not part of ``make signoff``. The rehearsals of a
metal-only change were not run on 1.7, since their patch sets do not apply
to the sources after 1.5.
