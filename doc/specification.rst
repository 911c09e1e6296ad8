..
   ============================================================================
   specification.rst
   Specification of Ribes-CLA
   ============================================================================

==============================
Ribes-CLA specification
==============================

1. Design
=========

Ribes-CLA is the binary cellular-logic array of a line-scan inspection
processor, built in sky130 (``sky130_fd_sc_hd``) for 83.3 MHz. Thresholded
camera lines are written into eight SRAM banks that hold one strip of the
image. A program of up to 16 operations then streams the strip, one row step
at a time, through one column processor for every image column. Each
processor evaluates a 3x3 hit-or-miss template with a boolean combine and
writes the result back in place. Result rows and pixel counts leave on a
second stream. The behaviour at the ports is given in Ribes-CLA interface,
sections 1 to 7, and is not repeated here.

The design has two levels. The top level ``cla_top`` holds the streams, the
configuration, the sequencer, the banks and the crossbars. Four identical
hardened partitions ``cla_partition`` (``u_partition_0`` to
``u_partition_3``, west to east) each hold ``COLUMNS`` column processors and
a population-count tree. ``COLUMNS`` is set in ``cla_pkg`` and never
overridden at instantiation. It is a multiple of 32 from 96 to 160.

The first synthesis count (run Partition 01) gave 7,845, 10,060 and 12,618
cells for a partition at 96, 128 and 160 columns. Four partitions and a top
of about 10,000 cells come nearest the planned 66,000 placed cells at 160, so
the design is built with ``COLUMNS`` = 160. The sizes that follow are listed
below, and the synthesized areas in section 9.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at 160
   * - Image width
     - 640 pixels, 20 words
   * - Row step
     - 3 cycles, the odd banks idle in the last
   * - Strip height
     - 8 to 170 rows
   * - Pass of 170 rows
     - 513 cycles

2. Units
========

Each unit below is one module in one file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``cla_stream_in``
     - top
     - Input register, packet parser and line packer of the camera/config stream
   * - ``cla_config``
     - top
     - Template table, geometry and program registers, and the strip's latched geometry
   * - ``cla_sequencer``
     - top
     - Strip phases, loop store, pass and row-step counters, bank addresses, operation word, crossbar selects
   * - ``cla_bank``
     - top
     - Port registers, read register and write register around ``cla_sram``
   * - ``cla_sram``
     - top
     - Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``cla_crossbar``
     - top
     - 8x8 by 32-bit registered crossbar, one for reads and one for writes
   * - ``cla_count_sum``
     - top
     - Row and pass totals of the four partitions, changed flag of an iteration, count words
   * - ``cla_stream_out``
     - top
     - 8-word FIFO and output register of the result stream
   * - ``cla_reset_sync``
     - top
     - Reset synchronizer, held inactive while ``scan_en`` is high
   * - ``cla_clock_gate``
     - both
     - Wrapper of ``sky130_fd_sc_hd__sdlclkp``
   * - ``cla_lockup_latch``
     - partition
     - Wrapper of ``sky130_fd_sc_hd__dlxtn`` at each chain end
   * - ``cla_partition``
     - partition
     - Port registers, operation broadcast, column processors, count tree
   * - ``cla_column``
     - partition
     - One column processor
   * - ``cla_popcount``
     - partition
     - Pipelined population count of a partition row

3. Data flow and pipeline
=========================

3.1 Row step
------------

A pass over a strip of ``H`` rows takes ``H+1`` row steps. Step *k* reads
row *k* as the south row (the border value at step ``H``) and evaluates row
``k-1`` (no row at step 0). In cycle *c* of a step, every bank is read at
address ``STEP_CYCLES*k + c``, so partition *p* receives words ``2c`` and
``2c+1`` of its row from banks ``2p`` and ``2p+1``. At 128 columns that is
columns 0 to 63 of each partition in the first cycle and 64 to 127 in the
second.

3.2 Read pipeline
-----------------

The registers that one bank word passes are listed below, counted in rising
edges from the issue of the read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - Bank read address (``addr1``, ``csb1``)
     - ``cla_bank``, beside the port-1 pins
   * - 1
     - SRAM address latch, data valid after the falling edge
     - SRAM
   * - 2
     - Bank read register
     - ``cla_bank``, in the read channel
   * - 3
     - Read crossbar output register
     - ``cla_crossbar``, spine
   * - 4
     - Partition input register
     - ``cla_partition``, south edge
   * - 5
     - South window register of that word pair
     - ``cla_column``

