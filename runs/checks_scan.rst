Scan shift through every chain
==============================

``make check-scan-slice`` and ``make check-scan-top`` write a netlist from each level's newest
stitched database and read the chain file that placement writes beside it. With ``scan_en`` high
and the 10 ns shift clock, a testbench drives its own random pattern into every ``scan_in`` and
expects each bit at ``scan_out`` after exactly the chain's length in cycles, inverted once per
flop, since the ASAP7 scan flops pass on QN. 256 bits are compared at each output, and a lost,
flipped, early, late or unknown bit fails the chain. A top chain passes through the four chains
of its slice in series, so its length is the top's own flops plus those four. The run is in four
states with the kit's cell models. The SRAMs hold no scan flop and are replaced by models with
zero outputs, since their inputs carry shifted data that the project's models refuse.

First runs
----------

=======  ================================  ==========================  ================  =======
Level    Netlist from                      Chains                      Flops per chain   Verdict
=======  ================================  ==========================  ================  =======
slice    ``build/swag_slice/6_final.odb``  4, stitched at 3_place      3,401 to 3,402    pass
top      ``build/swag/3_place.odb``        8, each through 4 slice     15,784 to 15,785  pass
=======  ================================  ==========================  ================  =======

.. code-block:: text

   scan: top netlist from build/swag/3_place.odb, chains from build/swag/3_place.chains
   chain 0: 15785 flops, 256 of 256 bits out after 15785 cycles, 0 flipped, 0 unknown
   ...
   chain 7: 15784 flops, 256 of 256 bits out after 15784 cycles, 0 flipped, 0 unknown
   SCAN PASS

The top run uses the routed slice netlist inside every slice instance, so it tests the links
between the top's flops and the slice pins as well. A shift of a top chain takes 15,785 cycles,
158 us at 100 MHz. The simulation of the whole engine took 22 s.

The check fails on ``tests/cases/checks/scan_cut_link.v``, four chains of three flops with the
link into the second flop of chain 2 tied low (``make check-scan-bad``):

.. code-block:: text

   chain 2: 3 flops, 131 of 256 bits out after 3 cycles, 125 flipped, 0 unknown, first bad bit 3
   SCAN FAIL: 1 of 4 chains lose or flip bits

Not checked: shift timing, which sign-off's shift mode covers, and capture, which needs
patterns from an ATPG run.

The routed top
--------------

On the final database of Top ECO 1 (its second run), whose hold buffers sit on many scan
links, all eight top chains and the slice's four pass (``make check-scan-slice``, ``make
check-scan-top``). The chains come from the stitching of Top placement 3, which the routed top
keeps; they hold 15,851 or 15,852 flops, against 15,784 or 15,785 in the first run above, which
read an earlier placement of the top:

.. code-block:: text

   chain 0: 15852 flops, 256 of 256 bits out after 15852 cycles, 0 flipped, 0 unknown
   ...
   chain 7: 15851 flops, 256 of 256 bits out after 15851 cycles, 0 flipped, 0 unknown
   SCAN PASS

The difference lies in the top's own flops. Each top chain holds an eighth of them and then the
slice's four chains (3,401 + 3 x 3,402 = 13,607 flops in both runs). The first run read a
placement of the RTL of commit 60b0306, which synthesizes to 17,423 flops (2,177 or 2,178 a
chain); the frozen RTL synthesizes to 17,955 (2,244 or 2,245 a chain), 532 more. Between the
two commits the top's RTL gained the registered odd multiples of the pane length, the spill
chains' end links and the skid register behind the spill port, and the queue credits kept in the
pane control. How the 532 flops divide among these changes was not counted.
Both counts come from the synthesized netlists of the top (``make synth-top`` at commit 60b0306,
and the netlist of Top sign-off 2), and both chain sets match them exactly.
