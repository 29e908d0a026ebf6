ECO top sign-off 2: the release 1.1 ECO top, SIGNOFF PASS
=========================================================

The whole sign-off run of the release 1.1 ECO top, the 1.1 base top's routed layout (DEF md5
``6396595e``) around the ECO slice of release 1.0, with the repository at commit 1074a2c and the
ECO slice's own sign-off report of the same build (``make signoff-eco-slice``: SIGNOFF PASS, 30
groups, 299 cells added or moved). It ran with 10 threads and ``--record`` from 05:37 to 07:50,
the routing check last at 7,845 s::

   PASS  frozen       3 of 3 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 3388 s
   PASS  slack        36 of 36 items passed, 3572 s
   PASS  ir           2 of 2 items passed, 5966 s
   PASS  routing      6 of 6 items passed, 7845 s
   SIGNOFF PASS swag_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

A first start of this run at 05:11 was ended at 05:27, when the memory left on the machine fell
below 2.5 GB while the base top's drop check ran beside it; it had judged nothing that this run
did not judge again.

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
frozen                 pins, pin order and outline against release 1.0's routed top: 0 changes
setup, SS              +47.7 ps, as the base top
hold, FF               +10.3 ps, as the base top
static drop            2.26% VDD, 15.8 mV at slice 5; 1.88% VSS, 13.2 mV at slice 7
power                  789.0 mW at TT
mutants                96.7% caught, 90% of the control mutants
levels                 the ECO slice's sign-off report says PASS
=====================  ===================================================================

The record check wrote the run's 15 figures into runs/signoff.csv and compared none. The main
lines of the run are in the file of the same name ending in .txt.

Not run
-------

The run was not made under the release bars, and not from a clean clone. Both stay for the clean
``make signoff`` of release 1.1.
