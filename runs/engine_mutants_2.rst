Engine mutants 2: the release 1.1 RTL and the spill share test
===============================================================

Sign-off's function checks of the engine were run on the release 1.1 RTL (command queues of 32 entries) with the present engine bench and cases, in a clone holding the same RTL, bench and cases as the commit that records this run, as CI runs them::

   make ci-function-top

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 747 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught

The new RTL file moves the numbers of the drawn mutants, so the survivors are named by their change. Three survive:

=========  ======================================================================  ==============================================
Survivor   Change                                                                  Release 1.0
=========  ======================================================================  ==============================================
2          ``settle`` of slice 0 resets to 1 (rtl/slice_issue.sv:169)              survivor 1, proved equal at the slice's ports
91         every pane bank of slice 6 read in every cycle (rtl/swag_slice.sv:342)  survivor 90, proved equal at the slice's ports
105        a cursor step no longer waits for an earlier step to its slot           survivor 105, changes only when a record leaves
=========  ======================================================================  ==============================================

The slices are those of release 1.0, so the proofs and the analysis of run record Engine mutants 1 hold for all three unchanged. Survivor 93 of release 1.0, the spill merge stage of slice 6 taking its turn at once (``u_spill_merge.g_stage[6].u_stage.owed[1]`` stuck at 0), is drawn here as mutant 94 and caught by the ``spill`` run, whose spill share test (Specification, section Result merge and emit framing) fails it as run record Engine throughput 2 shows. Of the 30 mutants, 11 of those counted as caught stopped a run before its end (``hung``), among them one in the pane control's room check, one in its slice decode and one in its boundary update. Two mutants of the new queue's entry select were drawn and caught, one by the ``reset`` run and one by the ``clear`` run.

Not checked
-----------

Only the mutants that the sign-off command draws were run. None was drawn in the new queue's credit return or in the pane control's credit flags. The gate-level runs and the release 1.1 layout are not part of this run.
