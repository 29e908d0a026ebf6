Top clock tree 2: a clock region per slice column
=================================================

The top's tree was built again on the placement of Top placement 3 (52,656 cells) and the final
slice views, with both corners loaded. Figures are from ``reports/4_cts.insertion.rpt`` and
``reports/5_1_grt.insertion.rpt``, and the flat figures add the slice's own insertion from its
routed run (196.2 to 240.1 ps at SS, 120.0 to 147.3 ps at FF) to each slice pin's arrival.

South strip regions
-------------------

On the new placement, with the eight regions of Top clock tree 1, the south-west region was
still the latest branch, 470.0 ps at SS against 453.4 ps for the slice pins, and its tree was 7 to
9 buffers deep. Its 320 clock pins lay in three groups along the strip, under slice 4 at x = 60 to
80 um, at x = 180 to 220 um and under the east end of slice 5 at x = 340 to 360 um, with the
queue's clock gates between them, so a tree from their mean at x = 226 um had to span 165 um to
one side. The north and south strips are now cut at the middle of each channel between slice
columns, which gives twelve regions, and each region's root stands midway along the spread of
its sinks rather than at their mean. Every strip region's tree is now 3 to 8 buffers deep and
arrives at 332.6 to 416.0 ps at SS before padding, and the latest branch is the slices' own.

scan_en on the tree
-------------------

The clock stage frees ``scan_en`` from its case analysis so that shift paths are repaired, and
set its input delay to 0 ps in both directions, without the reference pin at the mean arrival
that the constraints give. Its minimum therefore counted from time 0 against registers clocked
460 ps later. Before hold repair some 6,000 scan enable pins missed hold by up to 443 ps:

.. code-block:: text

   HOLDEND  3877   -442.9 SE scan_en -> u_crossbar.g_queue[*].u_queue.entry[*][*][*]$_DFFE_PP_
   HOLDEND   400    -57.4 D s_axis_ingest_tdata[*] -> u_ingest.pin_slot[*]$_DFF_P_

The delay is now set from the mean arrival, as the constraints do, with 0 ps for both limits, so
the tree keeps the whole period for setup and the constraints' minimum for hold. A first try
that set only the maximum made the timer drop the reference pin for the minimum too, and took
4,786 hold buffers. With the fix one scan enable pin needed a hold buffer. The rest of the hold
repair is the ingest port registers, about 2,000 buffers in the ingest strip.

Result at the clock tree
------------------------

======  =====================  ==============  ==============  ==============  ========
Corner  Sinks                  Min (ps)        Mean (ps)       Max (ps)        Skew
======  =====================  ==============  ==============  ==============  ========
SS      top registers, 17,955  436.9           460.7           483.3           46.4
SS      slice clock pins, 8    240.8           241.6           242.4           1.6
SS      flat, both levels      436.9           459.5           483.3           46.4
FF      top registers          305.1           319.4           352.8           47.6
FF      slice clock pins       171.3           172.0           172.8           1.6
FF      flat, both levels      291.3           304.7           352.8           61.5
======  =====================  ==============  ==============  ==============  ========

===========================================  ============  ============  ============
Figure                                       Tree 1        Old regions   Now
===========================================  ============  ============  ============
flat insertion at SS, worst, ps              592.9         491.5         483.3
flat skew at SS / FF, ps                     45.5 / 67.9   45.8 / 53.4   46.4 / 61.5
setup WNS at SS, ps                          +2.2          -1.8          +1.9
hold WNS, ps                                 +7.1          +6.9          +6.7
hold buffers                                 -             2,609         2,278
hold buffers in the central channel          -             97            90
cells                                        57,235        56,371        55,858
===========================================  ============  ============  ============

Tree 1 is the run of Top clock tree 1 on the placement before Top placement 3, and old regions
is the eight regions on the new placement. Most of the 111.7 ps gained under the 595 ps cap
comes from the new placement, and the column regions add 8 ps.

Global route
------------

The first global route of the new tree has no overflow. Repair on the global routes had added
4,379 hold buffers in Top route 1, and on this tree it added 2,324 in its last pass for 141 ends
that missed the 5 ps margin by 5.1 ps at most, since it keeps slack in hand at the ends that
meet it. It now pads only the ends that miss (``-hold_missed_only``) and adds 426 buffers over all
passes. The incremental update after repair reported an overflow of 2,381 where it began and no
figure where it ended, so the router's guides now come from a whole global route after repair,
which ends with no overflow:

