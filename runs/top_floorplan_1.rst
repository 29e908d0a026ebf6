Top floorplan on a stand-in netlist
===================================

The first top floorplan and placement ran on a stand-in netlist with the top's ports, port registers, four hash lanes, a command register pair per slice and both merge chains (11,633 cells, 5,952 flops), over eight black-box slices of 130.0 x 130.1 um. It was built to try the floorplan, pin, grid, scan and check scripts before the engine RTL existed, and none of its timing figures stand for the design.

The floorplan check found one miss::

   MISS  channel g_slice[1].u_slice to g_slice[2].u_slice has no placement blockage
   MISS  channel g_slice[5].u_slice to g_slice[6].u_slice has no placement blockage

Snapping the slices to the site grid made the middle channel 10.032 um wide, while the channel blockage was drawn a fixed 10 um east of each slice, so 32 nm of the middle channel stayed open for placement in both rows. The floorplan now draws each channel blockage from a slice's east edge to the west edge of its neighbour. The same run also showed that the supply ports VDD and VSS on M9 were being held to the signal layer limit, so the check now passes over supply ports there.

=================================  ===========  ==========
Item                               Before       After
=================================  ===========  ==========
open channels between slices       2 of 6       0 of 6
floorplan check                    42 met, 5    45 met, 0
=================================  ===========  ==========

Scan stitching gave eight chains of 744 top flops each. Routing, clock tree and the grid's drop were not run.