Every word passes the same five registers, so the read latency is 5 cycles
for every bank and partition word by construction. The sequencer drives
``op_load`` to the partition pins in the same cycle as the crossbar register
drives the word pair, that is 3 cycles after the address issue.

The evaluation of a row is one cycle from the window registers, including the
neighbour's across a partition boundary over the shift bus, to the result
register. ``op_evaluate`` reaches the pins in the cycle after the row's last
word pair, so at 128 columns a row's evaluation and the next row's first load
share one edge.

3.3 Write-back
--------------

The result of row ``k-1`` enters the result register at edge 6 of the read
of step *k*'s last word pair. Its word pairs leave in the next cycles through
the partition's output register, the write crossbar register and the bank
write register, so at 128 columns port 0 latches them at edges 10 and 11.
That is 12 cycles after the read of row *k* began. The next pass
reads row ``k-1`` ``2(H+1)`` cycles after this pass did, which is more than
12 for every strip of 8 rows or more, so 8 is the smallest height.

3.4 Stream paths
----------------

A camera beat passes the input register, the line packer register, the write
crossbar register and the bank write register, and is written at the fourth
edge after it was accepted. Camera words enter the write crossbar on input 0
in the load phase. A read-out word passes the bank read address, the SRAM,
the bank read register and the read crossbar's port 0, and enters the FIFO
at edge 4. So up to five words are in flight when ``m_axis_tready`` falls,
and a read is issued only while the FIFO's free entries exceed the words in
flight.

Both crossbars are at identity during passes. They serve stream access and
the word offset, which rotates only the read-out.

4. Memories
===========

Eight banks of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um)
hold the strip. Port 1 (read only) supplies the south rows and the read-out.
Port 0 (read-write) is written with results and camera lines, with all four
byte masks set, and is never read. The macro has a typical-corner Liberty
only, so every path through it carries a 10% derate and its figures are
estimates.

The macro drives ``dout1`` from the falling edge after the address latch to
a short hold after the next rising edge of ``clk1``. Its Liberty gives only
the falling-edge arc, so static timing takes the data as stable until the
next falling edge. The bank read register must therefore be clocked no later
than the bank's ``clk1`` pin, less the register's hold time and the OCV
margin. ``make insertion-delay`` checks this for every bank at both corners.

5. Clocks, reset, modes and test
================================

5.1 Clock and modes
-------------------

There is one clock ``clk``, 12.0 ns in mode ``func`` and 40.0 ns in mode
``shift``. Uncertainty is 0.35 ns for setup and 0.05 ns for hold in both
modes. Timing is signed off at ``ss_100C_1v60`` with maximum RC and at
``ff_n40C_1v95`` with minimum RC, with 5% OCV.

5.2 Reset
---------

``rst_n`` is asynchronous at the top port. ``cla_reset_sync`` asserts the
internal reset at once and releases it at the second rising edge, and the
top's control registers take it as an asynchronous reset. A registered copy
goes to each partition's ``rst_n`` port, where it is registered again and
used as a synchronous reset of the control registers. The windows, the
result and bit-plane registers, the template table, the loop store and the
banks are not reset. Nor is the input register's valid bit in
``cla_stream_in``, because the template table's and loop store's write
strobes must not pass through state that the asynchronous reset clears.

The input port takes the internal reset at clock edges, so that the pins
show a beat as taken exactly when the port's registers take it with its
place in its packet (Ribes-CLA interface, section 6). The registers are
listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
   * - ``s_axis_tready``
     - Loads 0 at every edge where the internal reset is asserted
   * - ``port_reset_n``
     - Loads the internal reset at every edge, without reset of its own
   * - ``beat_count``, ``packet_config``, ``packet_late_user``,
       ``strip_held``
     - Load their reset values at every edge where ``port_reset_n`` is low
   * - Input register (``beat_valid``, ``beat_*``)
     - None. ``beat_valid`` is 0 from the edge after ``s_axis_tready``
       falls

