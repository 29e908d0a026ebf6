Clean rebuild 1: make signoff from an empty build folder
========================================================

A fresh clone of commit f9ec908, with no build folder, ran ``make signoff TOP_SIGNOFF_FLAGS=--record``
at the pinned thread counts (8 for layout, 10 for the sign-off command, 3 for the project's
checks, 4 for the simulator). No stage was run by hand and no rule was skipped. The top records
its figures anew, since its clock-tree and global-route stages now repair hold to the ECO's margin
(run record Top ECO 2). The slice compares with its recorded figures. The whole run took 8,443 s
(2 h 21 min)::

   slice, synthesis to GDS and its sign-off      18:02 to 18:13
   top, synthesis to GDS                         18:13 to 18:26
   top sign-off (routing check last, 6,798 s)    18:26 to 20:19
   the project's checks                          20:19 to 20:23

   SIGNOFF PASS swag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS swag: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass  check-vt, check-reset-slice, check-reset-engine, check-scan-slice, check-scan-top,
         check-flat-timing, check-reset-random
   FAIL  check-clock

The make run ends with a failure, since one of the project's own checks misses.

The slice
---------

The slice repeats exactly. Its synthesized netlist and its routed DEF equal those of Slice
sign-off 4 byte for byte, every figure of its report equals that run's but the simulation time,
and the record check passed 17 of 17 figures. The top's synthesized netlist and placed DEF equal
those of Top sign-off 2 byte for byte too, so every change at the top comes from its later stages.

The top
-------

=================================  ===============  ===============  ====================================
Figure                             Top sign-off 2   This run         Cause
=================================  ===============  ===============  ====================================
setup at SS                        +19.2 ps         +7.5 ps          different ECO repair, see below
hold at FF                         +11.4 ps         +9.2 ps          hold repaired before routing
cells placed                       59,763           60,933           hold buffers before routing
cells added by the timing ECO      2,687            962              Top ECO 2
sign-off clock skew                73.1 ps          93.3 ps          clock routes moved, see below
port skew                          36.0 ps          52.4 ps          clock routes moved
power                              781.1 mW         781.1 mW
static drop, VDD                   2.35%            2.35%
flat setup at SS, hold at FF       +10.5, +6.1 ps   +7.3, +6.1 ps    check-flat-timing
flat insertion, skew at SS         536.5, 83.9 ps   530.9, 100.1 ps  check-clock
=================================  ===============  ===============  ====================================

Every figure that moved moved with the hold policy of Top ECO 2, which placed about 2,900 more
hold buffers before detailed routing. The clock tree itself is the same as before up to global
routing (its reports after the tree stage are equal), but the global routes then changed, and
the branches, which the global-route stage pads to the latest as routed, came out with their
register means balanced but a wider spread inside the regions: 77.5 ps over the top's registers
at global route against 54.6 ps before, and 100.1 ps flat after detailed routing. The earliest
register is ``u_crossbar.g_queue[7].u_queue.current[1]`` at 430.9 ps (452.6 ps before), and the
latest stays in command queue 0 at 530.9 ps.

The register regions read from the final database and its SPEF at SS (a scratch script with the
flow's own region procedures, not part of the flow) show where the spread comes from:

==============  =========  ==================  ==================  ===============
Region          Registers  Top ECO 1, mean     This run, mean      This run, min
==============  =========  ==================  ==================  ===============
north_0         1,225      527.9 ps            523.5 ps            509.6 ps
channel_west    1,690      462.6 ps            463.5 ps            451.9 ps
channel_east    2,105      474.3 ps            453.1 ps            430.9 ps
east            950        495.9 ps            489.4 ps            440.9 ps
==============  =========  ==================  ==================  ===============

The global-route stage balanced the central channel's two regions at 513.7 and 518.0 ps on its
estimate, but on extracted wires they arrive 50 to 60 ps sooner, in both layouts. Once routed,
the channel's clock wires are shorter than their global routes, whose detours through the
crowded channel the estimate counts. In this run the east half of the channel lost another 21 ps.
A balance of the branches on extracted wires after detailed routing, in the ECO stage, would
meet the gap where it appears; it is not written yet.

Misses
------

The flat skew at SS, 100.1 ps against the specification's 100 ps, fails the project's clock
check, and stands in ``signoff/pending`` as ``clock_skew``. Sign-off's own clock checks pass.
The cause lies in the clock's global routes after the heavier hold repair, and the global-route
stage does not hold its flat estimate (90.1 ps at global route) to a margin under the limit. Not
done in this run: a fix, and a whole sign-off of it. The netlist freeze is therefore not declared
on this rebuild.
