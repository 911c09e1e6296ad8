..
   ============================================================================
   checks_02_reset.rst
   Reset simulation after the output register reset
   ============================================================================

Checks 02: reset simulation
===========================

The first reset simulation (Checks 01) found ``m_axis_tlast`` and
``m_axis_tuser`` unknown after reset, because the output register of
``cla_stream_out`` loaded them only on a pop. Commit 8766284 resets both
with ``m_axis_tvalid``. The top was then synthesized and laid out again,
and ``make reset-sim`` on the new routed netlist passes.

.. code-block:: text

   PASS reset s_axis_tready: known at every falling edge from the start of reset, low while rst_n was low
   PASS reset m_axis_tvalid: known at every falling edge from the start of reset, low while rst_n was low
   PASS reset m_axis_tlast: known at every falling edge from the start of reset
   PASS reset m_axis_tuser: known at every falling edge from the start of reset
   PASS reset simulation: no control output unknown after reset

The other checks of Checks 01 were not run again on this netlist.