.. code-block:: text

   Total         19810166       1971700            9.95%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (339.7, 176.7) (342.0, 179.0) um: 130% of what detailed routing can fill; 2.1% of the die is above 100%.

On this first global route stage the top's registers spread over 120.3 ps at SS (436.4 to
556.6 ps), against 46.4 ps on the placement estimate, which is over the 100 ps skew target. The
regions of the central channel and of the ingest and emit strips came 31 to 60 ps later than
estimated, where the north and south strips stayed within 17 ps. Along one late branch, to
``u_spill_merge.u_late_link`` in the central channel, every net below the region's root carries
1.3 to 1.8 times the estimated load (38.7 fF against 26.3 fF into its clock gate), which points
to detours where the channel is congested. The routes themselves were not inspected.

Two tries to balance the tree on global routes in the clock stage were dropped. With repair on
the global routes too, setup fell to -281.4 ps and hold repair took 4,995 buffers. With repair
on the estimate, the stage's own global route put the slice pins 41 ps later than the global
route stage did, so setup ended at -190.6 ps and the update left 4,634 tracks of overflow.

The global route stage now pads the branches again on its own first route, routing each round of
padding before the arrivals are taken again. The branches came in at 444.3 to 521.9 ps at SS,
and 38 buffers brought them to 515.2 to 526.6 ps. The whole route after repair then lost 11.3 ps
of hold (``u_ingest.s_axis_ingest_tready`` into ``u_ingest.pin_slot``), so hold is repaired once
more on it and routed again.

======  =====================  ==============  ==============  ==============  ========
Corner  Sinks                  Min (ps)        Mean (ps)       Max (ps)        Skew
======  =====================  ==============  ==============  ==============  ========
SS      top registers          497.3           524.4           551.9           54.6
SS      slice clock pins       317.2           326.0           335.2           18.0
SS      flat, both levels      497.3           543.9           575.3           78.1
FF      top registers          335.2           367.1           392.9           57.7
FF      slice clock pins       229.8           238.1           246.8           17.0
FF      flat, both levels      335.2           370.8           394.1           58.9
======  =====================  ==============  ==============  ==============  ========

======================================  ================  ================  ================
Figure on the global routes             Top route 1       First stage       Balanced again
======================================  ================  ================  ================
overflow after repair                   3,032             0                 0
hold buffers added                      4,379             426               637
setup WNS / TNS at SS, ps               -116.6 / -3,557   -106.5 / -1,167   -81.0 / -824
hold WNS, ps                            +8.9              -7.6              +1.4
top register skew at SS, ps             168               120.3             54.6
flat insertion at SS, worst, ps         715               556.6             575.3
cells                                   61,780            56,670            57,076
======================================  ================  ================  ================

The slice clock pins came later with every whole route that the stage gained (277.9 ps at SS
with none, 296.9 ps with one, and 326.0 ps with the padding and two), since their branch runs
along the congested channel. With the slice's own 240.1 ps they now set the flat insertion at
575.3 ps, 19.7 ps under the cap. The flat skew of 78.1 ps
is within the 100 ps target. Keeping the trunk nets on M6 and M7 brought the slice pins within
4.5 ps of each other but left the registers 83.4 ps apart and setup at -126.1 ps, so the trunk
stays on M4 to M7.

The worst setup paths run from the spill merge's round robin ``turn`` through the record select
and the inverse hash into the spill port's data register (-81.0 ps). That path is about 1,140 ps
of logic in one cycle, and the port register's clock comes 47 ps before that of ``turn``. Next
come the paths from ``m_axis_spill_tready`` into the spill port's clock gates (-28.7 ps), whose
clock pins sit above the registers in the tree, and the pane control's divider (-25.7 ps). The
two spill paths need a register more between the merge and the port in the RTL
(``rtl/swag_spill_merge.sv``) or an earlier enable for the port's clock gates, and the RTL is
frozen.

Not run: the detailed route, since setup still misses by 81.0 ps on the global routes, and the
fill, extraction, GDS and sign-off run behind it.
