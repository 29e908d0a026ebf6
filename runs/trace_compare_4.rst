Trace comparison 4: the routed netlists with the merge stage fix
=================================================================

This run compares the routed netlists of the top of run record Top placement 5 (DEF md5
``b2cfb187``) with the frozen slice RTL, with the slices of both revisions: the base slice of
release 1.0 (DEF md5 ``3c24dc94``) and the ECO slice of run record ECO layout 3 (DEF md5
``97d3a119``). The clone was at commit 158ee67 for the base runs and at 60b064c for the ECO runs,
and the RTL and benches that these runs read are the same at both. Every run is the sustained
workload of the engine bench in the four-state simulator, as ``trace.mk`` runs it, with the
current top RTL and the slice RTL of commit ef5b8f5 as the reference.

=========================================  ==============================================  ===========
Command                                    Compared                                        Result
=========================================  ==============================================  ===========
``make trace-compare``, base netlists      8,771 cycles, 102 ports of 3,561 bits, 18,624   TRACE MATCH
                                           transfers on 19 handshakes
``make trace-compare``, current RTL        8,771 cycles, 119 ports of 3,633 bits, 18,624   TRACE MATCH
                                           transfers on 19 handshakes
``make eco-trace``, ECO netlists           8,771 cycles, 102 ports of 3,561 bits, 18,624   TRACE MATCH
                                           transfers on 19 handshakes
``make eco-trace``, current RTL            8,771 cycles, 119 ports of 3,633 bits           TRACE MATCH
``make eco-trace-saturate``, ECO netlists  saturating workload against the ECO model       BENCH PASS
``make eco-trace-saturate-bad``            base netlists on the saturating workload        fail, as
                                                                                           they must
``make trace-compare-bad``                 a moved record, an altered gate, an unfinished  fail, as
                                           trace                                           they must
=========================================  ==============================================  ===========

The run takes 8,771 cycles and 18,624 transfers, against 8,772 and 18,626 in Trace comparison 3
on release 1.1. The merge stage fix changes when records leave, and the difference was not traced
further, since the reference and the netlists change together. The
reference is the current top RTL, so each slice netlist gives the frozen slice RTL's port trace on
the inputs that it gets in this engine, and the routed top matches its RTL at the engine ports.

.. code-block:: text

   build/trace/netlist: exit 0, BENCH PASS, 9 s
   TRACE MATCH 8771 cycles, 102 ports of 3561 bits, 18624 transfers on 19 handshakes compared
   build/eco/trace_saturate/eco/netlist: exit 0, BENCH PASS, 30 s
   eco-trace-saturate-bad: the base netlists fail the saturating workload as they must
