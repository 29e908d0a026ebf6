Release runs 3: release 1.2 under the release bars
===================================================

Release 1.2 was built and signed off in one clone of the repository, started from an empty build
folder at ``5318df7`` and moved forward as the merge stage fix (``158ee67``), the renewed record
of the top (``7dd7814``) and the ECO's clock tree fix (``60b064c``) landed. Each step ran as a make
target of its own, in the order that the machine's memory allowed, not as one ``make signoff``.
The sign-off inputs of each run are those of ``60b064c``: the commits between the clone's commit
at a run's start and ``60b064c`` change only documents, run records and files that the run does
not read.

.. code-block:: text

   make signoff-slice                          22:38 to 22:53   5318df7   SIGNOFF PASS swag_slice (without the release bars)
   make final-top                              22:53 to 23:00   158ee67   top from synthesis to GDS (run record Top placement 5)
   make trace-compare                          23:00 to 23:01   158ee67   TRACE MATCH, netlists and RTL
   signoff ... swag.toml --only slack --record 23:00 to 23:36   158ee67   setup +16.4 ps, hold +12.6 ps written to runs/signoff.csv
   make checks                                 23:10 to 23:14   158ee67   8 of 8 own checks pass
   make signoff-slice, --release               23:10 to 23:24   158ee67   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff-top, --release                 23:38 to 02:00   7dd7814   SIGNOFF PASS swag: 31 passed; not applicable: antenna, rebuilt, faults
   make eco eco-layout                         00:12 to 00:14   60b064c   ECO slice DEF md5 97d3a119, 293 added and 2 moved
   make eco-top-layout                         00:17 to 00:19   60b064c   ECO top GDS and views
   make eco-trace eco-trace-saturate           00:23 to 00:30   60b064c   TRACE MATCH; saturating workload BENCH PASS
   make trace-compare-bad eco-trace-...-bad    00:30 to 00:35   60b064c   fail as they must
   make handoff                                01:05 to 01:07   60b064c   44 views (run record Hand-off 3)
   make signoff-eco-slice, --release           01:20 to 01:54   60b064c   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make eco-top-frozen                         01:57             60b064c   TOP LAYOUT SAME
   signoff ... swag_eco.toml --only slack ...  01:54 to 02:39   60b064c   setup +16.4 ps, hold +12.6 ps written to runs/signoff.csv
   make signoff-eco-top, --release             02:03, still running   60b064c   25 groups passed, none failed at 04:11
   make eco-checks                             02:04 to 02:07   60b064c   8 of 8 own checks pass

All release runs give ``release: true`` in their reports. The base top's record group compared its
figures with the record that the slack-only run had renewed; every other figure of the top lay
within its tolerance of release 1.1's record, and the slices' figures within theirs. The ECO top's
third slack-only record run ran beside its release run and wrote the ECO top's record at 02:39,
about two hours before the release run's record group, which runs last, compared with it.

Base revision
-------------

===================================  =====================  =====================
Figure                               Slice                  Top
===================================  =====================  =====================
setup at SS                          +82.1 ps               +16.4 ps
hold at FF                           +5.7 ps                +12.6 ps
static IR drop                       0.22%                  2.26% VDD, 1.88% VSS
power                                94.0 mW                789.4 mW
synthesized cells (sign-off count)   32,249                 57,236
frozen                               none                   0 changes of pins, pin order, outline
mutants, all and control             as release 1.0         29 of 30, 19 of 20
===================================  =====================  =====================

The top's frozen check compares with release 1.0's routed top, which ``make release-1.0-top``
rebuilt in the clone from commit ``687cf3f``. The surviving mutants of the top run are the
slice's settle reset (survivor 2) and pane-read enable (survivor 91), which release 1.0 proved equal
at the slice's ports; one control mutant was set aside by the sign-off command's rule and redrawn.

ECO revision
------------

===================================  =====================  =====================
Figure                               Slice                  Top
===================================  =====================  =====================
setup at SS                          +21.0 ps               +16.4 ps (slack group passed)
hold at FF                           +4.2 ps                +12.6 ps (slack group passed)
static IR drop                       0.22%                  not reported, run not ended
power                                94.1 mW                power group passed
cells added and moved                293 and 2, 295         the base top's layout
frozen                               0 changes but the 22   none (``make eco-top-frozen``: same)
                                     new flops
===================================  =====================  =====================

What went wrong along the way
-----------------------------

Four runs were ended by the kernel for memory while the base top's sign-off (22 GB in its main
process) ran beside them. Each had been given the highest score for the kernel's choice, so that
the top's run would survive, and it did. The ECO slice's first release run was ended at 00:24, and
its second lost its routing check's router process at 00:39, so that its routing group failed and
the run gave SIGNOFF FAIL; the third, after the top's heavy checks, passed. The ECO top's first two
slack-only record runs lost a timing process at 00:38 and 01:36. No check was weakened or skipped:
each was run again whole.

The ECO top's release run was still running when this record was written at 04:11: it had
passed 25 groups and failed none (setup, hold, frozen, equivalence, LVS, power among them), and its
DRC windows and its routing check, which took 1.5 hours in the base top's run, were still to
finish. It ends with the session, so the ECO top of release 1.2 is not signed off, and its run must
be made again whole.

Not run here: one uninterrupted ``make signoff`` of release 1.2.

The long runs of the engine (``make engine-throughput-long``) ran at ``7dd7814`` in a second
clone: ``workload_long``, ``workload_every_slot`` and ``workload_even`` take 4.0000 events per
cycle; ``workload_worst`` refuses 133 cycles, as in release 1.1 (3.9838)::

   pass  workload_long  5.6 s
   pass  workload_every_slot  5.8 s
   BENCH FAIL cycle 33490: 133 cycles of the window refused, so the workload took fewer than four events per cycle
   pass  workload_even  6.2 s