The packet state must not be cleared before ``s_axis_tready`` has fallen.
Wherever ``port_reset_n`` takes the asserted reset, ``s_axis_tready`` has
taken it by the next edge, at which the state is cleared. This follows from
sign-off's setup check of the path from the synchronizer's last stage to
the ``s_axis_tready`` register and its hold check of the path to
``port_reset_n``, which share their launch and the wires after it, so the
order holds at every corner that sign-off times. ``make reset-window``
gives the edges at the pins and checks the order on the layout.

The minimum reset length is 4 rising edges: one for the
top's copy, one for the partition's register, one to clear the partition's
control registers, and one to spare.

5.3 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop at both levels. Each partition has four
chains, entering on its west edge (``scan_in[3:0]``) and leaving on its east
edge (``scan_out[3:0]``) through a lockup latch. In the RTL each chain is the
lockup latch alone, and the flow stitches the partition's flip-flops in front
of it. The four top chains run from ``scan_in[3:0]`` through the top's own
flip-flops and then through partitions 0 to 3 in order to ``scan_out[3:0]``.
``scan_en`` drives every scan enable and the test enable of every clock gate,
and holds the internal reset inactive.

Clock gates stand at the top in front of the loop store, the template table,
the configuration registers and the line packer, and in each partition in
front of the window registers of each word pair, the bit-plane registers and
the result registers.

6. Timing budgets
=================

6.1 Streams
-----------

The stream budgets count from the mean clock arrival at the port registers,
so every SDC sets its port delays against that arrival. Both directions of an
interface get its delay, as listed below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Max (ns)
     - Min (ns)
   * - Camera/config stream
     - ``s_axis_*``
     - 4.8
     - 0.0
   * - Result stream
     - ``m_axis_*``
     - 6.0
     - 0.0

Every stream port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF.

6.2 Partition ports
-------------------

A partition input goes straight to a register and an output comes from one,
so the cycle less 0.35 ns of uncertainty is split between the levels as
below. The shift bus is the one combinational path across the boundary, from
a window register of the edge column through ``east_out`` or ``west_out``,
the 20 um channel and the neighbour's evaluation to its result register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top
     - Partition
     - Delay in the partition's SDC
   * - ``xbar_rd_data``, ``op_*``, ``rst_n``
     - 8.0 ns, register to pin
     - 3.65 ns, pin to register
     - input 8.0 max, 0.0 min
   * - ``xbar_wr_data``, ``count_*``
     - 9.65 ns, pin to register
     - 2.0 ns, register to pin
     - output 9.65 max, 0.0 min
   * - ``east_out``, ``west_out``
     - 1.0 ns in the channel
     - 2.0 ns in the driver
     - output 9.65 max, 0.0 min
   * - ``west_in``, ``east_in``
     - 1.0 ns in the channel
     - 8.65 ns in the receiver
     - input 3.0 max, 0.0 min

Hold on the shift bus needs at least the clock skew between two neighbouring
partitions, which the evaluation logic behind the pins covers several times.

6.3 Clock tree
--------------

The insertion delay from the top ``clk`` pin to every flip-flop and SRAM
clock pin is at most 6.0 ns at the slow corner with the 5% late derate, and
the skew across both levels is at most 0.7 ns. The tree is built in the
Ribes-CLA top floorplan, section 9, and aims at a skew of 0.55 ns.

The windows follow from two measured structures. A partition's own tree
takes 1.45 to 1.58 ns from its root to its flip-flops at the slow corner
with its spare flops among the sinks (runs partition_12 and top_14), so
partition pins at 3.25 to 3.40 ns put the partition flip-flops at 4.70 to
5.00 ns, and the top's flip-flops are balanced to them. Each bank's ``clk1`` pin follows its read registers by the delay of
one buffer at the pin, about 0.30 ns at the slow corner and 0.09 ns at the
fast corner, which gives the read registers a hold margin of at least
0.05 ns beyond the 0.05 ns asked (DR-12). The read registers therefore come
first, so that their ``clk1`` pins land at the top of the window. The
windows at ``ss_100C_1v60``, late edge with the derate, are listed below.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - From (ns)
     - To (ns)
   * - Partition clock pins
     - 3.25
     - 3.40
   * - Partition flip-flops
     - 4.70
     - 5.00
   * - Top flip-flops other than the read registers
     - 4.70
     - 5.00
   * - Bank read registers
     - 4.50
     - 4.75
   * - SRAM ``clk0`` pins
     - 4.70
     - 5.00
   * - SRAM ``clk1`` pins
     - 4.75
     - 5.05

