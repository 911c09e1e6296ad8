..
   ============================================================================
   checks_03_sram_slew.rst
   The checks added for 1.2, each seen to fail on a bad input
   ============================================================================

Checks 03: SRAM slew, hand-off limits, byte equality and cell origin
====================================================================

Release 1.2 adds or changes four checks. Each was run on an input that it
must reject, and then on the 1.2 layout of the release run (run
signoff_05).

make sram-slew on 1.1
---------------------

The check holds every switching SRAM input pin to the figure that the
constraints give its corner (0.04 ns at tt and ff, 0.06 ns at ss). It was
run from a worktree of commit dd2da27 (087510a for the clock pins) whose build folder was that of the
1.1 release run signoff_04, on that run's sign-off parasitics, and failed
at every corner::

    PASS func ss_100C_1v60: SRAM input pins timed, worst setup slack 8.195 ns, worst hold slack 0.533 ns
    FAIL func ss_100C_1v60: worst SRAM input slew 0.358 ns at u_bank_4.u_sram.u_macro/din0[6], 416 pins over the limit of 0.06 ns
    PASS func tt_025C_1v80: SRAM input pins timed, worst setup slack 9.783 ns, worst hold slack 0.289 ns
    FAIL func tt_025C_1v80: worst SRAM input slew 0.219 ns at u_bank_4.u_sram.u_macro/din0[12], 416 pins over the limit of 0.04 ns
    PASS func ff_n40C_1v95: SRAM input pins timed, worst setup slack 10.426 ns, worst hold slack 0.189 ns
    FAIL func ff_n40C_1v95: worst SRAM input slew 0.157 ns at u_bank_2.u_sram.u_macro/csb1, 416 pins over the limit of 0.04 ns
    FAIL SRAM input slew (reports in /var/cache/ribes-build/sram11/sram_slew)

The worst of each class on 1.1 (``summary.rpt``, ss / tt / ff): address
0.348 / 0.208 / 0.145 ns, data 0.358 / 0.219 / 0.154 ns, select 0.344 /
0.212 / 0.157 ns, mask 0.001 ns at every corner, ``clk0`` 0.065 / 0.042 /
0.032 ns and ``clk1`` 0.102 / 0.060 / 0.043 ns (the clock pins reported
apart from commit 087510a on, run again on the same parasitics). The first build of 1.2, one ``buf_8`` a
pin, failed it too (run top_16).

Hand-off SDC limits
-------------------

The hand-off SDC of each corner carries ``sram_pin_slew`` as a figure, and
``check_handoff_sdc.py`` fails where it or ``sram_pins`` differs from the
flow's SDC. With ``set sram_pin_slew 0.5`` written into a copy of the
func, ss hand-off SDC::

    FAIL func ss_100C_1v60: sram_pin_slew is 0.5 in build/handoff_bad/cla_top_func_ss_100C_1v60.sdc, 0.06 in constraints/cla_top.func.sdc
    FAIL hand-off SDC: 1 of 1 modes and corners timed, tolerance 5 ps

On the hand-off SDCs written for the layout of run top_16, build B, every
mode and corner passed within 0.5 ps.

Byte equality in make frozen-1.1
--------------------------------

``make frozen-1.1`` compares the partition's final DEF and GDS with those
of 1.1 rebuilt from commit 9eec93c, since the sign-off's ``frozen`` check
stops on a layout equal to its start ("frozen.start is the final layout
itself"). Named on the top, whose layout differs, it failed::

    cla_top: final.def differs from 1.1 (or is missing)
    cla_top: final.gds differs from 1.1 (or is missing)

make cell-origin
----------------

The count fails on any cell of no known origin. On the 1.1 layout it first
failed on 43 tie cells that placement repair gives each tied pin
(``FAIL no origin for 39 cells named like u_bank_N.u_sram.u_macro_N`` and
four more); on the first two-stage 1.2 build it failed on the drivers'
first stages (``FAIL no origin for 256 cells named like
sram_pre_u_bank_N_dinN_N`` and 160 more). Both kinds have a rule of their
own now. The 1.1 table (layout of signoff_04)::

    timing repair buffers                               6866  cts
    synthesized gates                                   4461  floorplan
    synthesized flops (scan twins)                      3332  floorplan
    slew and load repair buffers                        3231  place
    hold buffers                                        1114  cts
    tree buffers, the flow's taps, chains and spine      847  cts
    antenna diodes                                       513  route
    spares and their ties                                448  global_place
    tree buffers, the tool's                             286  cts
    port buffers                                          81  place
    antenna repair buffers                                71  route
    tie cells, one for each tied pin                      43  place
    scan multiplexers                                      4  global_place
    synthesized ties                                       2  floorplan
    standard cells placed                              21299
    fill (apart)                                      472288
    tap (apart)                                        54328
