Pane crossings: a directed case for every number of panes that a watermark crosses
==================================================================================

Pane control compares a watermark with the boundaries P + iL, i = 1 to 9, at once, each boundary
being P plus one registered multiple of L, and marks a boundary that passes 2^32 as beyond every
time (Specification, section Ingest and crossbar). A fault that marks boundary P + 7L beyond at
every pane length, one bit of the multiple's top (``tests/faults/engine_boundary_seven_beyond.patch``),
passes every run of the sign-off bench and every other directed case. With it a
watermark that crosses seven panes counts six, so P, S and the closes that follow are off by one
pane, and one that crosses six leaves a pane end that no time reaches, so the events after it
that should be early are added to the open pane.

No other case crosses six, seven or eight panes. The crossings that the reference model counts
in each case, read from the generator at the commit that adds this record, are:

===========================  ==========================================================
Cases                        Panes crossed by a watermark
===========================  ==========================================================
the twelve sign-off runs     1, 2, 3, 5, 9, 10, 11, 12 and more than 12 (``clear``)
the six other directed       1, 4, 5, 10 and 12
``pane_crossings``           1 to 12, each 8 to 10 times
===========================  ==========================================================

The case
--------

``pane_crossings`` is a directed case of the engine bench, written by ``tests/gen_engine_cases.py``
from the reference model and run by ``make engine-directed`` in CI. It has two parts.

- At each window length from 1 to 8, after a clear with L = 100, watermarks cross 1 to 12 panes in
  a shuffled order, landing on the first, the last or a random time of the target pane. Each is
  preceded by a beat of events in the open pane and followed, in its own beat and in the next one,
  by events one before the new pane start, at it, at its last time and at its end. So every count
  of closes, min(c, W), every clear of a watermark that crosses more than W panes, every new P and
  S, and the late and early edges of every new pane reach the emit and spill ports.
- At W = 8 and W = 3, for each i from 1 to 11, a clear sets a start and a length at which boundary
  P + iL is the first past the largest time, 2^32 - 1, with the length at the lowest or the highest
  value for which that holds, or between. Events at the start, one before it, at the largest time
  and at the pane end come next, then a watermark at the largest time, which crosses i - 1 panes,
  with events behind it at the largest time and on both sides of the new start, and a second
  watermark at the largest time, which crosses none. The case generator checks each start and
  length before writing the case.

The case has 384 beats, 427 closes with 2,805 records (185 of which may come early) and 490
spills.

Results
-------

Run on the RTL in ``rtl/`` (unchanged) before the commit that adds this record, with the case files
that the generator writes at ``433e999`` byte for byte; CI on a clean clone of ``433e999`` gave the
same seven passes:

.. code-block:: text

   $ make engine-directed
   pass  pane_length  0.0 s
   pass  far_watermark_full_queue  0.3 s
   pass  late_early_one_slice  0.1 s
   pass  far_watermark_every_slot  0.5 s
   pass  row_pairs  0.2 s
   pass  spill_pairs  0.3 s
   pass  pane_crossings  0.4 s

   pane_crossings: 384 beats and 1276 events taken in 1934 offered cycles, 20 records early, 5731 cycles

On the RTL with the fault applied, the twelve sign-off bench runs (Verilator, built as sign-off
builds the bench) and the six other directed cases pass, and ``pane_crossings`` fails after its
first watermark, which crosses seven panes at W = 1: the next close's records carry sequence
number 6 in place of 7:

.. code-block:: text

   $ make engine-directed-fault
   BENCH FAIL cycle 63: unexpected record 0006fff800010000fff8b484c41f9dfd in the frame of close 1 (sequence 7, 0 of 6 records seen)
   ...
   BENCH FAIL: 20 errors, run stopped
   FAIL  pane_crossings  1.8 s  (exit 0: BENCH FAIL: 20 errors, run stopped)
   the pane crossings case fails on tests/faults/engine_boundary_seven_beyond.patch, as it must

``make engine-directed-fault``, a step of CI, applies the fault to a copy of the RTL, runs the case
on it, and fails unless the bench reports a mismatch: it fails too if the case passes, if the bench
is not built, or if the run ends without a bench mismatch. Given a patch that changes no logic (the
same line, unchanged), it failed as it must: ``the pane crossings case passed on /tmp/harmless.patch``.

The same case was also run on twenty other single changes of the same logic, each made by hand in a
scratch copy of the RTL and not kept in the repository: the beyond mark of each boundary from 1 to 9
held at 0 and held at 1, and the pane end's beyond mark that a clear sets held at 0 and held at 1.
Each of the twenty fails the case with bench mismatches.

Not covered
-----------

- The case is a directed case, not one of the sign-off bench's twelve runs, which the sign-off
  command caps at twelve. The sign-off bench alone still passes the fault, and the sign-off
  command's mutant and coverage checks do not run the directed cases.
- The case runs on the RTL in Verilator only, like the other directed cases: not in the four-state
  simulator and not on the netlists.
- A pane start past 2^32 is not tested: the Interface chapter states that times never wrap within
  a run, so after a watermark at the largest time each part of the case starts again with a clear.
