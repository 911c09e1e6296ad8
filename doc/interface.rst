..
   ============================================================================
   interface.rst
   Ports, packets and register behaviour of Ribes-CLA
   ============================================================================

==============================
Ribes-CLA interface
==============================

Ribes-CLA takes thresholded camera lines and configuration packets on one
32-bit AXI4-Stream, runs a program of 3x3 hit-or-miss operations over a strip
of the image held in eight SRAM banks, and sends the result rows and pixel
counts on a second 32-bit AXI4-Stream. Figures are given by formula, with the
value at the built size (``COLUMNS`` = 160 in ``cla_pkg``) where one number is
needed.

1. Sizes
========

The sizes below follow from ``COLUMNS``, the columns of one partition.

.. list-table::
   :header-rows: 1

   * - Name
     - Formula
     - At 96
     - At 128
     - At 160
   * - ``WORDS``, words in a partition row
     - ``COLUMNS/32``
     - 3
     - 4
     - 5
   * - ``STEP_CYCLES``, cycles in a row step
     - ``ceil(WORDS/2)``
     - 2
     - 2
     - 3
   * - ``MAX_ROWS``, largest strip height
     - ``floor(512/STEP_CYCLES)``
     - 256
     - 256
     - 170
   * - ``LINE_BEATS``, beats in a camera line or result row
     - ``4*WORDS``
     - 12
     - 16
     - 20
   * - Image width in pixels
     - ``4*COLUMNS``
     - 384
     - 512
     - 640

2. Ports
========

2.1 Top level
-------------

The ports of ``cla_top`` are listed below. Every stream port is registered at
the die edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 83.3 MHz in mode ``func``, 25 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low (section 6)
   * - ``s_axis_tdata``
     - in
     - 32
     - Camera pixels or configuration words
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a camera line or configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - On the first beat of a packet, high for a configuration packet
   * - ``s_axis_tready``
     - out
     - 1
     - Input ready
   * - ``m_axis_tdata``
     - out
     - 32
     - Result pixels or count words
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a result row or of the count packet
   * - ``m_axis_tuser``
     - out
     - 1
     - High on every beat of the count packet
   * - ``m_axis_tready``
     - in
     - 1
     - Output ready
   * - ``scan_en``
     - in
     - 1
     - Scan enable, low in mode ``func``
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

Both streams follow AXI4-Stream. A beat is transferred at a rising edge of
``clk`` where valid and ready are both high. Once ``m_axis_tvalid`` is high,
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until the beat
is transferred. ``s_axis_tready`` may fall while ``s_axis_tvalid`` is low or
high, and the block never depends on ``s_axis_tvalid`` staying high.

2.2 Partition
-------------

The ports of ``cla_partition`` are listed below. A signal is said to be at
the pins in cycle *n* when it is stable during cycle *n* and is captured at
the rising edge that ends it. Every input except ``west_in`` and
``east_in`` goes straight to a register, and every output comes from a
register except ``west_out`` and ``east_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset, active low
   * - ``xbar_rd_data``
     - in
     - 64
     - Word pair of the partition row, word ``2c`` in bits 31:0 and ``2c+1`` in 63:32
   * - ``op_word``
     - in
     - 47
     - Operation word (section 4)
   * - ``op_load``, ``op_load_half``
     - in
     - 1, 2
     - Load word pair ``op_load_half`` of ``xbar_rd_data`` as the south row
   * - ``op_south_border``
     - in
     - 1
     - With ``op_load``, load the border value in place of ``xbar_rd_data``
   * - ``op_pass_start``
     - in
     - 1
     - Clear the bit-plane registers
   * - ``op_evaluate``
     - in
     - 1
     - Evaluate the window into the result register
   * - ``op_first_row``
     - in
     - 1
     - With ``op_evaluate``, the north row is the border
   * - ``op_row_parity``
     - in
     - 1
     - With ``op_evaluate``, bit 0 of the evaluated row's index
   * - ``op_border``
     - in
     - 1
     - Border value of the strip
   * - ``op_out_valid``, ``op_out_half``
     - in
     - 1, 2
     - Send word pair ``op_out_half`` of the result register on ``xbar_wr_data``
   * - ``xbar_wr_data``
     - out
     - 64
     - Result word pair, word ``2c`` in bits 31:0
   * - ``count_value``
     - out
     - 8
     - Pixels counted in the evaluated row
   * - ``count_changed``
     - out
     - 1
     - Some pixel of the evaluated row differs from its center pixel
   * - ``count_valid``
     - out
     - 1
     - ``count_value`` and ``count_changed`` are valid
   * - ``west_in``, ``east_in``
     - in
     - 3, 3
     - Neighbour's edge column: bit 0 north, bit 1 center, bit 2 south
   * - ``west_out``, ``east_out``
     - out
     - 3, 3
     - Own column 0 (west) or ``COLUMNS-1`` (east), same bit order
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and chains

