Top placement 4: the release 1.1 command queues on release 1.0's floorplan
==========================================================================

Release 1.1 gives each slice a command queue of 32 entries that any lane can fill, and the top
synthesizes to 57,280 cells against 41,524. The top was laid out again from synthesis on release
1.0's floorplan, with the same outline, pins, pin order and slice places, and the slices' views of
release 1.0. Every run below used six threads, which ``flow/top.mk`` now pins for the top.

The first placement
-------------------

The committed scripts placed the new top at 70.7% utilization with 14,764 um2 of cells (release
1.0: 68.9% and 10,319 um2), 127.9 ps short of setup at placement and 201.8 ps after the clock tree,
and global route stopped on overflow (GRT-0116, 10 gcell edges, tightest at 456.0, 173.3 um). The
placement's congestion report gave 58 to 73% of the central channel's tracks in use (release 1.0:
55 to 62%). The worst path ran from ``m_axis_spill_tready`` through a chain of repair buffers to a
clock gate's enable on the spill port side.

.. code-block:: text

   utilization_pct 70.7
   setup_wns_ps -127.9
   [ERROR GRT-0116] Global routing finished with congestion.

Causes and fixes
----------------

Six causes were found in the paths, the congestion report and the placement picture, each fixed in
``flow/top``:

1. Global placement put the command queue of slice 6 in the central channel (1,936 of its 2,136
   cells along x = 138 to 671 um) and the queue of slice 7 in the emit strip, which filled the
   channel's tracks. A soft placement blockage now covers the channel (``floorplan.tcl``); buffers and
   the clock tree may still use it.
2. The spill merge's chain ends, late link, round-robin turn and port skid were placed at x = 97 to
   186 um, near the late queue, while the spill port's register stands at the east pins, so the
   ready and data paths crossed the die twice. They are held beside the spill pins after the first
   placement pass (``place.tcl``).
3. With the channel blocked, the pane control's credit counts moved between the queues of both rows,
   and stage 1's hold ran out to both strips and back in one cycle (-274.2 ps). They are held at the
   east side of the ingest strip.
4. The gates that form the queues' write data, some shared between queues by synthesis, stayed in
   the strips, so the write buses ran through the north, emit and south strips (-223.7 ps). The logic
   whose fan-out reaches command-queue registers in both strips (2,057 cells) is held beside stage 1
   (``port_flops.tcl``, ``cells_across_strips``). Taking every strip register as a target instead moved
   3,535 cells and gave -505.7 ps, so the pattern is limited to the queues.
5. The clock balance sampled every fifth sink of the whole die, so the central channel's region of
   three reset registers was never padded and the skew rose to 228 to 283 ps. Every fifth sink of each
   region is now sampled, and a region of fewer than five by its first (``clock_tree.tcl``).
6. Routed wires gave up to a fifth more slew than their global routes, and four nets from slice 4's
   ``result_data`` pins passed the 320 ps limit (383.8 ps). Design repair on the global routes now keeps
   25% of the slew limit in hand (``grt.tcl``), which added 5,941 buffers but about 80 um2 of area.

Two further ideas were tried and dropped: ``repair_timing -skip_pin_swap`` (-178.3 ps) and holding the
merge stages beside their slices' pins (23 slew misses, +4.9 ps at global route).

Result
------

``make build/swag/6_final.def`` from synthesis, at six threads, in the working build (the same DEF,
byte for byte, as an earlier run of the same scripts from an empty folder):

=================  ============  ============  ==============================================
Stage              Setup at SS   Hold          Other
=================  ============  ============  ==============================================
placement          -7.9 ps       +15.5 ps      70.6%, 14,704 um2 of cells, no overflow
clock tree         +7.3 ps       +14.2 ps      71.0%
global route       +19.2 ps      +9.3 ps       71.4%, overflow 0
timing ECO         +41.9 ps      +15.1 ps FF   133 cells added, 0 router violations
final              +41.9 ps      +15.1 ps      71.4%, 87,727 cells, 16,624.5 um2
=================  ============  ============  ==============================================

.. code-block:: text

   corner sinks             count   min_ps  mean_ps   max_ps  skew_ps
   SS     registers         25531    434.1    462.0    495.2     61.1
   FF     registers         25531    303.2    320.3    346.1     42.9

The project's clock check passes flat across both levels, at SS with 495.2 ps of insertion and
80.3 ps of skew and at FF with 346.1 ps and 64.7 ps, and its flat timing check passes: functional
setup +41.9 ps at SS and hold +6.1 ps at FF, shift mode hold +19.3 ps at SS and +6.1 ps at FF. The
slice's synthesis with the 1.1 file list gives release 1.0's netlist byte for byte, so the slice's
layout and views are not rebuilt.

The sign-off command's frozen check, run alone on this layout, keeps release 1.0's outline, pins
and pin order. Its start is release 1.0's routed top, which ``make release-1.0-top`` rebuilt from
commit ``687cf3f`` in ``build/release_1_0`` in 16 minutes, equal byte for byte to the DEF of Clean
rebuild 4::

   signoff run signoff/swag.toml --only frozen -j 2 --out build/swag/frozen11
   PASS  frozen       3 of 3 items passed, 367 s

A sign-off run of some groups was started on this layout at 01:28 and stopped at 02:05, when the
session had to end, with these groups done::

   signoff run signoff/swag.toml --only size,structure,equiv,placement,parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions -j 8 --out build/swag/signoff_timing11
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  placement    4 of 4 items passed, 204 s

The groups parasitics, electrical, slack, corners, clocks, sdc, constrained and exceptions had not
finished and have no result.

Not run
-------

No whole sign-off run has judged this layout yet; of a partial run only size, structure, equivalence and placement finished. Its views and pictures are not committed.
The queue of slice 7 still stands about 90 um east of its slice's pins, partly in the emit strip,
and the result and spill merge stages stand up to 180 um downstream of their slices' pins, as in
release 1.0; both meet timing here. The ECO stage's own design repair rounds are undone because
each lost setup, so it keeps only its hold fixes.
