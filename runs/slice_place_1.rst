Slice placement 1: first full run
=================================

The first run of the slice RTL through synthesis, floorplan and placement, as ``make ci-slice``
runs it from an empty build folder. It fixed the outline and showed that the flow's placement
allowance is right.

Synthesis gave 31,986 cells, 13,023 of them registers, and 279 inferred clock gates for 2,648
register bits, with the clock met by 1 ps on its own estimate of the layout. Its log lines stand
in the tools notes, section Log excerpts.

The register count is about twice what the plan assumed: the 64-entry record buffer alone holds
8,192 flops. The floorplan sizes the core from the netlist with the scan twins' area and the 5 %
allowance for placement, so the outline grew with it to 141.5 um square, against the 130 um that
the plan expected:

.. code-block:: text

   outline: core 141.53 x 141.48 um for 6854 um2 of cells and 3612 um2 of macros
   scan: 13023 flops swapped, 279 clock gates moved onto scan_en
   scan: chain 0 has 3255 flops (chains 1 to 3: 3256 each)

After port buffers, design repair and legalization the placed slice measures 54.0 %, the target
exactly, so the placement allowance of 1.05 stays. Timing repair found no setup violation.

=======================  ===========  ===========
Figure                   Predicted    Placed
=======================  ===========  ===========
standard cells, um2      6,854        7,115.5
utilization, %           54.0         54.0
setup WNS, ps            +1 (est.)    +84.7
setup TNS, ps            -            0.0
SLVT cells, %            -            2.9
=======================  ===========  ===========

The worst setup paths at SS, with ideal clocks, scan flops, clock gates, 5 % derates and 35 ps of
uncertainty:

=========  =================================  =========================
Slack, ps  Start                              End
=========  =================================  =========================
84.7       ``e3_event_ahead``                 ``e4_pane[31]``
95.2       ``e3_pane[0]``                     ``e4_record[76]``
97.0       ``e3_totals[13]``                  ``e4_totals[35]``
104.9      ``e4_pane_write``                  ``e4_pane[30]``
105.9      ``e3_slot[1]``                     ``u_slot_state.g_slot[83].slot_valid``
109.8      ``e3_key_state[39]``               ``e4_record[106]``
=========  =================================  =========================

The first is the pane-combine loop: the same-key select fans out through a 23-load OR and a
buffer into the 32-bit add, whose carry chain of full adders takes about 450 ps of the 1,030 ps
path. The target at placement (no worse than -59 ps) is met with 144 ps to spare, but the clock
tree, the gated clocks' skew and extracted wires have still to come.

Sign-off's early run on the placed DEF passed lock, placement (taps), sdc, constrained and
exceptions, and the placed netlist was proved equal to the RTL with scan_en at 0. The whole of
``make ci-slice`` took 3 min 50 s on 8 threads: synthesis 6 s, floorplan 4 s, placement 15 s,
the early sign-off run 80 s and the equivalence check 150 s.

A global route of the placed database on M2 to M6 left no overflow, at 19.6 % of the tracks
(M4 the fullest at 28 %); the placement stage now runs that estimate itself after writing its
database.

Not checked here: hold (no clock tree yet) and the IR drop of the grid.