The partition's port timing is as follows, for any cycles *n*, *m* and *q*:

- ``op_load`` at the pins in *n* with ``xbar_rd_data`` loads the south
  registers of word pair ``op_load_half`` at the edge that ends *n+1*. The
  columns of that pair shift at the same edge, north taking center and center
  taking south.
- ``op_evaluate`` at the pins in *m* loads the result register at the edge
  that ends *m+1* from the window as it stands in *m+1*, together with
  ``op_word``, ``op_first_row`` and ``op_row_parity`` at the pins in *m*.
  If ``op_word`` writes a bit-plane register, the write takes effect at the
  same edge.
- ``op_pass_start`` at the pins in *n* clears the four bit-plane registers of
  every column at the edge that ends *n+1*.
- ``op_out_valid`` at the pins in *q* gives word pair ``op_out_half`` of the
  result register on ``xbar_wr_data`` in cycle *q+2* (``OUT_LATENCY``), as
  the result register stands in *q+1*. ``xbar_wr_data`` holds its value in
  the cycles that follow until the next request.
- ``op_evaluate`` at the pins in *m* gives ``count_valid`` high for one
  cycle in *m+4* (``COUNT_LATENCY``), with the count of that row.
- ``rst_n`` low at the pins in *n* clears ``count_valid`` and every pending
  load, evaluation and output request from the edge that ends *n+1*. The
  window, result and bit-plane registers are not reset.

3. Image map and processing
===========================

3.1 Pixel order
---------------

Bit *b* of image word *g* holds image column ``32g + b``. Image word *g*
belongs to partition ``p = floor(g/WORDS)`` as its word ``w = g mod WORDS``.
West is the lower column index. Beat *i* of a camera line carries image word
*i*, whatever the word offset.

3.2 Bank map
------------

Word *w* of partition *p* in row *r* is stored in bank ``2p + (w mod 2)`` at
address ``STEP_CYCLES*r + floor(w/2)``. The banks are not reset, and every
row of a strip is written by its camera line before a program reads it.

3.3 Window and neighbourhood
----------------------------

Each column evaluates the 3x3 neighbourhood of the pixel in the evaluated row
(the center row). Position *n* = ``3*v + u`` of the neighbourhood is row *v*
(0 north, 1 center, 2 south) and column *u* (0 west, 1 own, 2 east), so
position 4 is the center pixel. The border value of the strip stands in for
the north row of row 0, the south row of row ``H-1``, the west neighbour of
image column 0 and the east neighbour of image column ``4*COLUMNS-1``.

3.4 Operation
-------------

For each column the operation computes, in this order:

1. ``match`` is 1 where every position *n* with ``hit[n]`` set holds 1 and
   every position with ``miss[n]`` set holds 0. With no bit set, ``match``
   is 1.
2. ``combine`` is bit ``{rf_b, rf_a, center, match}`` of the 16-bit combine
   table, where ``rf_a`` and ``rf_b`` are the bit-plane registers that
   ``rf_a_select`` and ``rf_b_select`` name.
3. The column is in the subfield when ``row_enable`` is 0 or the row parity
   equals ``row_parity``, and ``col_enable`` is 0 or bit 0 of the image
   column index equals ``col_parity``.
4. ``result`` is ``combine`` in the subfield with ``image_keep`` 0, and the
   center pixel otherwise.
5. If ``rf_write`` is set, bit-plane register ``rf_dest`` of every column
   takes ``combine``, subfield or not.
6. The column has changed where ``result`` differs from the center pixel.

