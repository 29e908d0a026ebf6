Slice route 1: macro pin access
===============================

The first route of the slice from the clock tree of Slice clock tree 1. Global routing on M2 to
M6 left no overflow at 22.4 % of the tracks (M4 the fullest at 30.1 %), and repair on its wires
kept setup at +36 ps at SS and hold at +10.5 ps at FF. Detailed routing then stopped with
markers that it could not mend.

No access point
---------------

On the first try the router found no access point on any macro pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_key_state.u_macro/rdata_out[0] (fakeregfile_128x64).
   2273 pins have none ... 2273 pins of blocks lie on no track of their layer

The macros were placed flush with the top of the core, where their M4 pins, 0.144 um apart from
0.060 um above the macro's edge, fell between the M4 tracks (0.012 um plus multiples of 0.048 um).
The floorplan now moves each macro down to the nearest position that puts its pins on tracks.

Markers at the inner east column
--------------------------------

The second try routed every net but left 1,344 markers, and a second call of the router and its
own repair both ended above 1,300. Of them, 1,280 lay within 1.5 um of x = 112 um, the pin edge of
the inner east column (pane banks 5 to 7), mostly on M4:

.. code-block:: text

   365 Metal Spacing on M4   net:_13619_ inst:g_pane\[7\].u_pane_bank.u_macro   (111.971, 42.096)
   219 Short on M4           net:_13613_ net:VSS                                (111.988, 41.232)
   142 Lef58EolKeepOut on M4 net:_13616_ net:VDD                                (111.988, 41.664)

The signal wires ran 30 to 80 nm into the macro and met its own M4 supply stripes, which begin
48 nm inside its edge. The pins are 24 nm wide. In that column an M5 track (x = 111.948 um)
crossed every pin, so the router entered them by a via from M5, whose M4 cover reaches the
stripes. In the other columns no M5 track crossed the pins, or the pins faced the empty pin channel,
and the router entered them along M4 from outside. The floorplan now moves every column by less
than one M5 pitch, towards the core's middle, so that its pins lie midway between two M5 tracks.

With that, the router left 56 markers, and a second call, which goes on from the first one's
wires, left two, at the lowest pin of each front-stack macro, 24 nm from the obstruction of the
macro below it. Stacked macros now stand four M4 tracks (0.192 um) apart, and the route stage
always makes the second call.

Results
-------

================================  =========  =========  =========  =========
Figure                            Try 2      Try 3      Try 4      Routed
================================  =========  =========  =========  =========
macros moved onto pin tracks      yes        yes        yes        yes
pins between M5 tracks            no         yes        yes        yes
macros stacked apart              no         no         yes        yes
router markers, first call        1,344      56         -          0
router markers, second call       1,454      2          -          0
================================  =========  =========  =========  =========

The routed slice, filled and extracted with the platform's rules, at both corners loaded:

==========================  =============
Figure                      Routed slice
==========================  =============
cells, without fill         39,968
cell area, um2              7,680
utilization, %              57.3
setup WNS at SS, ps         +46.8
setup TNS at SS, ps         0.0
hold WNS at FF, ps          +5.3
global route overflow       0
router markers              0
insertion at SS, ps         195.9 to 239.3 (skew 43.4)
insertion at FF, ps         122.2 to 148.5 (skew 26.4)
==========================  =============

The insertion delays are the late arrivals from the ``clk`` pin at every flop and macro clock pin,
derates included (``reports/6_final.insertion.rpt``). Hold is 4.7 ps short of the 10 ps that
repair aimed at on the global routes, so the margin for flat timing at the top is about that.
