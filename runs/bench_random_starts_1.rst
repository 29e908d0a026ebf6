Bench random starts 1: the spill share test under random initialisation
======================================================================

The first sign-off run of the release 1.1 top failed its gate-level simulation on two of 24 runs,
the spill case (``+test=spill +spill_ready_pct=50 +spill_stall=800 +seed=5``) from the third random
start on both the synthesized and the final netlist:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 698 s
   spill share while slices 01110000 were backlogged: slice 4 0 slice 5 0 slice 6 0, 0 records
   BENCH FAIL cycle 10356: only 0 spill records while every slice of 01110000 was backlogged, fewer than 300

The design was not the cause. The RTL bench fails the same way from random starts 3, 4 and 8 of
the simulator, and every other line of the three failing logs equals the passing ones: the same
sweeps, records and cycles. The bench counted a slice's backlog by walking its expected spills and
skipped those whose event had been taken, testing ``spill_store.exists(key) || spill_store[key]``.
The simulator evaluated both sides, and its read of a key that the slice's first spill had already
left added that key again with the array's random default. From some starts the default was a beat
number beyond the workload, so the walk stopped at the first spill, the backlog stayed negative and
no record was ever counted. The same pattern stood in the drain test and in the two look-ups of the
expected record counts, where a random default could have let a record through once too often.

Every read of an associative array now sits in an if of its own behind its existence test, and a
new record count starts at one rather than at the default. The new bench was built as the sign-off
command builds it and run on every run of the design description, from the zero start and from
random starts 1 to 6 (84 runs on the RTL): all pass, and the spill case counts 454, 456 and 457
records for slices 4, 5 and 6 from every start. The old bench, run the same way, fails only the
spill case from starts 3 and 4, so the failing runs are the bad input that the fix was seen to
mend.

Not run
-------

The netlists were not simulated with the new bench outside the sign-off command; its gate-level
simulation runs them in the next sign-off run of each top.
