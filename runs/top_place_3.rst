Top placement 3: repair cells over the slices
=============================================

The top was placed again on the final views of the routed slice (LEF of 145.04 x 144.99 um, a
timing model per corner) with the netlist of run top_rtl_6. It missed setup at SS by 284.4 ps,
where run top_rtl_6 had missed by 28.4 ps on the same netlist. All paths below are at SS with OCV
derates, 35 ps of setup uncertainty and ideal clocks.

Failing paths
-------------

Every one of the 20 worst paths started at the count of slice 5's command queue and ended in the
pane control's credit counts for that queue, or in the queue's own count and return registers:

.. code-block:: text

   Startpoint: u_crossbar.g_queue[5].u_queue.current[3]$_SDFF_PP0_
   Endpoint: u_pane.credit[5][3][2]$_SDFF_PP1_
                               -284.4   slack (VIOLATED)

The path touches no slice pin, so the slice's timing arcs play no part in it. The queue stands in
the south strip under slice 5 (y = 28.6 um) and the credit count in the central channel
(y = 178.7 um), and the path went back and forth between them three times:

==================================  ===============  ===========================
Cell                                Place (um)       Wire delay at its input
==================================  ===============  ===========================
``current[3]`` (queue 5)            188.4, 28.6      -
``remap18950``                      204.9, 176.0     69.2 ps
``_48366_``                         204.7, 28.6      60.4 ps
``_52102_``                         190.4, 176.0     77.6 ps
``credit[5][3][2]``                 178.8, 178.7     -
==================================  ===============  ===========================

The setup repair at placement ended at -28.9 ps, the figure of run top_rtl_6, and the loss came
after it. Repair puts the cells that it builds or moves between their pins, which for a path
from a strip to the central channel lies over a slice. Just before detailed placement 318 cells
stood inside the outline of a slice, and legalization moved each of them to the nearer edge of
that slice, up to 77.0 um away. A cone of logic built along the path was thus split between the
two sides of the slice row. Run top_rtl_6 ran the same steps, but its logs were not kept, so
whether fewer cells landed over the slices there, or on paths with more slack, was not checked.

Fix
---

``flow/top/place.tcl`` now legalizes after the first setup repair, repairs setup again on the
legal places, and legalizes once more. The second repair starts from cells that stand in the
strips and the channel and builds its own cells beside them, so no cell was left over a slice
and the last legalization moved nothing. It removed 292 buffers, added 323 and resized 18,251
cells, at no change of area.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
setup WNS at SS, ps                    -284.4        +38.0
setup TNS at SS, ps                    -3,235.1      0
hold WNS at SS, ps                     +19.4         +19.4
queue count to credit, worst, ps       -284.4        +97.9
cells                                  52,662        52,656
cell area, um2                         10,315.7      10,319.4
global route overflow                  -             2
=====================================  ============  ============

The worst path is now inside the pane control, from ``s1_mark`` to ``pane_end`` (+38.0 ps), and
the spill port's data paths have 49.1 ps to spare. The global route of ``make congestion-top``
leaves 2 tracks of overflow, and the central channel is 55 to 62% full where it passes the first
three slice columns. Its tightest cell is at the west end of the channel:

.. code-block:: text

   [INFO GRT-9011] Tightest area (61.6, 179.0) (63.8, 181.3) um: 127% of what detailed routing can fill; 1.8% of the die is above 100%.

Not run here: the fast corner, the early sign-off and the floorplan check, which the clock tree
and CI runs cover.
