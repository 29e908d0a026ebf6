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

The whole sign-off run of this layout follows below.
