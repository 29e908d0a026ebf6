Engine mutants 1: the four survivors of the engine testbench
=============================================================

Sign-off's mutant check of the engine was run again on the committed RTL and bench::

   signoff run signoff/swag.toml --only mutants --out build/engine_tests/mutants

It passed its bars with the same four survivors as run record CI function checks 1, now named with their places:

.. code-block:: text

   survivor 1 (all): rtl/slice_issue.sv:169: bit 0 of a constant inverted in 'if (reset) begin', in the
   logic of g_slice[0].u_slice.u_issue.settle (Yosys's $mux, pin A, bit 0 of 2)
   survivor 90 (control): rtl/swag_slice.sv:342: 'e1_kind == KIND_STEP' stuck at 1, in the logic of
   g_slice[6].u_slice.pane_read_enable
   survivor 93 (control): rtl/swag_merge_stage.sv:55: u_spill_merge.g_stage[6].u_stage.owed[1] stuck at 0
   (Yosys's $dff, pin Q, bit 1 of 3)
   survivor 105 (control): rtl/slice_issue.sv:108: 'stage_slot[stage] == cursor_slot' stuck at 0, in the
   logic of g_slice[0].u_slice.u_issue.cursor_busy

Two of them are proved to change no slice port. The other two change only an outcome that the specification leaves free, so no test written from it can catch them, and they stay open. No survivor is caught by a new test.

=========  ======================================  ==========================================================
Survivor   Change                                  Result
=========  ======================================  ==========================================================
1          ``settle`` resets to 1 instead of 0     proved equal at every slice port, unbounded
90         every pane bank read in every cycle     proved equal at every slice port, unbounded
93         spill stage 6 takes its turn at once    open: changes only the order between slices, which is free
105        second step to a slot no longer waits   open: changes only when a record leaves, which is free
=========  ======================================  ==========================================================

Proofs at the slice ports
-------------------------

Survivors 1 and 90 lie inside the slice, and the rest of the engine sees the slice only at its ports, so each is proved at the ports of ``swag_slice``::

   make engine-proofs

For each survivor the target copies ``rtl/`` into ``build/engine_tests/proofs/NAME/gate``, applies ``tests/proofs/engine_settle_reset.patch`` or ``tests/proofs/engine_pane_read_enable.patch`` and runs ``tests/proofs/engine_slice_equiv.py``. The script flattens the original and the changed slice with Yosys and builds a miter of the two:

- The 12 SRAM macros are cut out. The changed copy must drive every write (enable, address, data, mask) exactly as the original, so the macros of both copies hold the same words. A read by both copies must use one address and gets one free 64-bit word, and a read by one copy alone gets a free word. Each copy keeps its own read-data register with the macro's behaviour (the two-port macro holds its output when not read, the single-port one gives a free value when idle).
- The record buffer and the spill queue are cut out as matching black boxes. Both copies get the same free outputs, and the miter requires their inputs to be equal (the entry data only on a write, which is when either unit loads it with scan off).
- Every slice output, and every flop of the two copies but those listed below, must be equal in every cycle.

``scan_en`` is held low, and undriven constants are read as 0 in both copies. ABC's sequential equivalence check (``dprove``) then shows that the miter's failure output stays 0 from the all-zero start of both copies for every input sequence. This covers every reset, command and ready sequence at the slice pins, with no bound on depth.

===========  =====================  ======================================  ================================================
Survivor     Flops compared         Flops left free                         Result
===========  =====================  ======================================  ================================================
1            770 of 771             ``u_issue.settle``                      equivalent, K-step induction at K = 2, 398 s
90           750 of 771             pane data registers (below)             equivalent, PDR invariant of 187 clauses, 443 s
===========  =====================  ======================================  ================================================

For survivor 1 the count differs in the cycle after reset alone, when no slot is valid, nothing is pending and the command buffer is empty, so no step, marker or clear can issue in either copy. For survivor 90 the flops left free are ``e3_pane`` to ``e6_pane``, ``e4_totals``, ``e4_record`` and the front-stack rebuild's ``suffix`` and E4 and E5 maxima. They load in every cycle from the pane bank named by the operation in E2, which in an idle cycle holds an old word in the original and a fresh one in the changed copy. A run that left only ``e3_pane`` free failed in the fourth cycle on ``e4_pane``, ``e4_totals``, ``e4_record`` and the first E4 maximum, and the later stages of the same data were then left free as well, without a run of each step. Since the macro writes, the record buffer's and spill queue's inputs and the slice outputs are still compared, the proof remains one of the ports.

The script was seen to fail on a bad input. ``make engine-proof-bad-input`` runs the settle change with ``settle`` compared, and ABC finds the difference in the first cycle::

   Output 0 of miter "miter" was asserted in frame 1. Time =     0.02 sec
   Networks are not equivalent.

The target passes only when the proof fails. A run of the unchanged RTL against itself (with ``e3_pane`` free) gave ``Networks are equivalent`` in 90 s (``tests/proofs/engine_slice_equiv.py --gate`` on an unchanged copy of ``rtl/``, run by hand).

Survivors that change only a free outcome
-----------------------------------------

Survivor 93 changes the spill merge stage of slice 6. In the RTL the stage, after passing a record of its own slice, lets one record of each of the two slices ahead of it in its chain pass before the next of its own. With ``owed[1]`` stuck at 0 the count reads 0 one cycle after it is set, so the stage's ready is low for one cycle only, slice 6 takes about every other turn, and it gets about half of the records of slices 4 to 6 instead of a third. Interface, section Spill records, leaves the order between slices free. The specification (Top, section Result merge and emit framing) says that a stage passes its own item and the one from upstream in turn, round-robin, and that the spill merge has the same chains. The changed stage still alternates, so it meets that rule as written, and neither document states an equal share per slice or any bound on a spill's wait. A test from the specification therefore cannot catch it. A test was tried that failed the bench when a slice sent two spills in a row while every slice ahead of it in its chain had at least 16 spills outstanding. It caught the changed RTL (the ``spill`` run stopped at the bench's limit of 20 failures) but also failed the unchanged RTL three times, because the bench cannot see whether an upstream record is waiting at the stage or still far back in the slice or the command queue. It was taken out. The spill storm that it used (tag misses on slices 4, 5 and 6 alone, four a beat) stays in the ``spill`` case.

Survivor 105 removes the wait of a cursor step for an earlier step to the same slot. By the issue rules the cursor can meet such a step only when the slot was the last of one sweep and the first of the next: the end marker follows the last step two cycles later, the cursor then waits two cycles, and steps come in cycles of one parity, so the next step comes six cycles after the last, with that step in E6. The changed slice issues it then instead of two cycles later. The earlier step wrote its totals in E4 and its key state in E5, and writes its front stack in E6, which lands before the new step reads in E1. So the record values stay as they are, and the record leaves the slice two cycles sooner. Interface, section Emit framing, leaves the order of the records of a close free, and section Throughput and latency bounds only the length of a sweep (at most 300 cycles), which the change shortens.

This was checked on the slice's own ports with a scratch build of the slice testbench, kept in the build folder only, that printed every record taken at the result port and every cycle in which ``cursor_busy`` held back a cursor step. All 12 runs of the slice's design description were run on the original and on the slice with the change:

======================================  ===========  ======================================================
Runs                                    Count        Result port, changed against original
======================================  ===========  ======================================================
step held back in the original          7 of 12      1 to 10 cycles in each
records at other cycles                 5 of 12      ``windows``, ``clear``, ``reuse``, ``wrap``, ``random_2``
records in another order                1 of 12      ``random_2``: four records each one place later in their close
end markers at other positions          0 of 12
other records between two markers       0 of 12
bench verdict                           12 of 12     BENCH PASS on both
======================================  ===========  ======================================================

The change therefore moves records in time and within their close, which the interface leaves free, and changes no record and no close's set of records. A scratch engine case with one key per slice and watermarks crossing two and three panes at W = 2, 3 and 8 also passed with the change in every slice. The slice-port proof of this change (``make engine-proof-cursor_busy``, with ``tests/proofs/engine_cursor_busy.patch``) was started and stopped undecided after about 6 minutes. It could not pass in any case, since the records leave at other cycles.

Changes to the testbench
------------------------

The ``spill`` case ends with the storm on slices 4, 5 and 6 described above, and its files in ``tests/cases/engine`` are regenerated (``make check-engine-cases`` passes). The bench also takes ``+cases=FOLDER`` and ``+refusal_report`` for the long workload of run record Engine throughput 1, which no run of the design description uses.

Final run
---------

The function checks were run at the end on the changed bench and cases::

   signoff run signoff/swag.toml --only lock,design,bench,coverage,mutants --out build/engine_tests/function

Every check passed (``SIGNOFF PARTIAL``, as ``--only`` leaves the rest out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  bench        15 of 15 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 1016 s
   figures: bench_events_per_cycle=4 bench_sweep_intake_events_per_cycle=3.89 bench_sweep_drain_cycles=538

========================  ==========================  ==========================
Figure                    CI function checks 1        This run
========================  ==========================  ==========================
lines                     97.0%                       97.03% (784 of 808)
branches                  97.1%                       96.88% (403 of 416)
mutants, all              29 of 30                    29 of 30
mutants, control          17 of 20                    17 of 20
========================  ==========================  ==========================

The workload run still takes 8,192 beats and 32,764 events in 8,199 offered cycles. The draw and its four survivors are unchanged.

Open items
----------

- Survivors 93 and 105 stay as survivors of the engine's mutant check. They can be caught only once the specification fixes the share of each slice at a spill merge stage, or the cycle at which a sweep's records leave.
- The proofs of survivors 1 and 90 hold for the slice with its macros, record buffer and spill queue modelled as described, in functional mode, from the all-zero start. They do not cover scan.
