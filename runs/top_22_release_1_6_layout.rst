..
   ============================================================================
   top_22_release_1_6_layout.rst
   The 1.6 top laid out from its new netlist
   ============================================================================

Top 22: the routed top of release 1.6
=====================================

The input parser of 1.6 (Ribes-CLA specification, section 9) changes the
top's netlist, so the top is laid out again from synthesis with the flow of
1.5, in its die, pins and outline. The partition is that of 1.2 to 1.5 byte
for byte. The layout was built in the project build and judged by partial
sign-off runs (``--only slack,electrical`` and ``--only placement``) before
the release run. Its final DEF and GDS equal those of the release run
signoff_09 byte for byte.

1. Netlist and placement
------------------------

Synthesis gave 7,752 cells against 7,855 of 1.5, by the sign-off's count. The gate that the count
change reads beside the count control registers is now a ``nor4b``
(``_08452_``) in place of the ``nand3`` of 1.5, and ``flow/top/readable.py``
stopped on it: at its largest size it reaches 14.0 fF at 0.5 ns at ss,
where the read needs 35.3 fF with the cluster 37.4 um away. The plan now
puts a ``buf_4`` beside such a driver that takes every load and the read,
and judges the read at that buffer's output (floorplan, section 11). All 53
named nets are readable on the routed top, 14 of them through a buffer.

Global routing ended without overflow (tightest area 116% of what detailed
routing can fill, 1.0% of the die above 100%), and detailed routing left no
violation.

2. Hold at scan data inputs
---------------------------

The first layout passed sign-off's slack and electrical checks with setup
at +0.499 ns, but hold at ff read +0.097 ns at a scan data input, below the
1.6 target of +0.10 ns, where the flow's extraction read 0.120 ns:

.. code-block:: text

   0.0973   u_sequencer.g_entry[10].contents[29]$_DFF_P_/SCD  from u_sequencer.g_entry[8].contents[29]$_DFF_P_/Q

The path runs between loop-store entries behind two gated branches, where
sign-off's reconvergence credit is 0.074 ns. The fix stage now puts a delay
cell ahead of each scan data input under 0.125 ns of hold in its own
extraction, lifting the dont_touch of a sized readable driver for the
insertion. It padded 33 such inputs and 5 input-port ends, and mended 85,
26 and 11 nets over 0.44 ns in its three rounds. The figures of the two
layouts are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - After the scan hold padding
   * - Setup at ss, sign-off
     - +0.499 ns
     - +0.499 ns
   * - Hold at ff, sign-off
     - +0.097 ns
     - +0.102 ns
   * - Hold at ff, flow
     - +0.120 ns
     - +0.123 ns
   * - Top placed cells
     - 14,589
     - 14,624
   * - Cell area (sign-off placement)
     -
     - 223,841 um2

The cell area is within the 1.5 cap of 225,000 um2 and misses the 1.4 aim
of 215,000 um2, which stays in ``signoff/pending``.

3. Reset against the clock at the input
---------------------------------------

The reset of the input parser is asynchronous, so whether the beat offered
at an edge is taken, when ``rst_n`` falls near that edge, depends on the
reset's and the clock's arrival at the input registers. Static timing on
the first layout, one corner a session with the extraction of its corner,
gave the figures below, from the ``clk`` and ``rst_n`` pins. The hold false
path on ``rst_n`` was taken out and the synchronizer's clear arcs were
enabled in the scratch session only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss, max RC
     - ff, min RC
   * - Clock at the input registers (``s_axis_tready``, ``beat_valid``, ``beat_*``, ``beat_count``)
     - 4.405 to 4.875 ns
     - 1.644 to 1.820 ns
   * - ``rst_n`` falling to the clear of ``s_axis_tready`` and ``beat_count``
     - 4.147 to 4.593 ns
     - 1.457 to 1.616 ns
   * - ``rst_n`` falling to ``s_axis_tready`` low at the pin
     - 5.175 to 5.726 ns
     - 1.776 to 1.965 ns
   * - ``beat_valid`` takes the beat where ``rst_n`` falls later than
     - -1.832 ns
     - -0.463 ns
   * - ``beat_valid`` refuses the beat where ``rst_n`` falls earlier than
     - -3.244 ns
     - -0.961 ns
   * - Clear of ``beat_count`` surely after the edge, with removal time
     - +1.414 ns
     - +0.571 ns

A packet's last beat can therefore be taken while the beat counter is
already cleared, and then the beat index register takes 0 and the packet
does not take effect. The counter's clear reaches the index register's
input no sooner than the clear's earliest arrival plus the counter's
clear-to-output delay (4.147 + 0.62 ns at ss, 1.457 + 0.18 ns at ff, the
delay taken from the synchronizer's flip-flop of the same family). Against
the latest clock at the index register and its hold time (-0.24 ns at ss,
-0.05 ns at ff), the packet is kept where ``rst_n`` falls later than
-0.13 ns at ss and +0.13 ns at ff. The interface, section 6, rounds this
out to 1.0 ns after the edge at both corners, and gives -3.3 ns (ss) and
-1.0 ns (ff) as the bounds below which the beat is not taken. The last row
of the table adds the register's removal time, which Liberty gives for the
release of the clear only, and is not used. The bounds rest on this
estimate of the clear-to-output delay and on the first layout. This is
DR-51.

4. Not run
----------

``make spare-room`` on the 1.6 top finds 2 of 28 clusters over the cap
of 66%, against 4 on 1.5:

.. code-block:: text

   FAIL spare room: 2 of 28 clusters over 66 %, busiest spare_config_0_0 at 73.3 % (spare_config_0_0, spare_cover_14_0)

It is a report and not part of ``make signoff``. ``make spare-density`` was
not run. The rehearsals of a metal-only change were not run on it, since their
patch sets no longer apply to the 1.6 sources and cases (``make
copy-count_status`` fails on the generated random cases).
