Clean rebuild 5: release 1.1 from a clean clone, under the release bars
=======================================================================

A fresh clone of commit ``23f6d04`` built release 1.1 of both revisions from an empty build folder
and ran the whole sign-off of all four configurations under the release bars, at the pinned thread
counts (10 for the sign-off command, 6 for the top's layout). ``make signoff`` ran its first two
steps, ``signoff-slice`` and ``signoff-top``::

   make signoff SIGNOFF_FLAGS=--release ECO_SLICE_SIGNOFF_FLAGS=--release ECO_TOP_SIGNOFF_FLAGS=--release

Its base top sign-off ran 2 h 36 min, against 2 h 05 min for the same run in run record Top sign-off
3, because other work shared the machine. The remaining five steps would then have ended after the
session, so once the base top's sign-off had printed its verdict, ``make signoff`` was ended in its
third step and the same make targets ran in the same clone and build folder, with the ECO top's
sign-off beside the others: ``eco``, the ECO slice's and ECO top's layouts, then
``signoff-eco-top`` in one make and ``checks``, ``signoff-eco-slice`` and ``eco-checks`` after one
another in a second. No stage was run by hand, no file was changed, and the clone stayed at
``23f6d04``. The base top's sign-off command had written its report 16 s before it was ended while
it exited, so make logged that step as terminated rather than with its exit status.

.. code-block:: text

   start, empty build folder                                        08:50
   slice, synthesis to GDS, views per corner                        08:50 to 08:52
   slice sign-off, faults included                                  08:52 to 09:04
   top, synthesis to GDS, bump tables                               09:04 to 09:10
   release 1.0's routed top, rebuilt from 687cf3f                   09:10 to 09:25
   top sign-off (routing check last)                                09:25 to 12:02
   ECO: patched sources, synthesis, benches, ECO stage              12:02 to 12:05
   the project's checks on the base                                 12:05 to 12:08
   ECO slice sign-off                                               12:08 to 12:23
   the project's checks on the ECO revision                         12:23 to 12:26
   ECO top sign-off, beside the three steps above                   12:05 to 14:13

   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS swag: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS swag_eco: 31 passed; not applicable: antenna, rebuilt, faults
   base:  pass  check-vt, check-reset-slice, check-reset-engine, check-scan-slice, check-scan-top,
                check-clock, check-flat-timing, check-reset-random
   ECO:   pass  the same eight checks

Every report gives ``release: true``. Under the release bars the record groups compare each run's
figures with ``runs/signoff.csv``, which holds the figures of the earlier whole runs of these
configurations, and they found them within their tolerance. The base slice's run ran its seven
faults, each of which failed the slice bench as it must. The base top passes with the pending row
of the long workloads' throughput present, since no check of the sign-off command judges that
figure.

A first start of this rebuild at 08:29 passed ``--release --record`` to every run. The sign-off
command refuses that pair ("CI and releases compare figures with the record; write it in a run of
your own"), so the slice's and the top's runs stopped at once, and the rebuild was started again
from an empty build folder at 08:50 with ``--release`` alone.

The layouts equal those of the working build, from which the README's earlier release 1.1 figures
come: the synthesized netlists of both levels (top md5 ``cb337071``, slice ``a41b97ff``), the routed
DEF of the slice (``3c24dc94``), of the 1.1 top (``6396595e``) and of release 1.0's top rebuilt by
make (``6d7bb577``) are equal byte for byte. The ECO slice's routed DEF (``1dabb3f4``) equals the
working build's too, and the ECO stage reported the same cells (``eco: cells added 294 removed 89
resized 52 moved 5``). The ECO top is the base top's routed DEF around the ECO slice, and its frozen
check found 0 changes against release 1.0's routed top.

=========================  ==================  ==================  ==================  ==================
Figure                     Base slice          Base top            ECO slice           ECO top
=========================  ==================  ==================  ==================  ==================
setup slack, SS            +82.1 ps            +47.7 ps            +29.3 ps            +47.7 ps
hold slack, FF             +5.7 ps             +10.3 ps            +4.3 ps             +10.3 ps
static IR drop, worst      0.22%               2.26%               0.22%               2.26%
power, TT                  93.96 mW            788.4 mW            94.04 mW            789.0 mW
synthesized cells          32,249              57,272              32,386              57,272
frozen against             none                release 1.0's top   release 1.0 slice   release 1.0's top
=========================  ==================  ==================  ==================  ==================

The base top's frozen check found 0 changes of pins, pin order and outline against release 1.0's
routed top, its port skew is 25.1 ps, and its drop is 15.8 mV (2.26%) at the bump feed points that
make writes. The main lines of the four sign-off runs and the checks are in
``runs/clean_rebuild_5.txt``, taken from the make logs with
``grep -E '^(signoff run|PASS|FAIL|ERROR|OPEN|SIGNOFF|pass |FAIL |eco: cells|===)'``, leaving out
the 26 lines of the ECO bench's runs.

Not run
-------

``make handoff`` was not run in the clone. The hand-off views of run record Hand-off 2 were written
from the working build, whose layouts equal these byte for byte. The engine's throughput on the
long workloads is judged by no sign-off check, and its miss stays on the pending list.
