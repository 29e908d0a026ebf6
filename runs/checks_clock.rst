Clock insertion and skew
========================

``make check-clock`` reads the arrival of ``clk`` at every flop, SRAM and slice clock pin at SS
and FF, one corner a session, and judges the latest arrival against 595 ps and the spread of the
late arrivals against 100 ps. Clock gates are not sinks. Once both levels are routed and extracted
the run is flat, from the top's ``clk`` port through the top's tree into every slice. Until then
the slice is measured from its own ``clk`` pin and the top from its newest database, and the
slice's arrivals are added to the top's arrival at each slice clock pin. Wires are read from the
level's ``6_final.spef`` where it is current, and otherwise estimated from placement with clock
wires as M5. ASAP7 has one set of extraction rules, so both corners read the same parasitics.

First run
---------

The slice had been routed, the top only placed:

.. code-block:: text

   pass  SS     slice from its clk pin insertion 249.8 ps at e3_totals[50]$_DFFE_PP_/CLK (limit 595)
   pass  SS     slice from its clk pin skew 50.8 ps, earliest 199.1 ps at u_sweep_cursor.needs_step[34]$_SDFF_PP0_/CLK (limit 100)
   pass  FF     slice from its clk pin insertion 160.1 ps at u_record_buffer.g_entry[49].entry[119]$_DFF_P_/CLK (limit 595)
   pass  FF     slice from its clk pin skew 38.1 ps, earliest 122.0 ps at u_record_buffer.g_entry[40].entry[115]$_DFF_P_/CLK (limit 100)
   FAIL  clock_tree: the top at stage 3_place has no clock tree, so no insertion through it is measured

==================================  ================  =============  =============
Path                                Stage, wires      SS, ps         FF, ps
==================================  ================  =============  =============
slice ``clk`` pin to its sinks      6_final, SPEF     199 to 250     122 to 160
slice skew                          6_final, SPEF     50.8           38.1
top ``clk`` port to slice pins      3_place, no tree  not measured   not measured
==================================  ================  =============  =============

The slice's 13,607 flops and 21 SRAM clock pins sit within 250 ps of its pin at SS, which leaves
345 ps for the top's tree to the slice pins, against the 200 ps estimated in the specification
(section Clocking). The slice's skew of 51 ps already uses half of the engine's 100 ps, so the
top's tree must land every slice pin and its own flops within about 49 ps of each other at the
slice's mean. The top has no tree yet: its ``clk`` net still drives 17,423 flops and the eight
slice pins directly, which reads tens of nanoseconds and is no figure. The check therefore fails,
and the row stands in signoff/pending until the top's tree is built.

The check fails on ``tests/cases/checks/clock_sinks_late_SS.tsv``, whose latest flop is 641 ps
from the port (``make check-clock-bad``):

.. code-block:: text

   MISS  SS     engine insertion 641.0 ps at u_far/CLK (limit 595)
   MISS  SS     engine skew 122.5 ps, earliest 518.5 ps at u_near/CLK (limit 100)

The flat view was tried on the routed slice with a test top netlist, and linked eight slices
with the slice's SPEF at each instance in 18 s a corner. Its figures were not judged, since the
top was neither routed nor given a tree.

The clean rebuild
-----------------

On the layouts of Clean rebuild 1, whose top repairs hold to 15 ps before routing (run record Top
ECO 2), the flat read misses the skew limit at SS by 0.1 ps:

.. code-block:: text

   pass  SS     engine insertion 530.9 ps at u_crossbar.g_queue[0].u_queue.entry[2][1][53]$_DFFE_PP_/CLK (limit 595)
   MISS  SS     engine skew 100.1 ps, earliest 430.9 ps at u_crossbar.g_queue[7].u_queue.current[1]$_SDFF_PP0_/CLK (limit 100)
   pass  FF     engine insertion 383.0 ps at u_crossbar.g_queue[0].u_queue.entry[2][1][53]$_DFFE_PP_/CLK (limit 595)
   pass  FF     engine skew 86.7 ps, earliest 296.4 ps at u_crossbar.g_queue[6].u_queue.entry[3][0][49]$_DFFE_PP_/CLK (limit 100)

The earliest register arrives 21.7 ps sooner than on the layout of Top ECO 1, while the latest
is 5.6 ps sooner. The miss stands in the pending list as ``clock_skew`` (run record Clean rebuild
1 gives the cause as far as it was traced).
