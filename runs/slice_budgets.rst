Slice port budgets
==================

The top registers both sides of every slice port. Its command-queue flops, which drive ``cmd_valid``
and ``cmd_data``, and its result-merge and spill-merge flops, which capture ``result_*``,
``spill_*`` and ``cmd_credit``, stand in the bus strip beside the slice's north edge. Outside the
slice, a path therefore holds one flop, a few micrometres of wire and one buffer. The slice
constraints give the top exactly that share and leave the rest of the period to the slice, whose
ports are registered next to their pins.

Delays are those of the ASAP7 RVT cells at SS (0.63 V, 100 C), read from their Liberty with about
1 fF of load, as the top's port flop and buffer see it. The skew allowance is sign-off's window for
registers on port paths on ASAP7, 30 ps from the mean clock arrival, which the top's tree keeps
for its strip flops against the slice's clock pin.

Functional mode
---------------

=====================================================  =========  ==========
Share outside the slice                                Input, ps  Output, ps
=====================================================  =========  ==========
top flop, clock to QN (``DFFHQNx2_ASAP7_75t_R``)       83
top buffer (``BUFx4_ASAP7_75t_R``)                     47         47
5 um of M4 or M5 wire                                  2          2
setup of the top's capture flop                                   10
5 % late derate on the cells and wire                  7          3
clock skew against the slice's mean arrival            30         30
sum                                                    169        92
budget in the constraints (``-max``)                   200        120
=====================================================  =========  ==========

The budgets keep 31 ps and 28 ps in hand over the sums. With 35 ps of setup uncertainty, the
slice has 941 ps from an input pin to its first register and 1,021 ps from its clock to an output
pin, far more than the buffer and short wire that a pin register needs.

The ``-min`` delays are 0 on every port. The slice then meets hold at its own pins whatever the top
launches, and the top's shortest path (37 ps of clock to QN at FF) is not counted on.

Shift mode
----------

Every port has a quarter of the 10 ns shift period outside the slice, in and out, as at the top's
own ports.

=========  ===========  ============
Mode       Inputs, ps   Outputs, ps
=========  ===========  ============
func       0 to 200     0 to 120
shift      0 to 2,500   0 to 2,500
=========  ===========  ============

Budgets count from the mean clock arrival at the slice's registers (``at_mean_arrival``), so they
follow the slice's clock tree once it is built. The sign-off configuration of the slice holds its
constraints to the same figures.
