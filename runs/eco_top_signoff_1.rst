ECO top sign-off 1: the base top around the ECO slice
=====================================================

``make signoff-eco-top ECO_TOP_SIGNOFF_FLAGS=--record`` ran the whole sign-off of the ECO
revision's top (``signoff/swag_eco.toml``) in 1 h 51 min at ten threads. The top's netlist and
routed DEF are the base top's of Clean rebuild 2, its GDS streams that DEF with the ECO slice's
layout, and its slice views are those of ECO layout 1. The configuration includes the top's locked
limits, reads the ECO engine description (``eco/swag.json``) and names the ECO slice's sign-off
report for the levels check.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 58 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  drc          3 of 3 items passed, 2853 s
   PASS  slack        36 of 36 items passed, 3190 s
   PASS  ir           2 of 2 items passed, 5934 s
   PASS  routing      6 of 6 items passed, 6670 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail swag_slice: build/eco/slice/signoff/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN swag_eco (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

The 28 other groups pass. Setup at SS (+18.0 ps) and hold at FF (+9.2 ps) equal the base top's, so
the ECO slice's views change no path of the top that binds. Power on the workload rises from 781.1
to 781.7 mW, and the drop stays at 2.35% on VDD and 1.87% on VSS.

Two items stay open. The frozen check refuses to run, since the top's own layout is the base top's
DEF itself, and a row of ``signoff/pending`` says so with the reason ``tool:``. In its place,
``make eco-top-frozen`` compares the top cell's own shapes on all 15 layers and its 3,670,889
placements in the two GDS files and finds them the same; on two small layouts that differ by one
box it fails as it must (``make eco-top-frozen-bad``). The levels check takes the ECO slice's
verdict, which is open on the slice's cell goal (run record ECO layout 1).
