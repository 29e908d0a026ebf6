Release runs 2: release 1.0 under the release bars at one commit
================================================================

At commit ``687cf3f`` the ECO top's configuration lost its frozen table, since its own layout is
the base top's routed DEF itself and the sign-off command rightly refuses to compare a layout with
itself, and the pending list lost the row that blamed the command for that. The frozen check of the
change stays at the slice, and ``make eco-top-frozen`` compares the top cell's own shapes of both
revisions' GDS.

The Clean rebuild 4 clone was moved from ``18a3d93`` to ``687cf3f`` and each step of ``make
signoff`` was run there as a make of its own, with the release bars on every sign-off run, the ECO
top first::

   for step in signoff-slice eco signoff-eco-slice signoff-eco-top checks eco-checks signoff-top; do
     make $step SIGNOFF_FLAGS=--release ECO_SLICE_SIGNOFF_FLAGS=--release ECO_TOP_SIGNOFF_FLAGS=--release
   done

Make found nothing to rebuild: no synthesis, layout or ECO stage ran, the ECO step's synthesis of
the patched slice wrote the same netlist byte for byte, and every sign-off run read the databases
of Clean rebuild 4, whose figures and equality with the working build that record gives. The
commits between ``18a3d93`` and ``687cf3f`` change only the two sign-off files above, proofs outside
``make signoff`` and documents.

.. code-block:: text

   signoff-slice        20:31 to 20:44   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   eco                  20:44 to 20:45   nothing to rebuild
   signoff-eco-slice    20:45 to 20:58   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-eco-top      20:58 to 23:14   SIGNOFF PASS swag_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks, eco-checks   23:14 to 23:21   8 of 8 own checks pass on each revision
   signoff-top          23:21 to 01:27   SIGNOFF PASS swag: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All four reports give ``release: true``. The record groups compared the figures of each
configuration with ``runs/signoff.csv`` and found them within their tolerance. The ECO top's run
gives the base top's setup (+18.0 ps at SS) and hold (+9.2 ps at FF), and IR drop 2.352% against the base top's 2.350%. The slices give +82.1 ps and +5.7 ps (base) and +29.3 ps and +4.3 ps (ECO). The base slice's run ran its seven faults, each of which failed the slice bench as it must. The base top passes the release bars with the pending row of the long workload's throughput present, since no check of the sign-off command judges that figure. The runs shared the machine with other work of the same session, so their times are longer than those of Clean rebuild 4.
``make eco-top-frozen`` ran on the same build: ``compared 15 layers of the top cell's own shapes and
3670889 placements``, ``TOP LAYOUT SAME``. The main lines of the runs are in
``runs/release_runs_2.txt``, taken from the log of the loop above with
``grep -E '^(=== step|signoff run|SIGNOFF|pass |FAIL|ERROR)'``, the simulator lines left out; the
``=== step`` lines are the loop's own.
