Clean rebuild 4: make signoff of both revisions from a clean clone, under the release bars
=========================================================================================

A fresh clone of commit ``18a3d93`` ran ``make signoff`` with an empty build folder, at the pinned
thread counts (8 for layout, 4 for the ECO stage, 10 for the sign-off command, 3 for the project's
checks, 4 for the simulator), with the release bars on all four sign-off runs::

   make signoff SIGNOFF_FLAGS=--release ECO_SLICE_SIGNOFF_FLAGS=--release ECO_TOP_SIGNOFF_FLAGS=--release

``make signoff`` runs its steps one after the other, each as a make of its own:
``signoff-slice``, ``signoff-top``, ``checks``, ``eco``, ``signoff-eco-slice``,
``signoff-eco-top`` and ``eco-checks``. The clone stayed at ``18a3d93`` for the whole run, no stage
was run by hand, and nothing was built before it: this is the make of the whole from an empty
folder at one commit that run record Clean rebuild 3 did not make. ``--release`` runs every check of
a whole run and holds it to the release bars, under which nothing may be open on the pending list;
so these four runs are also the release runs of every configuration (run record Release runs 1 had
them on the slices only). The commits after ``18a3d93`` add the record buffer proofs, whose make
rules (``tests/slice_proofs.mk``) no step of ``make signoff`` runs, and change records and
documents, none of which ``make signoff`` reads.

.. code-block:: text

   start                                                           14:11
   slice, synthesis to GDS                                         14:11 to 14:12
   slice sign-off, faults included                                 14:12 to 14:21
   top, synthesis to GDS                                           14:21 to 14:31
   top sign-off (routing check last)                               14:31 to 16:15
   the project's checks on the base                                16:15 to 16:18
   ECO: patched sources, synthesis, benches, ECO stage             16:18 to 16:20
   ECO slice sign-off                                              16:20 to 16:31
   ECO top sign-off                                                16:31 to 18:35
   the project's checks on the ECO revision                        18:35 to 18:38

   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS swag: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL swag_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   base:  pass  check-vt, check-reset-slice, check-reset-engine, check-scan-slice, check-scan-top,
                check-clock, check-flat-timing, check-reset-random
   ECO:   pass  the same eight checks

The reports of the three passing runs give ``release: true``. The base slice's run ran its seven
faults, each of which failed the slice bench as it must. The record groups compared the base
slice's and base top's figures (17 each) and the ECO slice's (18) with ``runs/signoff.csv`` and
found them within their tolerance. The base top passes the release bars with the pending row of the
long workload's throughput present, since no check of the sign-off command judges that figure; the
miss stays open on the project's own list (README, section What is closed and what is open).

The figures equal the committed ones:

========================  ==================  ==================  ==================
Figure                    Base slice          Base top            ECO slice
========================  ==================  ==================  ==================
setup slack, SS           +82.1 ps            +18.0 ps            +29.3 ps
hold slack, FF            +5.7 ps             +9.2 ps             +4.3 ps
static IR drop, worst     0.215%              2.35%               0.215%
synthesized cells         32,249              41,516              32,386
placed cells              41,513              60,897              41,718
ECO cells added or moved                                          299 (294 and 5)
========================  ==================  ==================  ==================

The layouts equal those of the working build, from which the README's figures come: the
synthesized netlists of both levels and the routed DEF of the base slice, the base top and the ECO
slice are equal byte for byte, and the GDS of these three and of the ECO top equal the working
build's shape for shape (KLayout's layout comparison; the files differ only in the dates that each
stream writes). The ECO stage in the clone
reported the same cells:

.. code-block:: text

   eco: cells added 294 removed 89 resized 52 moved 5

The ECO top's run passes every group but the frozen check, which stops as before with "frozen.start
is the final layout itself" (``ERROR frozen``), so this run is the retry of its ``tool:`` row with
signoff 1.6d in this session. In a normal run the row makes that item open (``SIGNOFF OPEN``, run
record Clean rebuild 3); under the release bars a pending row does not count, so the verdict is
``SIGNOFF FAIL``, and ``make signoff`` ends with exit 2 at 18:38, 4 h 27 min after it started,
for that item alone. The ECO top's figures equal the base top's: setup +18.0 ps at SS, hold
+9.2 ps at FF; its IR drop is 2.352% against the base top's 2.350%, as each ECO slice counts with
the power of its own run. ``make eco-top-frozen`` stands in for the refused check, as in run
record ECO top sign-off 1; its comparison of the ECO top's GDS with the base top's was not run again
here, and holds for this rebuild because both GDS equal the ones that it compared, shape for shape.

The top's final stage report in this run prints ``setup_wns_ps -281.0``, as on every earlier top
layout. Its worst path runs from the ``scan_en`` port through the port's buffer tree to the scan
enable pin of a top flop, 729 ps after the port at SS: the final stage frees ``scan_en`` from its
case analysis and leaves it the functional input budget of 530 ps, while sign-off holds it constant
in both modes. The integration notes say so (section Scan).

The main lines of the four sign-off runs and the checks are in ``runs/clean_rebuild_4.txt``,
taken from the make log with
``grep -E '^(signoff run|PASS|FAIL|ERROR|OPEN|SIGNOFF|pass |eco: cells)'``.
