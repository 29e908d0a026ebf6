Slice floorplan sizes
=====================

The floorplan script works these figures out from the synthesized netlist at every run. This
record gives the reasoning and the values of the first full netlist, so that the specification
can take them over when the outline is frozen.

Outline
-------

The core holds the standard cells after the scan swap, an allowance for what placement adds
(port buffers, the scan_en and reset trees, repair), and the 12 macros, at 54 % utilization:

.. code-block:: text

   core = (6,854 um2 x 1.05 + 3,612 um2) / 0.54 = 20,015 um2, so 141.5 um square

The allowance of 1.05 is a flow setting. The first placement came out at 54.0 %, so it stands.
The core is rounded up to whole rows (0.27 um) and sites (0.054 um), and a margin of 1.08 um
(four rows) lies between core and die, which gives a die of 143.7 x 143.6 um. A macro column
of three register files (3 x 33.6 um) sets the least core height, 101.8 um with the halo, which the
netlist's area exceeds by far.

Macros
------

=========================  ===========  ===========  ======================================
Column                     Orientation  Pins face    Macros, north to south
=========================  ===========  ===========  ======================================
west, outer                MY           east         pane banks 0, 1, 2
west, inner                MY           east         key state, pane banks 3, 4
east, inner                R0           west         pane banks 5, 6, 7
east, outer                R0           west         window totals, front stacks 0 and 1
=========================  ===========  ===========  ======================================

Every macro has its pins on its own west edge on M4 and horizontal M4 supply stripes, so only R0
and MY keep the pins facing the logic and the stripes crossable by the M5 straps. The outer columns
stand flush with the core's side edges, so no row is left between a macro and the edge, and the
columns stand flush with the north edge, where the command, result and spill pins are. Key state
is the first macro that an event reads, so it takes the north end of the west inner column, next
to the command pins. The window totals and front stacks, which only the sweep uses, take the east
outer column next to the result and spill pins. Five pane banks stand in the inner columns, next to
the combine logic, and three in the outer west column.

Pin channels
------------

Each outer column faces a channel of 5 um before the inner column, and each inner column faces
the logic. The macros' inputs need about 50 ps of hold at every corner, which takes up to five
hold buffers on an input. A register file has 80 timed inputs (the write mask is tied), so five
``BUFx2`` cells (0.073 um2) on each take 29 um2. Its channel, 3 um of rows after a 1 um halo on each
side over 33.6 um, holds 100 um2, so the buffers fill under a third of it. A single-port macro has
73 timed inputs, 27 um2 of buffers in 65 um2 of channel. Row pieces in a channel are under 14 um
long, so the tap cell is also the endcap, which gives each of them a tap at both ends.

Taps and halos
--------------

Taps stand 30 um apart in each row, and every row ends in a tap, so no cell lies more than 15 um
from one (sign-off allows 30 um). Rows stop 1 um short of every macro, which keeps cells off the
macro pins and their access.

Power grid
----------

=========  ======================  ========  ========  ================================
Layer      Use                     Width um  Pitch um  Connects to
=========  ======================  ========  ========  ================================
M1, M2     rails on every row      0.018     0.27      each other, and M5
M5         vertical straps         0.12      2.16      M2 rails, macro M4 stripes, M6
M6         horizontal straps       0.288     4.32      M5; these are the supply pins
=========  ======================  ========  ========  ================================

The M5 straps run on over the macros, where each crosses the macros' M4 stripes every 0.768 um
and is joined to them. The static drop with 3 mW per macro has not been analysed yet; the limit is
0.5 % in the slice.
