Slice sign-off 4: assertions armed at the first reset
=====================================================

The slice RTL changed in simulation alone after Slice sign-off 3: its E3 consistency checks and
the SRAM wrappers' checks now wait for a flag that starts low and is set at the first clock edge
that sees the reset pin low. The reason is the top's gate-level runs, which failed from random
starts on these checks before the top's reset tree had reached the slices (run record Top route 2).

A first form kept the flag behind ```ifdef SYNTHESIS``, and the sign-off's design check failed on
it (``rtl/tool_switches: 1 places where one tool reads other code than another``). The flag now
stands in plain RTL with a declaration initializer; it feeds the assertions alone, and synthesis,
which reads no assertion, drops it. The synthesized netlist is the same file byte for byte as that
of Slice sign-off 3 (``cmp`` of both ``1_synth.v``), so the layout, its views and its GDS were not
rebuilt.

The whole sign-off (both modes, SS, TT and FF) then ran on the new RTL and the same layout, with
6 threads, and passed; its figures lie within 2% of those recorded in runs/signoff.csv::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main lines are in the file of the same name ending in .txt. Setup at SS is +82.1 ps and hold
at FF +5.7 ps, as before. The mutant run drew three survivors, listed in its notes: an inverted
clock gate input, an inverted idle count bit and a kind compare stuck at 1 that feeds only the
age check's operand. They are the survivors 9, 17 and 109 of run record Surviving mutants of the
slice testbench, which argues that none of them changes a port; that argument is not a proof.

Second run
----------

The slice's other assertions, in its command buffer, slot state, record buffer and spill queue,
were still gated by the slice's reset alone, and the top's gate-level runs failed on one of them
from another random start (run record Top sign-off 1). Every assertion now arms through the
shared ``check_arm``, once its reset has held for eight edges, and ``swag_slice.sv`` uses it too
in place of its own flag (design review, change 29). The synthesized slice is again the same
file byte for byte. The whole sign-off ran again on this RTL, with 10 threads, into the folder
that the top's configuration reads, and passed with its figures within 2% of the record::

   SIGNOFF PASS swag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The file of the same name ending in .txt now holds the main lines of this second run.