Each of the four bit-plane registers is one bit per column. It is cleared at
the start of every pass and written only in the row steps that evaluate a
row, and it carries a value from one row to the next within a pass. Row 0 of
a pass reads 0 from every register.

3.5 Pass
--------

A pass applies one operation to every row of the strip, from row 0 to row
``H-1``, and writes each result row back in place. Every row is evaluated
from the rows as they stood at the start of the pass, so a pass is a
parallel operation. A pass of ``H`` rows takes ``(H+1)*STEP_CYCLES`` cycles
(513 at 160 columns with ``H`` = 170, 514 at 128 with ``H`` = 256). The next
pass starts right after, so a counted program runs at that rate.

The row count of a pass is the number of result pixels in the row that are
1, or that changed where ``count_changed`` of the operation word is set. The
pass total is the sum over the rows of the strip.

4. Operation word
=================

The sequencer builds the operation word from the loop-store entry of the pass
and the template that the entry names. Its fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``hit``
     - Positions that must hold 1
   * - 17:9
     - ``miss``
     - Positions that must hold 0
   * - 33:18
     - ``table``
     - Combine table, indexed by ``{rf_b, rf_a, center, match}``
   * - 35:34
     - ``rf_a_select``
     - First bit-plane operand
   * - 37:36
     - ``rf_b_select``
     - Second bit-plane operand
   * - 39:38
     - ``rf_dest``
     - Bit-plane register written
   * - 40
     - ``rf_write``
     - Write ``rf_dest``
   * - 41
     - ``image_keep``
     - Keep every center pixel, so the pass only writes a register
   * - 42
     - ``row_enable``
     - Restrict the subfield by row parity
   * - 43
     - ``row_parity``
     - Row parity of the subfield
   * - 44
     - ``col_enable``
     - Restrict the subfield by column parity
   * - 45
     - ``col_parity``
     - Column parity of the subfield
   * - 46
     - ``count_changed``
     - Count changed pixels in place of result pixels

5. Camera lines and configuration packets
=========================================

5.1 Packets
-----------

Every input packet ends at the beat with ``s_axis_tlast`` high. The first
beat's ``s_axis_tuser`` tells a configuration packet (1) from a camera line
(0). ``s_axis_tuser`` must be low on every later beat of either kind, and a
packet with ``s_axis_tuser`` high on a later beat is discarded. The rule
lets the block discard the rest of a packet that a reset cut (section 6).

A camera line has exactly ``LINE_BEATS`` beats. Its beat *i* is written to
the banks as image word *i* of the next row of the strip. The row count of
the strip advances only at a line's last beat with ``s_axis_tlast`` high. A
line whose ``s_axis_tlast`` comes early or does not come at beat
``LINE_BEATS-1``, or that has ``s_axis_tuser`` high on a later beat, is
discarded. A discarded line is not counted, so the strip takes the next
line in its place. The row count does not advance, beats after
beat ``LINE_BEATS-1`` are dropped up to and including the one with
``s_axis_tlast``, and the next line overwrites the words that were written.

A configuration packet starts with a header beat, whose bits 31:28 give the
kind and bits 3:0 the index. Its payload beats follow. A packet takes effect
at its last beat, and only if its kind is known, its length is that of its
kind, its fields are in range and ``s_axis_tuser`` is low after its first
beat. Any other packet is discarded whole.
From release 1.3 every discard is reported in the status word of its strip
(section 5.5).

The packet kinds are listed below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Beats
     - Payload
   * - 1
     - Template
     - 2
     - Beat 1: ``hit`` in bits 8:0, ``miss`` in bits 24:16. Writes template ``index``.
   * - 2
     - Loop entry
     - 3
     - Beat 1: ``table`` in 15:0, template in 19:16, ``rf_a_select`` in 21:20,
       ``rf_b_select`` in 23:22, ``rf_dest`` in 25:24, ``rf_write`` in 26,
       ``image_keep`` in 27, ``count_changed`` in 28. Beat 2: ``row_enable``
       in 0, ``row_parity`` in 1, ``col_enable`` in 2, ``col_parity`` in 3.
       Writes loop-store entry ``index``.
   * - 3
     - Geometry
     - 2
     - Beat 1: strip height ``H`` in 8:0, border value in 12, word offset in
       20:16. ``H`` must lie from 8 to ``MAX_ROWS`` and the offset below
       ``LINE_BEATS``.
   * - 4
     - Program
     - 2
     - Beat 1: last loop-store entry in 3:0, iterations in 15:8 (1 to 255),
       until-no-change mode in 16.

