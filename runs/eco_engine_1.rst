ECO engine 1: saturating cases at the engine ports
==================================================

The ECO revision changes only the slice, and the top passes the slice record's bits 121:45 to the
emit record's bits 124:48 unchanged. The engine bench is now run on the ECO revision with cases of
its own. ``eco/engine_tests.patch`` gives ``tests/gen_engine_cases.py`` a ``--revision`` option
and the cases ``saturate`` and ``saturate_workload``, and makes ``tb/swag_tb.sv`` read its cases
from the tree that holds it, as the slice bench's patch does, so that the patched copy reads the
cases written for its own revision. A ``+cases=`` argument still overrides that folder. The
expected records come from the reference model with the ECO revision. The patch touches no file
that another patch in ``eco/`` touches, so its place in the order of application does not matter.

``eco/engine.mk`` holds three rules, which read the copy that ``make eco-src`` writes:

=====================  =====================================================================
Rule                   Function
=====================  =====================================================================
``eco-engine-cases``   writes every engine case for the ECO revision into the copy, and checks
                       that the patched generator with ``--revision base`` writes the
                       committed cases of ``tests/cases/engine`` byte for byte
``eco-engine-bench``   runs ``verify-engine`` on the ECO description, ``eco/swag.json``, with
                       each base run that the description leaves out added at its end
``eco-engine-apart``   passes only when each revision fails the other's cases with a record
                       error reported by the bench itself
=====================  =====================================================================

The ECO description lists the patched RTL and bench in ``build/eco/src`` and twelve runs, which is
the limit of sign-off. These are the base description's runs without ``+test=wrap`` and the second
``+test=reset`` run, and the two ECO runs. The ECO revision's ``wrap`` case saturates its pane at
W = 2, which ``saturate`` covers at W = 1 and 8. Both runs left out are still run by
``eco-engine-bench``.

Cases
-----

Every saturated pane takes 65,536 cycles at its slice, since a slice takes one event per cycle.
Four keys on four slices therefore saturate in parallel while the ingest takes four events per
beat, and each case is built from such groups of four.

=========================  ===========================================================================
Part of ``saturate``       Checks
=========================  ===========================================================================
W = 8, slices 0 to 3       three keys take 65,543 events of 0xFFFF in one pane, so each count reaches
                           65,535 and takes one more event, and each sum reaches 2^32 - 1 after its
                           count has stopped. A fourth key takes exactly 65,535 (bit clear).
crossings                  the event that finds the count at 65,535 and the one that takes the sum
                           past 2^32 - 1 follow the key's previous event by (1, 2), (2, 3) and (3, 4)
                           commands here and by (4, 5) and (5, 1) at W = 1, with events of other
                           keys of the slice between them, and the five events after by 1 to 5
W = 8, three more panes    one saturated key is silent, so that its bit comes from the mask alone.
                           The key of 65,535 events passes 65,535 in its window by the closing pane
                           (sum still exact), then by the totals alone, with no pane saturated.
clear                      a clear while the totals hold the saturated pane, then the same keys at
                           W = 1 with the bit clear
W = 1, slices 4 to 7       two more crossings, 65,536 events of 1 (count 65,535, sum 65,536, bit
                           set) and exactly 65,535 events of 1 (bit clear). At the next close every
                           bit clears, and an empty pane then frees every key.
every part                 bystander keys on every slice, and the keys between the crossing events,
                           emit their own exact records
=========================  ===========================================================================

``saturate_workload`` sends random traffic at W = 8 from 200 random keys and eight slots shared by
three keys each (tag misses), with 2% late and 2% early events, around four hot keys on four slices.
Stimulus lines are kept under the bench's 65,536 because every second line holds a beat that is sent
two to eight times in a row. In the second pane two hot keys pass 65,535 events, one of them with
values of at least 65,532, so its sum passes 2^32 - 1 as well. A third hot key's window passes
65,535 events at the third close with no pane saturated. Seven short panes follow, two of them
closed by one watermark, and the saturated pane leaves the window at the tenth close. The run is
given emit and spill ready 70% of the cycles and ingest valid 90%.

