Top sign-off 1: the routed top after its timing ECO
===================================================

The whole sign-off run (both modes, SS, TT and FF, with the slice as a hardened block timed by
its own views) on the final database of Top ECO 1, its second run, with 10 threads and
``--record``. It took 88 minutes; the routing check, which runs in tiles, was the last to
report, at 5,252 s. The slice views and GDS are those of Slice sign-off 3, whose layout Slice sign-off 4 kept.

The verdict was ``SIGNOFF FAIL``: 27 checks passed, and two failed. Every layout, deck and timing
check passed, among them the three that no earlier run had reported::

   PASS  slack        36 of 36 items passed, 2438 s
   PASS  routing      6 of 6 items passed, 5252 s
   PASS  goals        1 of 1 items passed, 0 s

================================  ===================
Figure                            Top sign-off 1
================================  ===================
setup slack, SS (ps)              +19.2
hold slack, FF (ps)               +11.4
timed endpoints                   76,554
synthesized cells (top only)      41,516
cell area (um^2)                  11,508
wire length (um)                  1,097,800
power (mW)                        781.1
================================  ===================

What failed:

- gatesim: 12 of 24 items, every run of the final netlist from its second random start, on the
  slice's command buffer assertion (``slice_command_buffer.sv:87``), which was gated by the
  slice's reset alone and judged random state before the reset had held. The runs of the
  synthesized netlist passed. This is the case that design review change 29 now covers, by
  arming every assertion once its reset has held for eight edges (run record Reset from a
  random start).
- levels: the slice's sign-off report was older than that change, which was committed while
  this run was in progress::

     fail swag_slice: build/swag_slice/signoff/report.json says PASS, but changed since: rtl/slice_command_buffer.sv, ...

The record check wrote the 15 figures into runs/signoff.csv and compared none, as a first
record does. The main lines are in the file of the same name ending in .txt. The run on the
RTL with every assertion armed is Top sign-off 2.
