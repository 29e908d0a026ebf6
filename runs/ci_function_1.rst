CI function checks 1: coverage and mutants of both levels
=========================================================

A clean clone of commit b6bb392 ran ``.ci/run`` with an empty home folder beside other jobs on the machine. Every step passed, in 19 minutes::

   pass  model-test  0 s
   pass  check-slice-cases  1 s
   pass  check-engine-cases  1 s
   pass  ci-function-slice  101 s
   pass  ci-function-top  494 s
   pass  ci-slice  281 s
   pass  ci-top-placed  273 s
   7 passed, 0 failed

The function checks of the sign-off command gave:

==========  ===========  ==============  ===================  ====================
Level       Lines        Branches        Mutants, all         Mutants, control
==========  ===========  ==============  ===================  ====================
slice       96.1%        95.4%           28 of 30 (26 due)    19 of 20 (14 due)
engine      97.0%        97.1%           29 of 30 (26 due)    17 of 20 (14 due)
==========  ===========  ==============  ===================  ====================

What coverage leaves out is the RTL's own overflow branches of the command and record buffers, which the credits and the room counters keep from ever being taken.

Surviving mutants
-----------------

The slice's three survivors are argued in run record Surviving mutants of the slice testbench: none of them changes a port. The engine's four were read against the specification but not tried with new cases, so they stand here as open weaknesses of the engine testbench:

- ``settle`` in the slice's issue logic with its reset constant inverted. The count only delays the first issue after reset by one or two cycles, which the testbench's reset runs do not time.
- ``pane_read_enable`` stuck at one for events in slice 6, so every event reads all eight banks. No output uses the extra reads.
- ``owed[1]`` of the spill merge stage of slice 6 stuck at zero. It changes which source wins the stage between slices, an order that the interface leaves free.
- ``cursor_busy``'s slot compare stuck at zero in slice 0. The engine testbench sends events that chase the sweep cursor at leads of -6 to 6 keys and saw no change in outputs or cycle counts, so the case that the compare guards may not be reachable from the ports. That is not proved.
