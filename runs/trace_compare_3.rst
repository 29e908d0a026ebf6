Trace comparison 3: the routed netlists of release 1.1
=====================================================

This run compares the routed netlists of release 1.1 with the frozen slice RTL, which Trace
comparison 2 could not do before the 1.1 top was laid out. The databases are the 1.1 top of run
record Top placement 4 (``build/swag/6_final.odb``, DEF md5 ``6396595e``) and the slices of
release 1.0, unchanged: the base slice (DEF md5 ``3c24dc94``) and the ECO slice (DEF md5
``1dabb3f4``). The repository was at commit ce45444. Every run is the sustained workload of the
engine bench in the four-state simulator, as ``trace.mk`` runs it.

The reference run is the current top RTL with the slice RTL of commit ef5b8f5. The netlist run
replaces both the top and the slices with their routed netlists, and the RTL run the slices with
the current slice RTL. Since the top RTL in the reference is release 1.1's own, a netlist trace
equal to the reference shows both that each slice netlist gives the frozen slice RTL's port trace
on the inputs that it gets in the 1.1 engine, and that the engine ports of the routed 1.1 netlists
match the 1.1 RTL.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Command
     - Compared
     - Result
   * - ``make trace-compare``, base netlists
     - 8,772 cycles, 102 ports of 3,561 bits, 18,626 transfers on 19 handshakes
     - TRACE MATCH (netlist run 10 s)
   * - ``make trace-compare``, current RTL
     - 8,772 cycles, 119 ports of 3,633 bits, 18,626 transfers on 19 handshakes
     - TRACE MATCH
   * - ``make eco-trace``, ECO slice netlist in the 1.1 top
     - 8,772 cycles, 102 ports of 3,561 bits, 18,626 transfers on 19 handshakes
     - TRACE MATCH (netlist run 13 s)
   * - ``make eco-trace-saturate``, ECO netlists
     - saturating engine workload against the ECO model's records
     - BENCH PASS (38 s)
   * - ``make eco-trace-saturate-bad``, base netlists
     - the same workload
     - BENCH FAIL, 20 errors, as it must
   * - ``make trace-compare-bad``
     - a moved record, an altered gate and an unfinished trace
     - each fails, as it must

The netlist comparisons leave out the 17 scan ports (``*.scan_out`` and each slice's ``scan_in``),
since the netlists carry the scan chains, which still shift in functional mode. The slices took
between 2,980 (slice 1) and 5,648 (slice 2) commands each, and the engine took 8,192 ingest
beats and gave 956 emit and 3,803 spill transfers.

.. code-block:: text

   netlists build/swag/6_final.odb and build/swag_slice/6_final.odb against the slice RTL at ef5b8f5
   not compared: 17 ports (*.scan_out, *.u_slice.scan_in)
   TRACE MATCH 8772 cycles, 102 ports of 3561 bits, 18626 transfers on 19 handshakes compared
   current RTL against the slice RTL at ef5b8f5
   TRACE MATCH 8772 cycles, 119 ports of 3633 bits, 18626 transfers on 19 handshakes compared

Not run
-------

The comparison covers the sustained workload only. The long runs of Engine throughput 2 were not
run on the netlists.
