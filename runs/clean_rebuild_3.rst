Clean rebuild 3: make signoff of both revisions from a clean clone
==================================================================

A fresh clone of commit ``ca2d9fa`` ran ``make signoff`` with an empty build folder and no flags,
at the pinned thread counts (8 for layout, 4 for the ECO stage, 10 for the sign-off command, 3 for
the project's checks, 4 for the simulator). ``make signoff`` runs its steps one after the other,
each as a make of its own: ``signoff-slice``, ``signoff-top``, ``checks``, ``eco``,
``signoff-eco-slice``, ``signoff-eco-top`` and ``eco-checks``.

While the base top's sign-off ran, the ECO stage was reworked (run record ECO layout 2). The clone
was then brought forward to ``6642d6b`` (``git pull --ff-only``), after its base steps had read
their files and before its ECO steps began, so that the ECO steps ran on the reworked stage. The
commits between ``ca2d9fa`` and ``6642d6b`` change the ECO stage (``flow/slice/eco.tcl``,
``flow/slice/eco_polarity.tcl``, ``eco/layout.mk``), the ECO slice's recorded figures in
``runs/signoff.csv``, the pending list's ECO row and run records; no file that a base step reads
but ``runs/signoff.csv`` and ``signoff/pending``, whose base rows did not change. No stage was run
by hand.

.. code-block:: text

   start                                                           05:05
   slice, synthesis to GDS                                         05:05 to 05:07
   slice sign-off, faults included                                 05:07 to 05:18
   top, synthesis to GDS                                           05:18 to 05:30
   top sign-off (routing check last)                               05:30 to 07:24
   the project's checks on the base                                07:24 to 07:28
   ECO: patched sources, synthesis, benches, ECO stage             07:28 to 07:30
   ECO slice sign-off                                              07:30 to 07:40
   ECO top sign-off                                                07:41 to 09:13
   the project's checks on the ECO revision                        09:13 to 09:16

   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS swag: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN swag_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   base:  pass  check-vt, check-reset-slice, check-reset-engine, check-scan-slice, check-scan-top,
                check-clock, check-flat-timing, check-reset-random
   ECO:   pass  the same eight checks

The slice's sign-off ran its seven faults, each of which failed the bench as it must. The record
groups compared the base slice's and base top's figures (17 each), the ECO slice's (18) and the ECO top's (17) with
``runs/signoff.csv`` and found them within their tolerance; the base top's figures were compared
for the first time since Clean rebuild 2 recorded them.

The layouts equal those of the working build byte for byte: the base slice's and top's
synthesized netlists and routed DEF equal those of Clean rebuild 2, and the ECO slice's DEF equals
the one of ECO layout 2. The ECO stage in the clone reported the same cells:

.. code-block:: text

   eco: cells added 294 removed 89 resized 52 moved 5

The ECO top's run passes every group but the frozen check, which stops with "frozen.start is the
final layout itself" under its ``tool:`` row in the pending list: its levels check now passes, as
the ECO slice passes. Its figures equal the base top's: setup +18.0 ps at SS, hold +9.2 ps at FF,
IR drop 2.35% at the bump feed points. ``make eco-top-frozen`` stands in for the refused check, as
in run record ECO top sign-off 1. The whole make run ended with exit 0 at 09:16, 4 h 10 min after
it started. The main lines of its sign-off runs are in ``runs/clean_rebuild_3.txt``.

Not done here: the release bars on the two tops (run record Release runs 1). The clone was not
clean of history for its ECO steps in the strict sense: it was brought forward during the run, as
told above, and a make of the whole at ``6642d6b`` from an empty folder was not run.
