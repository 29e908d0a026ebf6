Top supply grid, second pass
============================

With the 12 um central channel and the port registers at their pins, the early drop estimate on the placed top rose to 2.67% on VDD and 2.60% on VSS, over the top's 2.5% share. The worst cells were large buffers in the central channel's east half, near x = 550 um, and the figure moved between 2.2% and 2.7% from one placement to the next with the size of such clusters. The estimate is the same as in top_grid_1: 75 mW a slice and the top's cells at an input activity of 0.2, fed at the 2,655 bump points.

To compare grids without a new placement, the grid of one placed database was torn up and rebuilt with one setting changed, and the estimate repeated:

=================================  ========  ========
Grid change                        VDD       VSS
=================================  ========  ========
none (M5 0.12 @ 2.16, M7 @ 10.8)   2.67%     2.60%
M7 at a 5.4 um pitch               2.54%     2.40%
M6 straps 0.576 um wide            2.55%     2.44%
M6 at a 2.7 um pitch               2.02%     2.53%
M5 at a 1.08 um pitch              1.95%     1.95%
M5 straps 0.216 um wide            2.15%     1.95%
M5 0.216 um wide, M7 at 5.4 um     2.04%     1.76%
=================================  ========  ========

Most of the drop lies between the cell rails and M6, so M5 matters most. Halving the M5 pitch would double the M2 to M5 via stacks, which block M3 and M4 at every rail they cross, and M4 carries most of the strips' buses, so the M5 straps were widened instead. M7 is 5% used by signals, so its straps were doubled as well. A fresh placement on the new grid reads 1.39% and 1.61%, with no global route overflow and the same timing within the run-to-run spread (-318.8 ps against -308.2 ps). The routing resource of all layers falls by 7.5%.

The drop inside the slice, current density and the slow corner were not checked.
