Top supply grid against an early drop estimate
==============================================

The first grid carried M5 and M6 straps at a 10.8 um pitch in the strips and the central channel. A static drop estimate on the placed top (flow/top/ir_estimate.tcl), fed at the 877 bump points of the sign-off configuration, found the worst drop in a cluster of spill-merge cells in the central channel near x = 480 um::

   Net              : VDD
   Worstcase IR drop: 3.26e-02 V
   Percentage drop  : 4.66 %

The estimate takes 75 mW for each slice (its placed cells at an input activity of 0.2 give 24.5 mW, its twelve macros 49.7 mW at their own Liberty) and the top's cells at the same activity, 0.657 to 0.664 W in all at 0.7 V. It is an estimate for sizing the grid only, since sign-off's drop check needs the routed design and the workload's activity.

The drop sat on the cells, not on the bump layers. A cell in the central channel draws its current through the M1 and M2 rails, 18 nm wide, to the nearest M5 strap, and with straps 10.8 um apart the rail pieces ran up to 5.4 um. Halving the M6 pitch gave the channel two straps of each rail, and an M5 pitch of 2.16 um cut the rail runs to about 1 um. M5 is vertical, so the denser straps take nothing from the horizontal tracks that the strips live on.

====================  =============  =============
M5 / M6 pitch (um)    VDD drop       VSS drop
====================  =============  =============
10.8 / 10.8           4.66%          4.15%
10.8 / 5.4            3.02%          3.16%
2.16 / 5.4            1.13%          1.23%
====================  =============  =============

The last grid leaves 1.2 points of the top's 2.5% share, and a later placement of a newer RTL on it read 1.10% and 1.32%. The engine RTL changed between these runs, so their timing is not compared here. The M7, M8 and M9 straps and the bump points were not changed. Current density and the drop at the slow corner were not checked.
