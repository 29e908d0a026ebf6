Top route 2: the first routed top
=================================

The top was taken from the placement of Top placement 3 through the clock tree and global route of Top clock tree 2 and detailed routing, fill, extraction and the GDS merge (``make final-top`` with 10 threads, on the signed-off views of the slice of Slice sign-off 3). The whole run took under ten minutes, since the clock-tree and global-route stages were current. The global route's last pass reported 219 tracks of overflow, and detailed routing still finished with no marker::

   [INFO DRT-0199]   Number of violations = 0.
   router_violations 0

The flow's own report at the final stage puts the worst setup paths on ``scan_en``, which the layout leaves free so that shift paths get hold repair, and which functional mode holds at 0. Apart from those paths, setup has no negative family at SS, and hold misses by 13.6 ps.

The project's own checks then ran flat, on netlists written from both final databases with both levels' extracted parasitics:

===============================  ========================  ========================
Figure, flat across both levels  SS                        FF
===============================  ========================  ========================
clock insertion, worst           536.5 ps                  383.4 ps
clock skew                       83.9 ps                   79.4 ps
setup WNS / TNS, func            -22.2 / -49 ps            +244.2 ps
hold WNS / TNS, func and shift   +19.3 ps                  -24.7 / -241 ps
drivers without parasitics       466                       466
===============================  ========================  ========================

Insertion and skew meet the 595 ps and 100 ps limits (``make check-clock``). Flat timing fails (``make check-flat-timing``): setup misses at SS, hold misses at FF, and 466 drivers of the flat read have no parasitics, which fails the check by itself until their nets are matched to the extracted files. Hold inside a block reads a few ps worse flat than alone, as the slice's run records expected, and its 5.7 ps of margin at FF does not cover that. The causes were not traced further in this run.

The scan shift simulation of the routed top (``make check-scan-top``) shifted a pattern through all eight chains, each through the top's own flops and its slice's four chains, and passed. On the routed netlists the SLVT share is 5.8% of the slice's 41,513 cells, 12.5% of the top's 57,076 and 6.8% of the engine's 389,180 (``make check-vt``), against 25%.

Whole sign-off run
------------------

The whole sign-off run of this layout (both modes, SS, TT and FF, with the slice as a hardened block timed by its own views) took about an hour with 10 threads. Its main lines are in the file of the same name ending in .txt. Layout, decks and power pass::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Grid, LVS, power, placement, macros, DRC, parasitics, electrical, corners, the static drop, clocks, sdc, constrained and exceptions passed too, and their rows left the pending list. The routing, levels and goals checks were still running, in the routing check's tiles, when this record was written, and the run was then stopped, so those three have no result from it. The drop is 2.35% on VDD and 1.87% on VSS at the bump feed points, against the top's share of 2.5% (design review finding 11). What fails:

- slack: setup -12.5 ps at SS in functional mode on 2 of 37,849 endpoints, from the spill merge's ``turn`` register through the record select into the spill port's data register, the path that the global route already showed at -81 ps; hold -15.9 ps at FF in both modes on 20 endpoints, from ``scan_in[0]`` into the first scan flops of command queue 0.
- gatesim: every run fails from random starts on the slice RTL's own assertions, which see random state before the top's reset tree has reached the slices.
- equiv and rtl: the slices' ``scan_in`` pins, which the layout stitches and the RTL and synthesized netlist tie low, are reported as 32 differing macro inputs.
- structure: 112 unread inputs, the reserved bits of the ingest slots. They are now listed under ``[[allow]]`` with that reason, which this run did not yet read.

The hold misses can be fixed by an ECO on the routed database, and the setup miss by a register stage in the spill merge, which the RTL freeze allows with this report as its reason. Neither was made in this run.
