..
   ============================================================================
   eco_08_discard_flags.rst
   Trial of the discard flags as a metal-only change
   ============================================================================

ECO 08: discard flags as a metal-only change on 1.2
===================================================

The change ``eco/discard_flags`` reports discarded camera lines and
configuration packets in bits 9 and 10 of the status word. Its RTL keeps a
live flag for each kind beside the parser (the configuration flag inverted,
so that it fits the cluster's set flip-flop), clears them when the previous
strip releases the banks, loads held copies when the strip's program starts
(a new ``program_start`` output of the sequencer) and adds them to the FIFO
write word of the status word alone. The write word of 1.2 stays a named net
in the copy's synthesis, so that the flags join it and every entry word keeps
its total. The trial ran ``make eco-discard_flags`` on the released 1.2 top
(final DEF ``e857f8ff...``, commit d8ceb92) at commit 21b4977.

Planner as it stood
-------------------

The FIFO stores each entry through its own input gate, so 16 endpoints
changed (bits 9 and 10 of 8 entries). The planner rebuilt every entry's gate,
and the copy's 16-way entry select with it:

.. code-block:: text

   eco: 16 changed endpoints, cone 38 gates, remap 1 gives 79 cells
   eco: 16 changed endpoints, cone 38 gates, remap 2 gives 88 cells
   eco: no free spare nand2_1 within 598 um of u_stream_out.storage[7][9]$_DFFE_PP_/D (nearest 619 um)

Three extensions followed (commits 746d36f, ad4ebd6, 21b4977). With
``--narrow`` an endpoint is mended at the input pin of its base gate that
reads the write data, so the 16 endpoints become 16 pin moves onto two new
nets, each the old write data or the held flag in a status word. With
``--chain`` a spare beyond the single-cell reach of 598 um may be taken, a
long net is carried through the fewest free ``buf_8`` whose hops fit the
drive model, a chain may start from a buffered copy of a boundary net, and a
boundary net that no free spare can read within the 0.5 ns limit at ss is
left out of the cut, which then reaches further back. ``--place`` puts the
live flags in the stream-in cluster beside the parser and the held flags
beside the sequencer, as planned. The plan step now runs with a fixed hash
seed, because two plans on the same inputs had listed 6 and 9 unreadable
nets.

Result
------

With narrowing alone the cone fell to 22 gates and 37 remapped cells, and
the plan stopped on reach (``no free spare sdfstp_1 within 598 um of
u_stream_in.config_clean``). With chains the plan stops in the cut:

.. code-block:: text

   eco: note: boundary _01019_ (buf_1 at (506, 1285) um, 2 equal nets): best reader spare_stream_in_1_0_mux2_1_0 on net11844 loads it with 57.9 fF against 26.2 fF at the slew limit
   eco: note: boundary _00892_ (nand2_2 at (512, 1282) um, 1 equal nets): best reader spare_stream_in_1_0_mux2_1_0 on _00892_ loads it with 61.4 fF against 59.4 fF at the slew limit
   eco: note: boundary _01023_ (nand2b_1 at (496, 1285) um, 2 equal nets): best reader spare_stream_in_1_0_mux2_1_0 on _01023_ loads it with 59.6 fF against 29.7 fF at the slew limit
   eco: note: boundary _01031_ (a21oi_1 at (838, 1359) um, 1 equal nets): best reader spare_stream_in_1_0_clkdlybuf4s25_1_0 on _01031_ loads it with 41.5 fF against 13.2 fF at the slew limit
   eco: note: boundary _01105_ (or4b_1 at (540, 1280) um, 1 equal nets): best reader spare_stream_in_1_0_mux2_1_0 on _01105_ loads it with 46.9 fF against 34.1 fF at the slew limit
   eco: note: boundary u_stream_in.header_kind[3] (sdfxtp_1 at (540, 1274) um, 1 equal nets): best reader spare_stream_in_1_0_mux2_1_0 on u_stream_in.header_kind[3] loads it with 54.7 fF against 33.1 fF at the slew limit
   eco: output Q of u_stream_in.header_kind[3]$_DFFE_PP_ has no net in the base that a spare can read within the slew limit

Each figure is the best of every free spare (any kind but the diode) on
every base net of equal value, with the driver's own loads, at the slow
corner's table for 0.5 ns. A configuration packet is discarded when its
kind is unknown, and bit 3 of the kind exists only in ``header_kind[3]``,
whose one net is driven by a ``sdfxtp_1`` among the header decode at
(540, 1274) um. The nearest spare is in cluster ``spare_stream_in_1_0``,
210 um east, and the wire to it alone (about 42 fF at 0.2 fF/um) is beyond
the flip-flop's reach at the limit. The five decode nets that the cut met
first sit in the same place and cannot be read either (margins of -2.0 to
-31.7 fF). So the configuration flag cannot be decided on the spares
without breaking the slew limit at its first net.

Re-deriving the kind would take a copy of the header register on a spare
flip-flop, loaded from the beat data, and the whole kind, length and field
check again, more than the 37 remapped cells of the narrowed cone, which
still read the decode nets. Within 200 um of the 50
parser registers there are two clusters (``spare_stream_in_0_0`` and
``spare_stream_in_1_0``), with 6 flip-flops, 14 logic gates and 4 ``buf_8``
in all; the next clusters are 450 to 630 um away. That is not a choice of
spares for this change but a change of the design, and it was not tried.

The line flag alone (``make eco-line_flag``, the same RTL without the
configuration flag) needs 12 remapped cells and also stops in the plan:

.. code-block:: text

   eco: 8 changed endpoints, cone 8 gates, remap 1 gives 12 cells
   eco: note: 1 new pins of _01008_ read net8861, an equal net with room (145.5 fF against 74.2 fF)
   eco: note: _01374_: chain of 1 buf_8 from _01374_ (spare_count_sum_1_0_buf_8_1), last stage 146.0 fF against 158.5 fF
   eco: no chain of free buf_8 carries _04251_ (139.1 fF against 31.0 fF) to its 1 loads

Its held flag's select was carried by one chain buffer, but its 12 cells
went to seven clusters, since each cluster holds one gate of each kind, and
one gate was placed where the parser's ``inv_1`` on ``_04251_`` would see
139.1 fF, with no ``buf_8`` within that driver's reach. The planner places
gates one at a time from the loads back, so this probe shows a limit of the
planner as much as of the spares.

.. list-table::
   :header-rows: 1

   * - Planner
     - Changed endpoints
     - Cone
     - Remapped cells
     - Stop
   * - 1.2 planner
     - 16
     - 38 gates
     - 88
     - reach, ``nand2_1`` at 619 um
   * - ``--narrow``
     - 16, on 2 nets
     - 22 gates
     - 37
     - reach, ``sdfstp_1`` at 603 um
   * - ``--narrow --chain --place``
     - 16, on 2 nets
     - cut at 6 unreadable nets
     - none
     - ``header_kind[3]`` unreadable, 54.7 fF against 33.1 fF
   * - line flag alone
     - 8, on 1 net
     - 8 gates
     - 12
     - chain, ``_04251_`` 139.1 fF against 31.0 fF

Patch set
---------

The patch set holds the RTL, the reference model (bits 9 and 10 for each
strip, cleared when the next strip's load starts and by reset), the case
generator, the regenerated cases and the bench. The bench allows 12 runs,
so the new checks share one run, ``+test=discard``, which plays the
malformed case and then each check after its own reset, in place of
``+test=malformed``; ``+check=NAME`` runs one check alone. The reset runs
now expect the flag that the rest of an interrupted packet raises. Each
check was run alone on the 1.2 RTL with the changed bench and on the
change:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2 RTL
     - Change
   * - ``discard_short_line``, ``discard_height_low``, ``discard_height_high``, ``discard_offset``, ``discard_zero_iterations``, ``discard_both``, ``discard_then_clean``, ``discard_reset``
     - fail, 2 errors each
     - pass
   * - ``discard_long_line``, ``discard_unknown_kind``, ``discard_alternate``
     - fail, 3 errors each
     - pass
   * - ``discard_wrong_length``
     - fail, 4 errors
     - pass
   * - ``discard_totals`` (entry totals of 1,536 and more before a flagged status word)
     - fail, 5 errors
     - pass
   * - ``discard_clean``, ``discard_stall`` (the next strip loads while the count packet waits)
     - fail, 1 error each
     - pass

On the patched copy, sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) passed the design check with 12
runs, the bench (15 items), coverage at 99.67% of lines and 99.54% of
branches, and mutants at 28 of 30 and 19 of 20, with survivors 0, 10 and
93 as in 1.2. The lock check failed on the four changed RTL files, as it
must on a copy that changes them. In the trial, ``make eco-discard_flags``
regenerates the cases from the patched model and finds them equal.

Verdict
-------

No choice of spares found meets the slew limit: the configuration flag's
decision needs a register output that no spare can read within 0.5 ns. The
change was stopped at its trial, before any edit, route, timing or sign-off
run, and discard flags are left to a release that changes the base layers.
Not run: edits, timing at ss and ff, routing, antennas, the spare-diode
connection and sign-off. The patch set holds the change and its bench
checks, so that the trial rebuilds and a later release can start from it.