The windows span 0.55 ns. ``make insertion-delay`` judges every window, the
insertion and the skew on the routed layouts of both levels.

7. Floorplan and power
======================

The floorplan follows the data flow. The outlines, the port channel C1, the
bank positions and orientations, the pins and the power grids are derived in
Ribes-CLA top floorplan, sections 2 to 7. A partition's core is its
synthesized area with scan flip-flops at a utilization of 0.50, in a 3:2 die.
The top's core is as wide as the partition row and as tall as a utilization
of 0.45 requires. The resulting dies are listed in section 9.

Static IR drop at ``ss_100C_1v60``, with 6 mW for each SRAM, is held to
1.0% within a partition and 2.0% at the top, since the drops add to at most
3% per rail. A partition has met1 rails and met4 straps with its supply pins
on met4. The top has met4 straps in the channels and the spine and met5
straps over the whole die, and is fed at the ends of its straps on the west,
east and south edges.

8. Verification
===============

A Python reference model (``model/cla_model.py``) implements the interface
document at the packet level. Its case generator writes the bench's cases
into ``tests/cases``. The self-checking bench ``tb/cla_top_tb.sv`` drives
those cases through ``cla_top`` with the stalls, resets and malformed
packets of each run and compares every output beat. The RTL carries
assertions on the read latency of every bank and on the bank-port rules.
The SRAM simulation model checks the first rule of Ribes-CLA interface,
section 7, at its own pins in every run of the bench but ``test=scan``:
port 1 never reads the address that port 0 writes in the same cycle. The
model judges it from the first edge with both ports idle, which the first
reset gives, and stops the run at the first breach. The check stays in place
in the mutant runs and on the netlists, where the RTL assertions are absent.

The runs of the bench are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=directed``
     - Erosion, dilation, isolated points, subfield thinning, bit-plane
       registers, every template position alone and every register as
       either operand
   * - ``test=random +seed=1``, ``+seed=2``
     - Random programs and images with random input gaps and output stalls
   * - ``test=edges``
     - Every partition and word boundary and both array edges, heights 8 and
       170, non-zero offsets
   * - ``test=stalls``
     - Short and long output stalls at every beat of a row, the next strip
       waiting at the input
   * - ``test=malformed``
     - Malformed lines and packets between good ones, a geometry packet
       inside a strip
   * - ``test=reset +at=stream_in``, ``+at=pass``, ``+at=stream_out``
     - Reset in a configuration packet and in a camera line with the next
       beat offered, in a program with the next strip waiting, and in a
       result row with a beat valid after an output stall of 16 cycles. Each
       run fails if its reset misses the transfer it names
   * - ``test=reset_random +seed=2``
     - Random case 2 with random input gaps and output stalls, run whole,
       then twice up to a reset at a cycle drawn over the case's length, and
       then whole after the last reset
   * - ``test=reset_edge``
     - With the routed top's delays at the pins, ``rst_n`` falling at each
       tenth of a ns from one period before to one period after the edge of
       the last beat of a template and of a loop-entry packet
   * - ``test=stop_rule``
     - Counted and until-no-change programs, one that never converges
   * - ``test=workload +passes=8``
     - One strip of 170 rows and 8 counted passes, printing
       ``FIGURE pass_cycles``
   * - ``test=scan``
     - Shift with ``scan_en`` high, each chain's ``scan_out`` repeating its
       ``scan_in`` after a fixed number of cycles (1 in the RTL, the chain's
       length in a stitched netlist)

The run ``test=discard`` plays the case of ``test=malformed`` and then 19
checks, each from its own reset. Seventeen check status bits 9 and 10:
short and long lines, each kind of discarded configuration packet, packets
with ``s_axis_tuser`` high after their first beat, both flags in one strip,
a clean strip after a discard, a discard owed to the strip that is loading
while the previous status word waits, a reset in mid-packet, a reset 6.0 ns
after the header of a loop-entry packet sent with ``s_axis_tuser`` high on
every beat, whose rest the source then sends, and entry totals with bits 9
and 10 in every combination. The other two reset the block in the cycle
after the last beat of a template packet and of a loop-entry packet, with
``rst_n`` falling 1.1 ns, 6.0 ns and 11.9 ns after the edge that takes the
beat, and a strip after the reset must show the packet in effect. In each
of these resets the last packet waits until the case's output is in, so
that the reset cuts no output. The checks that came with release 1.3 fail on
the RTL of release 1.2, and the four added in release 1.6 on the RTL of
release 1.5 (run bench_04). The whole run then goes on with the sweep of
``test=reset_edge``. The sign-off bench list runs ``test=discard`` in place
of ``test=malformed`` and ``test=reset_edge``, since the list holds twelve
runs.