Bits that the table does not name are ignored, header bits 27:4 included,
and so is the header index of kinds 3 and 4. The template table and the loop
store are not reset, and a program that uses an entry or template never
written gives undefined results. The geometry and program registers reset to
``H`` = ``MAX_ROWS``, border 0, offset 0, last entry 0, one iteration and
counted mode.

5.2 Strip ownership
-------------------

The strip has one owner at a time. It passes through three phases:

1. Load. ``s_axis_tready`` is high, and camera lines and configuration
   packets are accepted. The load phase begins at the end of reset, and at
   the issue of the read-out's last bank read of the previous strip. It ends
   at the last beat of the strip's line ``H-1``, and ``s_axis_tready`` is
   low from the next cycle on.
2. Program. The program starts once the strip holds ``H`` lines and the
   previous strip's last count word has entered the output FIFO.
3. Read-out. It starts after the program's last write-back. The result rows
   and then the count packet are sent.

No camera beat or configuration packet therefore meets a pass, a write-back
or a read-out, and a stalled result stream holds the next strip's program
back until its own counts are queued.

The strip height, the border value and the word offset are taken from the
geometry registers at the first beat of every camera line that starts while
the strip holds no line. A geometry packet accepted later in the strip
applies to the next strip. A discarded line leaves the strip as it was, so
after a discarded first line the next line takes the geometry registers
again. Templates, loop-store entries and the program registers are read
when the program runs, and a packet accepted at any time in the load phase
applies to that strip's program.

5.3 Program
-----------

An iteration is one pass for each loop-store entry from 0 to the last entry,
in order. In counted mode the program runs the set number of iterations back
to back. In until-no-change mode it stops after the first iteration in which
no pixel changed, and after the set number of iterations at most. Before it
decides, it waits for the changed flag of the iteration's last row, which
leaves a gap of about 12 cycles between iterations. An iteration has changed
when any pixel of any of its passes changed, whatever each pass counts, so two
passes that undo each other still count as a change. The iteration that ends
the program is counted in the status word, and the entry totals are those of
that iteration.

5.4 Read-out
------------

The read-out sends the ``H`` rows in order, each as one packet of
``LINE_BEATS`` beats with ``m_axis_tuser`` low and ``m_axis_tlast`` on its
last beat. Beat *i* of a row carries image word ``(i + offset) mod
LINE_BEATS``.

The count packet follows, with ``m_axis_tuser`` high on every beat. It holds
one word for each loop-store entry from 0 to the last, then a status word
with ``m_axis_tlast`` high. The words are listed below.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - Entry *e*
     - 17:0
     - Pass total of entry *e* in the last iteration that ran
   * - Entry *e*
     - 27:24
     - *e*
   * - Status
     - 7:0
     - Iterations that ran
   * - Status
     - 8
     - 1 if the program stopped after an iteration in which no pixel
       changed, the last allowed iteration included, and 0 in counted mode
   * - Status
     - 9
     - 1 if at least one camera line was discarded in the strip's load
       phase (section 5.5)
   * - Status
     - 10
     - 1 if at least one configuration packet was discarded in the strip's
       load phase (section 5.5)
   * - Status
     - 31:28
     - 4'hF

Every other bit is 0. Bits 9 and 10 are set from release 1.3 on, and in
releases 1.0 to 1.2 they read 0.

5.5 Discard flags
-----------------

Bits 9 and 10 of the status word tell the host that a strip lost a camera
line or a configuration packet in its load phase. Each flag is 1 if at least
one discard of its kind was decided in that load phase, and it does not
count them. A line that ends at beat ``LINE_BEATS-1`` and a packet that
takes effect set no flag.

A discard is decided at one beat of the packet, which the table below gives
for each case.

