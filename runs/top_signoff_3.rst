Top sign-off 3: the release 1.1 top
===================================

The first whole sign-off run of the release 1.1 top, on the layout of run record Top placement 4
(DEF md5 ``6396595e``), with the repository at commit ce45444 and the release 1.0 slices. It ran
with 10 threads and ``--record`` from 02:31 to 04:39, the routing check last at 7,492 s. The
verdict is SIGNOFF FAIL on four groups, none of them a fault of the layout::

   FAIL  gatesim      22 of 24 items passed, 698 s
   ERROR power        0 of 1 items passed, 3822 s
           error run: macro.report: there is no file build/swag_slice/signoff/report.json
   ERROR ir           0 of 1 items passed, 3822 s
   ERROR levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL swag (not signed off): 26 passed; failed: gatesim, power, ir, levels

The gate-level simulation failed the spill case from the third random start on both netlists. The
bench, not the design, was at fault, and run record Bench random starts 1 gives the cause and the
fix. The power, drop and level checks read the slice's own sign-off report, and the working build
held none, since its last slice sign-off run had been stopped before its end. A ``make signoff``
runs the slice's sign-off first, so these three wait for the next run after it.

Every other group passed, among them the frozen check against release 1.0's routed top, which
``make release-1.0-top`` rebuilt from its commit:

======================  ==============================================================================
Check                   Result
======================  ==============================================================================
frozen                  pins, pin order and outline: 0 changes
setup, SS               +47.7 ps, ``u_pane.s2_kind[2]`` to an entry of slice 3's command queue
hold, FF                +10.3 ps, within the emit port's scan path
clocks                  25,539 clock pins, port skew 25.1 ps at SS (at most 58.8), slew 25.7 ps
drc and lvs             0 violations of 258 rules, 0 shorts, 0 of 90,976 nets open
routing                 0 violations, 0 opens of 90,974 signal nets
equiv, rtl, mutants     pass: 96.7% of mutants, 90% of control mutants caught
======================  ==============================================================================

Against release 1.0's top (run record Top sign-off 2) the top's own cells grew from 11,573 to
16,625 um2 and 87,727 placed cells, utilization 71.4%, with 25,531 registers against 17,955 and
108,394 timed endpoints against 76,554. The synthesized top has 57,272 cells by the sign-off
command's count, against the limit of 61,500. The wire length rose from 1.10 to 1.50 m.

The record check wrote the run's 14 figures into runs/signoff.csv. The power figure is not among
them, since the power check did not run, so the base top's row for it was dropped.

The remaining groups
--------------------

The slice was then signed off in the same build (``make signoff-slice``: SIGNOFF PASS, 30 groups,
its figures within 2% of runs/signoff.csv, equal to release 1.0's), which wrote the report that
the top's power, drop and level checks read. The groups that the first run could not judge, with
the mended bench's own groups, ran again on the same layout at commit d8c9e00, with 8 threads and
``--record``, from 04:55 to 05:35::

   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  power        3 of 3 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 2241 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL swag (not signed off): 7 passed

=====================  ===================================================================
Check                  Result
=====================  ===================================================================
static drop, VDD       2.26% (at most 2.5), 15.8 mV at slice 5
static drop, VSS       1.88%, 13.2 mV at slice 7, from the bump tables that make writes
power                  788.4 mW at TT, 751.7 mW of it in the SRAM macros
mutants                96.7% caught, 95% of the control mutants
=====================  ===================================================================

The drop is read at the 1,431 VDD and 1,200 VSS feed points of the regenerated bump tables,
against 2.35% and 1.87% for release 1.0 with the hand-kept tables. The partial run recorded the
power figure into runs/signoff.csv beside the 14 of the first run. Every sign-off group of the
base top has therefore passed on this layout, but in two runs at two commits, whose difference is
the bench and the scripts' shared procedures, so the release 1.1 base top is not signed off until
one run passes whole. The main lines of both runs are in the file of the same name ending in .txt.

Not checked
-----------

No single run has passed the base top whole, and its frozen, timing and layout groups ran with
the bench as it was at commit ce45444.
