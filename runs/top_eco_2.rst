Top ECO 2: hold repaired to the ECO's margin before routing
===========================================================

The first timing ECO on the routed top (run record Top ECO 1) added 2,687 cells, most of them hold
buffers: the ECO repaired hold to 15 ps, against 5 ps in the clock-tree and global-route stages,
and took the inputs' early arrival 25 ps sooner for the flat read's port reference. Both now hold
in the clock-tree and global-route stages too (``flow/top/route_settings.tcl``: ``hold_margin``
15, ``port_hold_shift`` -25, which leaves ``scan_en`` alone because sign-off holds it), and the
tree stage pads only the ends below the margin. The ECO keeps the same margin and shift, so it
repairs only what detailed routing moved. The figures are from the clean rebuild (run record
Clean rebuild 1), whose slice and placed top equal those of Top sign-off 2.

=====================================  ===================  ===================
Stage                                  Before (Top ECO 1)   After
=====================================  ===================  ===================
hold buffers at the clock tree         2,278                4,697
hold buffers at global route           637                  1,137
global route overflow                  0                    0
setup, hold at global route            -81.0, +1.4 ps       -90.7, -3.8 ps
ECO: hold ends found, first round      1,741                104
ECO: cells added                       2,687                962
ECO before, flow's extraction          -22.2 SS, -23.5 FF   -26.1 SS, -23.5 FF
ECO after, flow's extraction           +10.5 SS, +15.1 FF   +7.3 SS, +15.1 FF
router markers after the ECO           0                    0
=====================================  ===================  ===================

Hold at global route is read with the shifted port reference, so -3.8 ps there is not a sign-off
figure. The ECO now adds 137 hold buffers, and most of its 962 cells are repeaters of its design
repair on nets that routing lengthened. The worst hold end before the ECO still reads -23.5 ps at
FF, as in Top ECO 1, so some paths lose their hold only on detailed routes, which no stage before
the ECO sees. The trial of this policy on the placement of Top sign-off 2, with 6 threads, gave
the same tree and global route as the 8-thread run here.

Sign-off of this layout: setup +7.5 ps at SS and hold +9.2 ps at FF (SIGNOFF PASS, Clean rebuild
1). The heavier repair before routing changed the clock's global routes, and the flat skew came to
100.1 ps against 100 ps (run record Clean rebuild 1), which is open.
