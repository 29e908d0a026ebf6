Top ECO 3: the clock balanced on extracted wires
================================================

The clean rebuild's top missed the flat skew limit by 0.1 ps (run record Clean rebuild 1). Read
by register region on its final database at SS, the central channel's two regions arrived 50 to 60
ps sooner on extracted wires than on the global routes on which the global-route stage had
balanced them (513.7 and 518.0 ps there, 453.1 and 463.5 ps as routed), and the east half held
the earliest register at 430.9 ps against the latest at 530.9 ps.

The ECO stage (``flow/top/eco.tcl``) now measures the registers' arrivals on its own extraction
before its timing repair. While the flat estimate (the top's registers, and the slice pins plus
the slice's own insertion) exceeds ``clock_skew_target`` (80 ps), the branch that holds the
earliest register gets a tree buffer at its feed, and the stage routes and extracts again. It
stops early when the slices hold the earliest flop or when the branch's latest register would
pass the latest of all. The target lies 20 ps under the limit, because on this layout the flow's
estimate read 75.8 ps where the project's flat check read 85.4 ps.

The stage ran on the routed database of Clean rebuild 1 with 8 threads, in a scratch folder with
the committed scripts::

   clock: flat skew 100.1 ps at SS, earliest in channel_east
   clock: flat skew 84.8 ps at SS, earliest in channel_east
   clock: flat skew 75.8 ps at SS, earliest in channel_west

==================================  ==================  ==================
Figure                              Clean rebuild 1     This run
==================================  ==================  ==================
tree buffers added by the ECO       0                   2
cells added by the ECO              962                 926
ECO after, flow's extraction        +7.3 SS, +15.1 FF   +6.2 SS, +15.1 FF
flat skew at SS (clock check)       100.1 ps, a miss    85.4 ps
flat skew at FF                     86.7 ps             79.0 ps
flat insertion at SS                530.9 ps            531.0 ps
flat setup at SS, hold at FF        +7.3, +6.1 ps       +6.2, +6.1 ps
router markers                      0                   0
==================================  ==================  ==================

The committed flow then ran in the clean rebuild's clone (``make build/swag/6_final.gds``). The
content stamps reran both levels' synthesis, whose tool settings file had changed, and both
netlists came out the same, so floorplan and placement were kept; the clock tree and later stages
ran again, since their settings file had changed. The routed DEF equals that of the scratch run
byte for byte. ``doc/images/swag_routed.png`` is drawn from it.

A first trial with a fixed pad of two buffers and 4 threads gave the same skew and +15.7 ps of
setup with 92 cells added, so the timing repair after the pad moves with the thread count.

Sign-off's slack group alone (``signoff run signoff/swag.toml --only slack,clocks -j 12``) passed
on this layout, with the slices timed by their views::

   PASS  slack        36 of 36 items passed, 1697 s
   PASS  clocks       10 of 10 items passed, 2968 s

   func SS setup    0.0180   slack (MET)
   func FF hold     0.0092   slack (MET)

That is setup +18.0 ps at SS (+7.5 ps on Clean rebuild 1) and hold +9.2 ps at FF (the same).  Its
clocks group passed too. Not run on this layout: the
whole sign-off run and a clean rebuild of the commit that carries the change. Until both pass, the
pending row ``clock_skew`` stays.