.. list-table::
   :header-rows: 1

   * - Bit
     - Discarded packet
     - Beat at which it is decided
   * - 9
     - Camera line with ``s_axis_tlast`` before beat ``LINE_BEATS-1``, a
       line of one beat included
     - The beat with ``s_axis_tlast``
   * - 9
     - Camera line without ``s_axis_tlast`` at beat ``LINE_BEATS-1``
     - Beat ``LINE_BEATS-1``
   * - 9
     - Camera line with ``s_axis_tuser`` high on a beat after the first
     - The beat with ``s_axis_tlast``, or beat ``LINE_BEATS-1`` of a long
       line
   * - 10
     - Configuration packet with ``s_axis_tuser`` high on a beat after the
       first
     - The beat with ``s_axis_tlast``
   * - 10
     - Configuration packet of a kind other than 1 to 4
     - The beat with ``s_axis_tlast``
   * - 10
     - Configuration packet whose length is not that of its kind (2 beats,
       or 3 for a loop entry), a header alone included
     - The beat with ``s_axis_tlast``
   * - 10
     - Geometry packet with ``H`` below 8 or above ``MAX_ROWS``, or a word
       offset of ``LINE_BEATS`` or more
     - The beat with ``s_axis_tlast``
   * - 10
     - Program packet with 0 iterations
     - The beat with ``s_axis_tlast``

A long line sets bit 9 once, at its beat ``LINE_BEATS-1``. The beats that
follow, up to and including the one with ``s_axis_tlast``, are dropped
(section 5.1) and set nothing. A line that lacks its ``s_axis_tlast``
therefore takes the next line with it, and bit 9 is the only report of
both. Template and loop-entry packets have no field to range-check, so
only their kind, length and ``s_axis_tuser`` can discard them. The bits
that section 5.1 names as ignored never set a flag.

A discard belongs to the strip in whose load phase its deciding beat is
accepted. Every beat is accepted in the load phase of some strip, so each
discard is reported in the status word of one strip only, unless a reset
loses it. Each flag is kept twice, in the registers listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Place
     - Set or loaded
     - Cleared
   * - Live flags
     - Input parser (``cla_stream_in``)
     - Set at the deciding beat of a discard
     - At the edge that raises ``s_axis_tready`` for the next strip's load
       phase (``strip_release``), and by reset
   * - Held flags
     - Beside the count words (``cla_stream_out``)
     - Loaded from the live flags when the strip's program starts
       (``program_start``)
     - Not cleared. They are loaded again at every program start.

The status word takes the held flags as it is written into the output FIFO.
An entry word never takes them, so bits 9 and 10 of an entry word are bits
of its pass total.

The program starts when the sequencer is idle, the strip holds ``H`` lines
and the previous strip's status word has entered the output FIFO
(section 5.2). No beat is accepted between a strip's last line and its
program start, so the held flags carry the discards of that strip's load
phase and no others. The load phase of strip *N+1* begins at the issue of
strip *N*'s last bank read, before strip *N*'s count packet has entered the
FIFO.
With ``m_axis_tready`` held low, strip *N+1* can therefore load whole and
set the live flags while strip *N*'s status word still waits. The held flags
of strip *N* stay in place, because the program of strip *N+1*, which
replaces them, waits until that status word has entered the FIFO.

Reset clears the live flags. The held flags are not reset. A reset loses
the program, the read-out and the output FIFO (section 6), so every status
word sent after a reset comes from a program started after it and carries
only discards decided after the reset. The discards of a strip that a reset
loses are lost with it. The rest of a packet that the reset interrupted is
discarded as section 6 describes, and sets bit 9 or bit 10 of the first
strip loaded after the reset.

6. Reset
========

``rst_n`` is asynchronous and active low. It must stay low for at least 4
rising edges of ``clk``, which covers the reset synchronizer, the registered
copy that reaches each partition, and the partition's own register. The
design leaves reset 2 rising edges after ``rst_n`` rises.
``s_axis_tready`` is low at the first three rising edges after ``rst_n``
rises and high from the fourth, so a beat offered in reset is taken at the
fourth.

A reset at any time loses the strip, the program, the read-out and the output
FIFO. ``m_axis_tvalid`` falls while ``rst_n`` is low and stays low until the
design leaves reset. A result row or count packet that was being sent ends
without its ``m_axis_tlast``, and the block then waits for a new strip. The
geometry and program registers return to their reset values. The template
table, the loop store and the banks keep their contents.

