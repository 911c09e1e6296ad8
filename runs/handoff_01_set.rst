..
   ============================================================================
   handoff_01_set.rst
   Stand-alone hand-off constraints and the hand-off set
   ============================================================================

Handoff 01: stand-alone constraints and the hand-off set
========================================================

The hand-off constraints were written and the hand-off set collected and
read back on the routed top of commit e93f100 (``final.def`` sha256
``23ef829bb5c0b8b7d29988983181795fec4d4162886a40674b9e1c0b4288875d``) with
the partition of partition 09 (``final.def`` sha256
``3f8a4686c0ebab9033974ba9c5ad094c7980e396ce168dbb7ff6800594e81e92``) and the
sign-off outputs of top 10 and partition 09. The build folder was a copy of
that finished build. Its stage stamps name the files under ``build/``, so
with another ``BUILD`` every stage from synthesis on would have run again,
although every input has the content that its stamp records. The targets
were therefore run with make's ``-o`` for the layout, view and GDS targets
of both levels, and only the new ``handoff_sdc`` stage ran (151 s). The set
holds the views and GDS that the sign-off runs read, which ``handoff.py``
now checks by digest.

.. code-block:: text

   make BUILD=/var/cache/ribes-handoff -o eco-top -o views-top -o gds-top \
        -o eco-partition -o views-partition -o gds-partition check-handoff-sdc
   make BUILD=/var/cache/ribes-handoff -o eco-top -o views-top -o gds-top \
        -o eco-partition -o views-partition -o gds-partition check-handoff

1. Hand-off constraints
=======================

Each hand-off SDC is written in a timing session of its own on the routed
top, with the sign-off parasitics of its corner, after the flow's SDC has
been read behind the built tree. The port delays are given against the
plain clock and include the clock's arrival at the register that
``at_mean_arrival`` chose. The registers and their arrivals are listed
below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register clock pin
     - Late (ns)
     - Early (ns)
   * - ``ss_100C_1v60``
     - ``u_bank_4.port_read_address[4]$_DFFE_PP_/CLK``
     - 4.979
     - 4.505
   * - ``tt_025C_1v80``
     - ``u_bank_2.port_write_address[0]$_DFFE_PP_/CLK``
     - 2.776
     - 2.511
   * - ``ff_n40C_1v95``
     - ``u_write_crossbar.out_data[74]$_DFF_P_/CLK``
     - 1.868
     - 1.690

The camera stream's 4.8 ns budget thus becomes ``-max 9.779`` and
``-min 4.505`` at ``ss_100C_1v60``, and the scan outputs' 2.0 ns in mode
``func`` become ``-max -2.979``. The comments, derates, limits, case analysis
and exceptions are carried over from ``constraints/`` as they stand.

``make check-handoff-sdc`` timed the routed top with the flow's SDC and
with the hand-off SDC at each mode and corner. The worst slacks agree to
within 0.5 ps, overall and at each of the 82 ports, as the table below
shows. The flow's figures lie within 1 ps of those of top 10.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow (ns)
     - Setup, hand-off (ns)
     - Hold, flow (ns)
     - Hold, hand-off (ns)
     - Largest difference at a port (ps)
   * - func
     - ``ss_100C_1v60``
     - 0.5662
     - 0.5663
     - 0.4129
     - 0.4129
     - 0.3
   * - func
     - ``tt_025C_1v80``
     - 1.9943
     - 1.9944
     - 0.2193
     - 0.2193
     - 0.5
   * - func
     - ``ff_n40C_1v95``
     - 2.5278
     - 2.5278
     - 0.1244
     - 0.1244
     - 0.2
   * - shift
     - ``ss_100C_1v60``
     - 6.5662
     - 6.5663
     - 0.4129
     - 0.4129
     - 0.3
   * - shift
     - ``tt_025C_1v80``
     - 7.9943
     - 7.9944
     - 0.2193
     - 0.2193
     - 0.5
   * - shift
     - ``ff_n40C_1v95``
     - 8.5278
     - 8.5278
     - 0.1244
     - 0.1244
     - 0.2

In a copy of ``cla_top_func_ss_100C_1v60.sdc`` the camera stream's
``-max 9.779`` was changed to ``9.879``. The worst setup slack stayed at
0.5663 ns, since the worst path ends at ``scan_out[3]``, but the port
slacks moved and the check failed on that file alone:

.. code-block:: text

   func   ss_100C_1v60  0.5662  0.5663  0.4129  0.4129  82  100.2 (s_axis_tdata[21] setup)  FAIL
   FAIL func ss_100C_1v60: s_axis_tdata[21] setup differs by 100.2 ps
   FAIL hand-off SDC: 6 of 6 modes and corners timed, tolerance 5 ps

2. Hand-off set
===============

``make handoff`` collected 24 files, with ``MANIFEST.sha256``. The top's
GDS already holds the layouts of its macros, so it is copied as it stands
after ``handoff_gds.py`` has compared them with their own GDS:

.. code-block:: text

   PASS cla_partition: 4 instances, each with the 2366714 shapes on 37 layers of .../cla_partition/final.gds
   PASS sky130_sram_2kbyte_1rw1r_32x512_8: 8 instances, each with the 7738654 shapes on 39 layers of .../sky130_sram_2kbyte_1rw1r_32x512_8.gds

Against a copy of the partition's GDS with one shape removed, the
comparison failed on layer 70/20.

``make check-handoff`` read the set in nine sessions, one for each corner
of the partition and each mode and corner of the top, and every check
passed. The worst slacks there equal the flow's figures above. Two kinds of
warning were seen and accepted, and any other fails the check:

- ``[WARNING ORD-2011] LEF master ... has no liberty cell`` for the fill
  cells ``fill_1``, ``fill_2``, ``fill_4``, ``fill_8`` and the tap cell
  ``tapvpwrvgnd_1``, in every session. They are physical only.
- ``There is 1 input port missing set_input_delay`` for ``rst_n``, from
  ``check_setup`` in mode ``func``. The asynchronous reset is bounded by
  ``set_max_delay -ignore_clock_latency`` instead.

The top's parasitics leave 345 drivers without a net, none of them with a
load: the 256 unused ``dout0`` pins of the banks, 45 tie cells, the clock
tree's 35 dummy loads and 9 partition outputs that nothing reads. The partition's
parasitics cover every driver. Three bad copies of the set, each with a
manifest that matches it, failed as follows:

.. code-block:: text

   SPEF cut at 60% of its lines:
   FAIL cla_top_func_ss_100C_1v60: [ERROR STA-1670] .../cla_top_ss_100C_1v60.spef line 925179, syntax error
   SPEF cut before a net, 18386 of 20431 nets left:
   FAIL cla_top_func_ss_100C_1v60: ... parasitics on every driver with a load (2390 drivers without, 2045 of them with a load: ...)
   Pin scan_en deleted from cla_partition_ss_100C_1v60.lib:
   FAIL cla_top_func_ss_100C_1v60: [WARNING STA-0201] .../cla_top.v line 598519, instance u_partition_0 port scan_en not found.
   FAIL cla_top_func_ss_100C_1v60: [WARNING ORD-2001] LEF macro cla_partition pin scan_en missing from liberty cell.
   FAIL cla_partition_ss_100C_1v60: cla_partition ss_100C_1v60: Liberty view has 219 signal pins for 220 ports (1 missing: scan_en, 0 extra)

The reports are in ``checks/handoff`` of the build folder, and the failing
copies with their reports in ``handoff_01`` beside it. The SRAM paths rest on
the macro's typical view at every corner and are estimates.