======================  =======  ======  =======  =============  ======
Case                    Beats    Closes  Records  Records early  Spills
======================  =======  ======  =======  =============  ======
``saturate``            131,135  7       201      27             0
``saturate_workload``   85,713   11      1,969    1,611          17,617
======================  =======  ======  =======  =============  ======

Results
-------

``make eco-engine-bench`` passed every run in Verilator, as sign-off builds it, and in the
four-state simulator, with the RTL patch that saturates the record behind E4 (run record ECO layout
1). The two ECO runs also passed, in Verilator alone, with the earlier patch of run record ECO RTL 1.
A second run of the three rules on the committed patch gave the same results (28 of 28 runs, the
same first errors below) in 4 min 48 s beside two sign-off runs. The last line below is the
sustained workload's, on the ECO revision.

===========================================================================  =========  ===========
Run                                                                          Verilator  four states
===========================================================================  =========  ===========
ten base runs of the ECO description, ECO records                            pass       pass
``saturate``                                                                 20.1 s     2.7 s
``saturate_workload +emit_ready_pct=70 +spill_ready_pct=70 +valid_pct=90``   17.1 s     3.0 s
``wrap`` and the second ``reset`` run, ECO records                           pass       pass
===========================================================================  =========  ===========

.. code-block:: text

   test saturate: 86 stimulus lines, 131135 beats, seed 1, period 1.176 ns
   131135 beats and 524477 events taken in 131181 offered cycles, 0 records early, 132324 cycles
   BENCH PASS
   test saturate_workload: 28480 stimulus lines, 85713 beats, seed 11, period 1.176 ns
   85713 beats and 342808 events taken in 93011 offered cycles, 22 records early, 103081 cycles
   BENCH PASS
   FIGURE events_per_cycle 4.00

A monitor bound into every slice of a scratch build (not a make target) printed the cycles from a
key's previous event to each event in E3 that found the count at 65,535 or carried out of the sum.
In ``saturate`` the first such events came at exactly the planned distances, and each of those five
keys took later events at every distance from 1 to 5. In ``saturate_workload`` the key whose sum
saturates took events on its full count at distances 1 (2,217 times), 2 (393), 3 (26) and 4 (2). The
bench itself does not check these distances.

``make eco-engine-apart`` ends as it must:

=====  ===========================  ==================================================================
RTL    Case                         First error
=====  ===========================  ==================================================================
base   ``saturate``, ECO            cycle 65722: unexpected record ``0000ffff00070005fff93620343e9ea9``
base   ``saturate_workload``, ECO   cycle 76218: unexpected record ``0001ffff03d861e163e512e5836f21c4``
ECO    ``wrap``, base               cycle 65584: unexpected record ``1000ffffffffffff00005ed33a096533``
=====  ===========================  ==================================================================

With the RTL patch left out (``ECO_PATCHES`` given without it, in a build folder of its own) the
rule failed on ``wrap``, which then passed. With the copied generator edited to give every case
the ECO records, ``eco-engine-cases`` failed on ``wrap_records.hex``.

Sign-off's design and bench groups were run on ``eco/swag.json`` through a scratch configuration
that includes the top's locked limits and the two SRAM models: design 14 of 14 items and bench 15
of 15 passed, with 14.2 s of RTL simulation.

======================================  ============
Command, with three threads             Wall time
======================================  ============
``make eco-src``                        1.6 s
``make eco-engine-cases``               6.8 s
``make eco-engine-bench``               2 min 12 s
``make eco-engine-apart``               2 min 15 s
sign-off, design and bench groups       31 s
======================================  ============

Misses and what was not checked
-------------------------------

The twelve runs of the ECO description take about 49 s in Verilator, against the 40 s that
sign-off asks of all runs together, because the two ECO runs need about 230,000 cycles of saturating
traffic and the Verilator model of the engine runs about 6,600 cycles a second.

A clear that meets an open pane whose count has stopped is not among the engine cases, because it
would need a third group of saturating keys. The slice case ``saturate`` covers it. A saturated
pane leaves the window at W = 1 in ``saturate`` and at W = 8 only in ``saturate_workload``.

Not run on the ECO revision of the engine here: coverage, mutants, gate-level simulation and the
long workload. The port traces of the ECO revision's routed netlists are compared in run record
ECO layout 1. ``eco/swag.json`` names the copy in
``build/eco/src``, so sign-off can use it only from the default build folder.
