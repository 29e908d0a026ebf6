Trace comparison 1: routed netlists and current RTL against the frozen RTL
==========================================================================

``make trace-compare`` runs the engine testbench's sustained workload (``+test=workload``) three
times, with only the design under test changed: the RTL frozen at commit ef5b8f5, taken from the
repository's history, the routed netlists of the base revision, and the current RTL
(``rtl/files.f``). Port monitors bound into ``swag`` and into every ``swag_slice`` record each
port of the engine and of all eight slices before every rising clock edge, and a script compares
each trace with that of the frozen RTL and stops at the first cycle and port that differ. The
testbench file itself is not changed.

The netlists are written from ``build/swag/6_final.odb``, the final database of Top ECO 1, and
``build/swag_slice/6_final.odb``, the layout of Slice sign-off 3, with ``flow/common/netlist.tcl``
as the scan check writes them. They run in functional mode, with ``scan_en`` held at 0 and the
slices' scan inputs driven by the top's chains. Make variables ``TRACE_TOP_DB`` and
``TRACE_SLICE_DB`` name other databases.

Results
-------

===================================  ======  ========  =====  =========  ======  ===========
Comparison                           Cycles  Ports     Bits   Transfers  Result  Bench
===================================  ======  ========  =====  =========  ======  ===========
routed netlists against frozen RTL   8,768   102       3,561  16,510     match   BENCH PASS
current RTL against frozen RTL       8,768   119       3,633  16,510     match   BENCH PASS
===================================  ======  ========  =====  =========  ======  ===========

.. code-block:: text

   netlists build/swag/6_final.odb and build/swag_slice/6_final.odb against the RTL at ef5b8f5
   not compared: 17 ports (*.scan_out, *.u_slice.scan_in)
   TRACE MATCH 8768 cycles, 102 ports of 3561 bits, 16510 transfers on 19 handshakes compared
   current RTL against the RTL at ef5b8f5
   TRACE MATCH 8768 cycles, 119 ports of 3633 bits, 16510 transfers on 19 handshakes compared

A transfer is a cycle with valid and ready both high on an AXI4-Stream port of the engine or on
a slice's result or spill port. The commands to the slices have no ready, so their valid cycles
are compared and counted apart (32,788 in all):

=================================  =========
Handshake                          Transfers
=================================  =========
``s_axis_ingest``                  8,192
``m_axis_emit``                    238
``m_axis_spill``                   3,806
slice ``result``, eight slices     468 (42 to 76 each)
slice ``spill``, eight slices      3,806 (235 to 891 each)
=================================  =========

The values are compared in four states, unknown bits included, from cycle 0 on. The unknown
outputs before and during reset agree bit for bit between the netlists and the RTL.

The three runs used the project's four-state simulator (``SIM_BENCH``, see ``tools/README.rst``)
with the kit's cell models and no delays, the netlists starting from unknown. Pinned to three
cores, each RTL run took 2 to 3 s and the gate-level run of the whole engine took 10 to 17 s of
wall time in three runs. The whole target, with both netlists written, took 16 to 30 s.

These runs read the working tree's testbench, which differed from that of commit d3a38b5 by an
uncommitted report of refused cycles, with the committed test cases. The target was run once more
with a copy of the committed testbench in ``TRACE_BENCH``. Both comparisons matched with the same
figures, and the frozen RTL's trace was the same file byte for byte.

Zero-delay clock trees
----------------------

The traces agree, so no race between the zero-delay clock buffers of the netlists changed a
port value in this run. The monitors do not depend on the ordering of the clock tree either.
Each one takes the values as they stood at the start of the time step of its own clock pin's
rising edge, and the testbench changes every input on the falling edge. No separate probe was
made for races inside the netlists that never reach a port.

Bad inputs
----------

``make trace-compare-bad`` feeds the comparison three bad inputs, and each fails with the
expected message:

.. code-block:: text

   moved transfer 0 of dut.g_slice[5].u_slice.result from cycle 4146 to cycle 4147, with dut.g_slice[5].u_slice.result_data
   TRACE DIFF cycle 4146 port dut.g_slice[5].u_slice.result_valid: 1 in build/trace/frozen/ports.trace, 0 in build/trace/bad/moved.trace
   altered output2760 from BUFx3_ASAP7_75t_SL to INVx3_ASAP7_75t_SL
   TRACE DIFF cycle 5 port dut.g_slice[0].u_slice.result_data: 00000000000000000000000000000000 in build/trace/frozen/ports.trace, 00000004000000000000000000000000 in build/trace/bad/gate/ports.trace
   TRACE ERROR tests/cases/trace/unfinished.trace: no end line, so the run that wrote it did not finish

The first takes the first record of slice 5 one cycle later in a copy of the frozen trace. The
second makes the output buffer of ``result_data`` bit 98 an inverter in a copy of the slice
netlist and runs the workload on it. Its bench fails as well (``BENCH FAIL: 20 errors, run
stopped``). The third is a trace whose run stopped before its end lines.

Other runs
----------

Three more runs of the same bench were compared in the same way, with back-pressure at the emit
and spill ports, a window of eight panes and resets in mid-traffic, for example ``make
trace-compare TRACE=build/trace/probe_stress TRACE_RUN='+test=stress +emit_ready_pct=80
+emit_stall=1000 +seed=7 +period_ns=1.176'``. Both comparisons of every run match and every
bench passes:

================================================================================  ======  =========
Run                                                                               Cycles  Transfers
================================================================================  ======  =========
``+test=stress +emit_ready_pct=80 +emit_stall=1000 +seed=7``                      17,720  32,956
``+test=window8 +emit_ready_pct=60 +spill_ready_pct=60 +valid_pct=80 +seed=3``    5,930   11,335
``+test=reset +emit_ready_pct=70 +spill_ready_pct=70 +valid_pct=70 +seed=6``      1,683   1,780
================================================================================  ======  =========

The rebuilt netlists
--------------------

The layouts of Clean rebuild 1, whose top repairs hold before routing, were compared the same way
(``make trace-compare TRACE=build/trace_clean TRACE_TOP_DB=.../clean/build/swag/6_final.odb
TRACE_SLICE_DB=.../clean/build/swag_slice/6_final.odb``, with the testbench of commit 8d2d14e),
and both comparisons match::

   not compared: 17 ports (*.scan_out, *.u_slice.scan_in)
   TRACE MATCH 8768 cycles, 102 ports of 3561 bits, 16510 transfers on 19 handshakes compared
   current RTL against the RTL at ef5b8f5
   TRACE MATCH 8768 cycles, 119 ports of 3633 bits, 16510 transfers on 19 handshakes compared

Not compared
------------

- ``clk`` is not recorded, since it is the clock that the monitors sample on.
- Against the netlists, every ``scan_out`` and the slices' ``scan_in`` are left out. The stitched
  chains carry the flops' values through them in functional mode, while the RTL ties them low.
  They are compared between the two RTL runs.
- The ECO revision, which is not built. Its slice database can be compared with
  ``TRACE_SLICE_DB``, as long as it keeps the ports.
- The sustained workload holds emit and spill ready high, so the main run does not exercise
  back-pressure at the engine's ports. Only the other runs above do, and none of them is part
  of the target.
- The gate fault alters an output buffer, which shows five cycles into reset. No fault deep
  in the logic, which only the workload's traffic would reach, was tried.
- The monitors were run in the four-state simulator alone, not in Verilator.