In ``test=reset_edge`` the design sees the pins through the delays of the
routed 1.6 top at ``ss_100C_1v60`` and ``ff_n40C_1v95`` (run top_22): its
clock 4.875 and 1.820 ns after the pin's, its ``rst_n`` 4.147 and 1.457 ns
after the pin's, and the stream inputs with the clock's delay, while
``s_axis_tready`` reaches the pin 1.028 and 0.319 ns after the design's
output. For each corner and each of a template and a loop-entry packet,
``rst_n`` falls at each of the 241 times from 12.0 ns before to 12.0 ns
after the pin edge at which the last beat is offered, and is low for 4
edges. The host sees only the pins. The entry must hold the new contents
exactly when every beat of the packet was transferred there, which one strip
for every 16 cases shows through its count words. The run fails on the input
parser of release 1.6 where ``rst_n`` falls from 5.1 ns before to 0.7 ns
after the edge at ss and from 1.7 ns before to 0.3 ns after it at ff, and
passes on 1.7 (run bench_05).

Every run also checks the stream protocol and that ``scan_out`` holds while
``clk`` is high. The directed and edge runs are built and run at 96, 128 and
160 columns by ``make bench-sizes``. The sign-off bench list holds at most
twelve runs, so ``test=reset_random +seed=2`` stands there for
``test=random +seed=2``, whose case and checks it contains.

Every reset of the bench holds ``rst_n`` low for exactly 4 rising edges, the
minimum of section 5.2. It falls and rises a quarter period after an edge,
except where ``test=discard`` and ``test=reset_edge`` reset near a packet's
last beat or header and it falls at the times given above. From the first
edge with ``rst_n`` low to the second edge after it rises, ``m_axis_tvalid``
must be low at every edge, and so must ``s_axis_tready`` from the second
edge. At the first, the reset edge of Ribes-CLA interface, section 6,
``s_axis_tready`` must be known, and a beat that it takes counts as any
other. Only the first edge of the power-up reset is not judged, because the
state before it is unknown. An input beat is offered and
``m_axis_tready`` is held high through the reset. ``s_axis_tready`` must
still be low at the third edge after ``rst_n`` rises, and the beat must be
taken at the fourth, where ``m_axis_tvalid`` must still be low. Every output beat after a reset is compared with the case
sent after it. Each reset prints the handshake of both streams as it falls.
The cycles that ``test=reset_random`` draws depend on the simulator's random
generator.

The design has one clock and one reset, so a reset alone, all resets
together and a reset in each cycle of a transfer between clocks are the same
test of ``rst_n``. The reset requirements are covered by the runs below.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Runs
   * - Reset alone with the input stream in a transfer
     - ``test=reset +at=stream_in``
   * - Reset alone with the output stream in a transfer, beats outstanding
     - ``test=reset +at=stream_out``
   * - Reset alone in a program
     - ``test=reset +at=pass``
   * - Reset in the cycle after a packet's last beat, early, mid-cycle and
       late
     - ``test=discard``
   * - Reset near the edge of a packet's last beat, at the routed top's
       delays
     - ``test=reset_edge``, within ``test=discard`` in the sign-off list
   * - No transfer on the output stream in reset, none on the input stream
       after the reset edge
     - Every run
   * - An access on both streams in the first cycle after reset
     - Every run but ``test=scan``, at every reset
   * - Reset of the minimum length, 4 rising edges
     - Every run
   * - Reset from a random state
     - ``test=reset_random +seed=2``, from random traffic at a random cycle.
       The gate-level sign-off runs also start every run from random
       register contents
   * - Resets together, reset in each cycle of a transfer between clocks
     - None needed, one clock and one reset

