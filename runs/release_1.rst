Release runs 1: the release bars on the slice configurations
============================================================

``signoff run CONFIG --release`` holds a configuration to the release bars: every check of a whole
run, with nothing open under the pending list. It was run at commit ``6642d6b`` in the working
build folder, on the base slice of Clean rebuild 2 and on the ECO slice of run record ECO layout 2,
each with an output folder of its own (``build/release/``), one after the other at five threads.

.. code-block:: text

   signoff run signoff/swag_slice.toml --release        06:45 to 07:04
   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/swag_slice_eco.toml --release    07:04 to 07:22
   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true``. The base slice's run includes its seven faults, each of which
failed the slice bench as it must, and its record group compared its figures with
``runs/signoff.csv``. The main lines of both runs are in ``runs/release_slices_1.txt``.

Not run: ``--release`` on the two top configurations, ``signoff/swag.toml`` and
``signoff/swag_eco.toml``. A whole top run takes about 115 minutes, and with one top run and one slice run the
machine had up to 37.5 GB of its 47 GB in use (memory log of this session), so only one top run goes
at a time, and the top runs that fitted in this session were the two inside the clean rebuild
(run record Clean rebuild 3), without ``--release``. The ECO top would fail
the release bars on its open frozen check, which the pending list holds as a ``tool:`` row. The
base top passed its whole run without ``--release`` in Clean rebuild 3; whether it also passes the
release bars is not known until that run is made.

With the ECO slice of ECO layout 2, ``make handoff`` wrote the views of both revisions again
(06:43 to 06:45, at commit ``6642d6b``), and ``make eco-top-frozen`` compared the ECO top's GDS,
streamed with the new ECO slice, with the base top's: ``compared 15 layers of the top cell's own
shapes and 3670889 placements``, ``TOP LAYOUT SAME``.
