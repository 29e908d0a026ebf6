Slice clock tree 1: macro clocks and tree cells
===============================================

The first clock trees of the slice, built on one placed database (34,321 cells, 13,109 flops and
clock gates as sinks of ``clk``), with the macros' 21 clock pins taken off the net before the tree
is built and hung on the register tree after it. The insertion delay is the late arrival from the
``clk`` pin at SS, derates included, as ``make cts`` writes it to ``reports/4_cts.insertion.rpt``.

Macro clock pins on a leaf net
------------------------------

The first tree (LVT ``BUFx12f``, clusters of up to 24 sinks over 20 um) hung each macro clock pin
on the nearest leaf net. The latest sink was then a macro, 80 ps after the mean:

.. code-block:: text

   corner  sinks     min_ps    mean_ps     max_ps    skew_ps  latest sink
   SS      13130      244.5      267.9      350.1      105.6  g_pane[5].u_pane_bank.u_macro/rclk

A macro clock pin loads 25 fF, as much as a whole leaf of flops, and four of them had gone onto one
leaf buffer, whose slew reached 162 ps. Each macro now gets a buffer of its own at its clock pins,
fed from the net that feeds the nearest leaf buffer, so that it sits at the same level as the flops
beside it. The macros then came within 20 ps of the flops' latest arrival.

Tree cells and clusters
-----------------------

The tree had eight levels and 2,551 buffers, most of them leaves of three to eight flops. SLVT
buffers took 30 ps off the insertion, and clusters of up to 40 sinks over 40 um took the tree to
six levels and 1,318 buffers. The hold buffers fell with the skew, because most of them sit at scan
inputs, where the path from the previous flop in the chain is shorter than the skew between two
leaves (3,404 of 4,012 hold buffers drove an ``SI`` pin).

===================================  ============  ============  ============  ============
Tree                                 SS max, ps    SS skew, ps   FF max, ps    hold buffers
===================================  ============  ============  ============  ============
LVT, macros on leaf nets             350.1         105.6         218.8         6,305
LVT, macros on own buffers           308.2         63.7          186.1         5,716
SLVT, clusters of 24 over 20 um      273.4         58.9          170.1         5,245
SLVT, clusters of 40 over 40 um      257.7         55.2          156.3         4,012
===================================  ============  ============  ============  ============

The last is the flow's setting. Setup slack after the tree and repair was +35 ps at SS, with hold
repaired 10 ps past zero at FF.

Not checked here: the arrivals on routed wires and the spread of the port registers about their
mean, which the sign-off run of the routed slice measures.
