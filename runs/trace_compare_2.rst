Trace comparison 2: the frozen slice RTL inside the release 1.1 top
===================================================================

Release 1.1 changes the top's command queues, so the engine as it was frozen at commit ef5b8f5 no
longer gives the slices the inputs that they get in the 1.1 engine, and it now fails the sustained
workload's throughput check. ``make trace-compare`` therefore no longer runs the frozen engine. Its
reference run keeps the current top's RTL and takes only the slice's files from ef5b8f5 (the clock
gate and SRAM wrappers, the ``slice_*`` units and ``swag_slice``), and the two other runs change only
the slices: their routed netlists, or the current slice RTL. The top is the same in all three, so as
long as the traces agree cycle by cycle, every slice sees the same inputs in each run, and its ports
are compared against the frozen slice RTL fed those inputs, which is what the requirements ask of a
restructuring.

The current RTL was compared with the reference on the sustained workload, as the rule in
``trace.mk`` runs it in the four-state simulator:

.. code-block:: text

   build/trace/frozen: exit 0, BENCH PASS, 2 s
   build/trace/rtl: exit 0, BENCH PASS, 2 s
   TRACE MATCH 8772 cycles, 119 ports of 3633 bits, 18626 transfers on 19 handshakes compared

The slices took 2,980 to 5,648 commands each. The workload now closes a pane every 1,024 beats,
so the comparison covers eight closes, seven with traffic behind them.

Not run
-------

The comparison of the routed netlists needs the routed release 1.1 top, which does not exist yet.
The check's bad inputs (``make trace-compare-bad``) were not run again; they read the reference trace
and the netlists, and the netlist half waits for the same layout.