The mutant check of the sign-off left the survivors listed below in the
release run (run signoff_02). Each is caught by the runs named, or stays for
the reason given.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Caught by, or reason
   * - Top, 0
     - ``u_count_sum.entry_last_q`` stuck at 1, so that the last row of
       every pass raises ``iteration_done``
     - Stays. The sequencer reads ``iteration_done`` only while it waits
       after the pass of the last entry in until-no-change mode. The flag of an earlier entry
       arrives 12 cycles after the end of its pass, and the next pass lasts
       at least 27 cycles (9 row steps of 3 cycles at the smallest height
       of 8), so the extra flag always falls inside a pass and is not read
   * - Top, 10
     - A lockup latch inside a chain held open
     - Stays. The latch before it already holds its input steady through
       the high phase, so only hold time changes
   * - Top, 93
     - ``u_count_sum.row_valid`` never reset
     - Stays. The register is loaded in every cycle from ``pair_valid``,
       which is reset, so it is 0 again after the first edge of any reset
       of 4 edges
   * - Top, 101
     - ``u_bank_0`` reads on every cycle
     - Every run but ``test=scan``, through the port rule of the SRAM
       model. The bank's held read address meets the next camera or result
       write to it
   * - Partition, 4
     - D input of the lockup latch of chain 3 inverted
     - Stays. The mutant lands in all four partitions, and every top chain
       passes the four latches in series, so the inversions cancel and the
       top's ``scan_out`` repeats ``scan_in`` after the same delay. Only a
       partition's own scan ports would show it, and the bench must not
       reach inside the design

9. RTL freeze
=============

The RTL is frozen at commit 8766284, the last change to ``rtl/``. Every later
change to the RTL needs a reason from a report, a review or a failing test,
and is listed here with it. The synthesized cell areas and the outlines that
they give are listed below. The die areas are sign-off goals on
``die_area_um2`` in each level's locked limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Rule
     - Die (um)
     - Die area (um2)
   * - ``cla_partition``
     - 12,618
     - 99,736, and 10,585 for scan flip-flops
     - Core at 0.50, 3:2 die
     - 587.88 x 391.68
     - 230,261
   * - ``cla_top``
     - 7,880
     - 101,039, with 8 banks and 4 partitions 3,298,390
     - Core as wide as the partition row, at 0.45
     - 2452.72 x 3084.48
     - 7,565,366

Changes to the RTL after the freeze:

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.4
     - Status bits 9 and 10 (a camera line or a configuration packet
       discarded in the strip's load phase) in ``cla_stream_in``,
       ``cla_stream_out``, ``cla_sequencer`` and ``cla_top``, with the
       reference model, the run ``test=discard`` and its cases: the change
       of release 1.3 applied unchanged to the sources
     - Release 1.3 carried the bits as a change of all layers on the 1.2
       top, built from a patched copy of the sources, so the RTL of record
       did not describe the released block. Applied to the sources, the
       RTL, the bench and the layout of 1.4 describe the same function, and
       the copy, which no longer applies to sources that carry the change,
       is removed. The partition's RTL does not change.
   * - 1.6
     - ``cla_stream_in``: the input register's valid bit without reset, and
       a packet with ``s_axis_tuser`` high on a beat after its first
       discarded (Ribes-CLA interface, sections 5.1 and 6). The reference
       model, the case generator, the cases and the bench follow
     - A template or loop-entry packet whose last beat was taken was lost
       when ``rst_n`` fell in the next cycle, since the write was decoded
       from the valid bit that the reset cleared. The same path ran from
       ``rst_n`` to the enables of the 32 table clock gates with no hold
       check. The rest of a loop-entry packet cut by a reset was taken as a
       well-formed template packet, with a clean status word. Each case
       fails in the bench on the RTL of 1.5. The partition's RTL does not
       change.
   * - 1.7
     - ``cla_stream_in``: ``s_axis_tready`` and the packet state take the
       reset at clock edges (section 5.2), with ``port_reset_n`` added. The
       bench's reset check and ``test=reset_edge`` follow
     - Where ``rst_n`` fell within a few ns of an edge, the pins could show
       a beat as taken while the asynchronous clear had already reached the
       port's registers, so the beat was not taken or took index 0, and a
       template or loop-entry packet whose last beat the pins took did not
       take effect. ``test=reset_edge`` fails on the RTL of 1.6. The
       partition's RTL does not change.
