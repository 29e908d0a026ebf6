Top placement on the placed slice
=================================

The engine RTL as first written was synthesized with the slice as a black box (41,524 cells, 18,686 of them flops, 1,466 clock gates) and placed on an abstract of the placed slice, written from its 3_place database with estimated wires (LEF of 143.694 x 143.640 um, a timing model per corner). Every figure here rests on that abstract and on typical-only SRAM views inside the slice, so all are estimates.

The floorplan came out at 714.42 x 357.21 um (2.000:1), with these slice origins:

=====  ================  ===========
Slice  Origin (um)       Orientation
=====  ================  ===========
0      54.864, 183.600   R0
1      208.512, 183.600  R0
2      362.304, 183.600  R0
3      515.952, 183.600  R0
4      54.864, 29.970    MX
5      208.512, 29.970   MX
6      362.304, 29.970   MX
7      515.952, 29.970   MX
=====  ================  ===========

The channels between slices are 9.954, 10.098 and 9.954 um, the central channel 9.990 um, and the bus strips 29.970 um.

Stitching first stopped on a clock gate::

   Error: place.tcl, 19 scan: clockgate$_1 (ICGx2_ASAP7_75t_R) is no scan flop

Clock gates are sequential cells but take their test enable from scan_en, not a chain, so the stitcher now passes over ICG cells. The chains then came out at 2,335 or 2,336 top flops each, and with the slice's four chains of 3,255 or 3,256 flops every chain holds 15,358 or 15,359 flops.

The global route has no overflow left and uses 7.5% of all tracks. The tightest spot is in the central channel above slice 4, where the unbuffered clock net still runs as a signal. Where the strips pass each slice column, the horizontal tracks (M2, M4 and M6) carry:

=======  ========  =====  ======  =====
Region   Cut (um)  Wires  Tracks  Use
=======  ========  =====  ======  =====
north    126.7     292    1,869   15.6%
north    280.4     626    1,869   33.5%
north    434.2     331    1,869   17.7%
north    587.8     161    1,869   8.6%
channel  126.7     392    623     62.9%
channel  280.4     136    623     21.8%
south    126.7     291    1,869   15.6%
south    280.4     565    1,869   30.2%
south    434.2     325    1,869   17.4%
south    587.8     182    1,869   9.7%
=======  ========  =====  ======  =====

The 30 um strips therefore hold the buses with two thirds of their tracks to spare, against the 800 wires over 620 tracks of the 20 um strip in the plan's review.

After repair and detailed placement the slow corner misses setup::

   Startpoint: u_pane.s1_mark[0]$_DFFE_PP_
   Endpoint: u_pane.pane_end[31]$_SDFFE_PP0P_
                               -141.4   slack (VIOLATED)

The failing paths lie in the pane control and its divider, each a 32-bit ripple carry of FAx1 cells with no long wire on it, so the miss comes from the logic as synthesized, not from the floorplan. An earlier try on the 130 um stand-in slice and an earlier state of the RTL missed by 134 ps on the crossbar's queue-to-port paths, which are not among the 20 worst paths here. The early sign-off run on this placement passes lock, taps, exceptions, constrained and sdc in both modes.

==========  ========  ========  =========  ========  ===============
Run         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Cell area (um2)
==========  ========  ========  =========  ========  ===============
stand-in    +54.0     0.0       +21.2      -         3,714
engine RTL  -141.4    -3,234.8  +20.2      0         10,613
==========  ========  ========  =========  ========  ===============

Hold is taken at the slow corner, with ideal clocks.

Not run: the clock tree, routing, parasitic extraction, the grid's drop and the hold corner. The early run's first try failed its derate item because the stand-in abstract gave one timing model for all three corners, which sign-off took for a typical-only view; the per-corner models cured it.
