Top placement: queue fences, the central channel and port registers
===================================================================

These runs placed one frozen netlist of the engine RTL (41,000 cells) on the slice's own views from its placed database (143.91 x 143.91 um, a timing model per corner), so that each change is compared on the same input. All figures rest on those views and are estimates.

The first placement on the slice views left the central channel the busiest part of the die::

   [INFO GRT-9011] Tightest area (90.1, 183.5) (92.3, 185.8) um: 159% of what detailed routing can fill; 2.4% of the die is above 100%.

Placement had drawn 3,221 crossbar flops and about 2,700 other cells into the channel, between the ingest strip and the slices. The plan puts each slice's command queue in the strip beside its pins, so the strip above or below each slice was made a placement region for its queue and merge stages. The first try lost its members, since the scan swap makes every flop anew after the floorplan, and the empty regions alone made things worse: the router's region type keeps other cells out, so the rest of the logic was pushed into the channel and the side strips. With the members put in after the swap, fencing the merge stages alone, and later the queues and merge stages together, was worse still. A queue has four write ports of 63 bits from the hash lanes in the ingest strip and one 63-bit read port to its slice, so beside its slice it pulls the wide side across the die, and the routed demand grew 2.5 times. The regions were dropped, and the queues stay where placement puts them.

The channel was then widened from 10 to 12 um, the largest that the floorplan rules allow. Its height is now rounded down to whole rows (11.88 um), since rounding to the nearest row gave 12.15 um, which the floorplan check failed.

The worst setup paths then ran from the spill port's output registers to their pins::

   Startpoint: u_spill_merge.u_spill_port.tdata[85]$_DFFE_PP_
   Endpoint: m_axis_spill_tdata[85] (output port clocked by clk)
                               -619.4   slack (VIOLATED)

Timing-driven placement had put these registers near the west edge, 660 um from their pins, and the 590 ps output budget leaves no time for that wire. The flop behind each data port, where the port reaches it through buffers and inverters alone, is now found before placement (820 of 936 ports), held beside its pin while the rest is placed again around it, and then legalized. Moving the flops alone was not enough: the buffers that placement had already hung on the path stayed where the flop had been, and the path still missed by 619 ps until the second placement pass brought them along.

================================  ========  =========  ========  ===========  ========
Run                               WNS (ps)  TNS (ps)   Overflow  Channel use  Tightest
================================  ========  =========  ========  ===========  ========
10 um channel, free               -371.3    -23,420    1,290     69 to 76%    159%
10 um, empty strip regions        -474.2    -47,290    105,571   86 to 87%    304%
10 um, merge stages fenced        -671.8    -86,665    184,708   86 to 87%    501%
12 um, free                       -499.4    -10,718    0         55 to 65%    122%
12 um, port registers at pins     -340.1    -23,901    0         58 to 63%    121%
12 um, port registers, fenced     -978.8    -173,958   247,299   74 to 87%    2,260%
================================  ========  =========  ========  ===========  ========

Overflow is the global route's total after its repair rounds, channel use the share of horizontal tracks taken where the central channel passes the first three slice columns, and tightest the fullest routing cell against what detailed routing can fill.

In the last run the strips are at most 35% full where they pass the slices, and no port path is among the 20 worst. The worst paths run from the spill merge's last stage into the spill port register (-340 ps) and through the crossbar queues' fill counts, both inside the engine's logic. The die is 719.28 x 359.64 um, with the slices at these origins:

=====  ================  ===========
Slice  Origin (um)       Orientation
=====  ================  ===========
0      56.880, 185.760   R0
1      210.672, 185.760  R0
2      364.752, 185.760  R0
3      518.544, 185.760  R0
4      56.880, 29.970    MX
5      210.672, 29.970   MX
6      364.752, 29.970   MX
7      518.544, 29.970   MX
=====  ================  ===========

The early drop estimate on this placement reads 2.21% on VDD and 2.31% on VSS, at 75 mW a slice and an input activity of 0.2. The clock tree, routing and the fast corner were not run.
