Top route 1: hold buffers crowd the central channel
===================================================

The first route of the top, from the clock tree of Top clock tree 1, on M2 to M7 with the clock on
M4 to M7 (``make route-top``).

Global route
------------

The first global route left no overflow, with 10.3% of all tracks used. Its tightest cell lies in
the central channel above the west branch of the slice clock:

.. code-block:: text

   [INFO GRT-9011] Tightest area (199.5, 176.7) (201.8, 179.0) um: 131% of what detailed routing can fill; 2.1% of the die is above 100%.

Repair on the global routes then inserted 4,379 hold buffers in its last pass, and the incremental
route after it ended with overflow:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4379 hold buffers.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 3032.

On the global routes the clock also came later and wider than on the placement's estimate, and
the latest register rose from 584 to 715 ps at SS. On an earlier placement the late registers were
those of the channel's trees, whose buffers legalization had put up to 150 um from their region
and whose wires ran on M2 to M7 along the channel:

======  ======================  ==============  ==============
Corner  Figure                  Clock tree      Global route
======  ======================  ==============  ==============
SS      top registers, ps       549 to 584      547 to 715
SS      slice clock pins, ps    351 to 353      369 to 407
SS      flat worst, ps          593             715
SS      setup WNS / TNS, ps     +2.2 / 0        -116.6 / -3,557
FF      hold WNS, ps            +7.1            +8.9
-       overflow                -               0, then 3,032
-       cells                   57,235          61,780
======  ======================  ==============  ==============

The worst setup paths on the global routes end at the spill port's data register, from the spill
merge's turn and skid registers (-116.6 ps), all in the emit strip.

Detailed route
--------------

The first call of the router came down from 20,802 markers to 148 by its 13th iteration and then
stopped falling (173, 175, 153, 189, 148), mostly metal spacing and shorts on M2 and M4:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     V5     M6
   Metal Spacing       97      0      4      0     11      0      0      4
   Short               13      0      1      0     12      0      0      2

It was stopped there, after 10 minutes, as not converging, so there is no routed database, DEF or
GDS of the top yet, and the whole sign-off run of the top was not made.

Diagnosis and next run
----------------------

The count stalls where the global route overflowed after hold repair, in the central channel,
which is 12 um high between the slice rows and carries the late and early spills, the lanes to
the south row and every clock branch. The 4,379 hold buffers were not traced to their paths, and
they follow the clock moving on the global routes, so the next run:

* finds which paths took the hold buffers, and repairs hold on the clock tree stage where the
  regional trees' skew causes it, leaving repair on the global routes to what the routes move;
* builds the south-west strip's tree again (Top clock tree 1), which sets the insertion of every
  branch, and keeps the channel's tree buffers inside their region;
* caps the placement density in the central channel, which is a placement setting.

Not run: the fill, extraction, the GDS stream, the routed picture and the sign-off run.
