..
   ============================================================================
   top_12_signoff.rst
   Whole sign-off run of the top on the new tree
   ============================================================================

Top 12: whole sign-off run on the new tree
==========================================

A whole run of ``signoff run signoff/cla_top.toml --record`` was made on the
top of commit ba621c9, the layout of top 11, with the partition of
partition 11. It failed one check group.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        42 of 42 items passed, 316 s
   FAIL  clocks       8 of 10 items passed, 394 s
           fail slew/func/tt_025C_1v80: 196.15 ps (at most 150), u_bank_0.read_data[31]$_DFFE_PP_/CLK; 256 of 3332 pins over
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  lvs          11 of 11 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 2800 s
   figures: power_mw=130.62 setup_slack_ns=0.34484 hold_slack_ns=0.13357
   SIGNOFF FAIL cla_top (not signed off): 29 passed; failed: clocks

The 256 pins over the limit are the read registers of all eight banks.
Each bank's 32 read registers and the branch to its ``clk1`` buffer hung on
one clkbuf_16, about 190 fF, and the flow judged no clock slew at the
typical corner. The read registers now hang on two drivers of 16 each,
fed by one net, with the ``clk1`` branch on the driver nearer the pin. The
rest of the run passed: setup +0.345 ns and hold +0.134 ns, IR drop
0.197%, 130.6 mW, DRC and LVS clean, coverage 99.7% of lines and 99.5% of
branches, 28 of 30 and 18 of 20 mutants caught. The run took 55 minutes.