The input port takes the reset at a rising edge of ``clk``, the reset edge,
and ``s_axis_tready`` is low from the next edge until the design leaves
reset. A beat offered at the reset edge is transferred where
``s_axis_tready`` is high there, as at any other edge, and it is handled as
section 5.1 says. It takes its place in its packet, and where it is the
last beat of a well-formed template or loop-entry packet, the entry is
written. A packet that is not whole at the reset edge is lost, and a
geometry or program packet that ends there is undone by the reset like any
other.

The reset edge is the first rising edge of ``clk`` at which the port's
registers see the internal reset, which ``rst_n`` asserts at once through
the reset synchronizer. At the pins it follows from the time t at which
``rst_n`` falls, counted from a rising edge, as listed below. Where t lies
between the two figures, either edge can be the reset edge, and the rule
above holds for both. The figures come from static timing of the routed
1.7 top (run top_23, ``make reset-window``).

.. list-table::
   :header-rows: 1

   * - Corner
     - That edge is the reset edge where t is below
     - The next edge is the reset edge where t is above
   * - ``ss_100C_1v60``
     - -0.48 ns
     - +0.67 ns
   * - ``ff_n40C_1v95``
     - 0.00 ns
     - +0.38 ns

At power-up ``s_axis_tready`` is undefined until the first rising edge of
``clk`` with ``rst_n`` low, since no asynchronous clear acts on it, and it
is low from that edge on. The host must hold ``s_axis_tvalid`` low at that
first edge, as AXI4-Stream asks of a source in reset.

The edges of this section are those of ``clk`` at the pins, and the rules
above hold from cycle to cycle.

After reset the input parser is at a packet boundary. The host may start a
new packet, or go on with the packet that it had begun and send its rest.
The rest of a packet that follows section 5.1, that is a configuration
packet with ``s_axis_tuser`` high on its first beat only and the length of
its kind, or a camera line of ``LINE_BEATS`` beats, never takes effect. Its
first beat has ``s_axis_tuser`` low, so it is taken as a camera line, and
it has fewer than ``LINE_BEATS`` beats, so it is discarded as a short line.
A configuration packet with ``s_axis_tuser`` high on every beat breaks
section 5.1 and is discarded, and so is any rest of it, which is a lone
beat or holds a later beat with ``s_axis_tuser`` high. Only the rest of
another packet that breaks section 5.1, such as a line of more than
``LINE_BEATS`` beats, can form a packet that takes effect.

The internal reset is held inactive while ``scan_en`` is high, to avoid
resetting the design during a shift.

7. Requests that meet
=====================

The cases in which two requests can meet on one address or resource are
listed below with their outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Port 0 and port 1 of a bank on one address in one cycle
     - Never occurs. A pass writes row ``r-1`` about 12 cycles after it reads
       row ``r``, and the next pass reads row ``r-1`` ``2(H+1)`` cycles after
       this pass did, which is more for every ``H`` of 8 or more. Camera
       lines write only in the load phase and the read-out reads only after
       the last write-back. Were it to occur, the read data would be
       undefined.
   * - A camera write and a result write on port 0 in one cycle
     - Never occurs, since camera lines are accepted only in the load phase.
   * - A camera line or configuration packet during a program or read-out
     - Held off by ``s_axis_tready``.
   * - A geometry packet in mid-strip
     - Applies to the next strip (section 5.2).
   * - A template, loop or program packet in mid-strip
     - Applies to this strip's program.
   * - Two packets writing one template or loop entry
     - The later one wins.
   * - ``m_axis_tready`` low during a read-out
     - The read-out holds. A read is issued only for a free FIFO entry,
       counting the words in flight, so no word is lost.
   * - ``m_axis_tready`` low while the next strip loads
     - The next strip loads, and its program waits until the previous
       strip's status word has entered the FIFO.
   * - A discard while the previous strip's status word waits
     - Reported in the status word of the strip in load. The waiting status
       word keeps its own flags (section 5.5).
   * - ``s_axis_tvalid`` low in mid-line
     - The line waits, and nothing else changes.
   * - A template or loop-entry write and a reset
     - The write is made at the edge after the packet's last beat and a
       reset does not stop it, also where the reset edge of section 6
       takes that beat.
