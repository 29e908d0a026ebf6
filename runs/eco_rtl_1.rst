ECO RTL 1: saturating pane sums and counts, synthesized and simulated
=====================================================================

The ECO revision of the slice is written as three patches in ``eco/``: ``rtl.patch`` changes
``slice_pane_combine.sv``, ``slice_step_datapath.sv`` and ``swag_slice.sv``, ``tests.patch`` gives
the slice case generator a ``--revision`` option and the ECO's own case, and ``tb.patch`` makes
the slice testbench read its cases from the tree that holds it. ``make eco-src`` copies ``rtl/``,
``tb/``, ``tests/``, ``model/`` and ``designs/`` into ``build/eco/src``, applies every patch without
fuzz and writes every slice case there for the ECO revision. The slice's ports, every existing
register name and the top are unchanged. ``make eco`` runs synthesis and the cell count, the base
case check, the bench and the revision check below. With synthesis already built, the rest took
70 s with three threads.

Change by unit
--------------

``make eco-synth`` synthesizes the patched slice with the slice's synthesis script, functional
constraints and settings. ``make eco-cells`` (``eco/cell_count.py``) compares it with the base
slice's netlist, ``build/swag_slice/1_synth.v``, which a synthesis of the frozen RTL run for this
record reproduced byte for byte. A unit's logic is the input cone of its registers back to other
registers, macros and ports, and a cell in two cones counts in the first unit of the table.

==========================================  ==================================================  =======  ============
Unit                                        ECO function                                        Planned  Synthesized
==========================================  ==================================================  =======  ============
pane combine (E3, the loop)                 sticky carry, count hold, count test                25       +7
pane write data (E4) and its forwards       sum replaced by 2^32 - 1 when sticky                35       +34
key-state write data (registered in E4)     every hit writes back depth, back maximum, flag     25       +15
step datapath (E3) and record               saturated fields, overflow bit, mask update         87       -5
mask (E2 read gate, E3 and E4 registers)    read as zero at age 0                               16       14 + 16
other registers                             ``e4_pane_sticky``, ``e3_key_state[57]``            none     2
clock gates                                 formed by synthesis from register enables           none     +2
logic outside these cones                                                                       none     +45
whole slice                                                                                     190      +130
==========================================  ==================================================  =======  ============

.. code-block:: text

   all cells                       32261    32391   +130
   registers: base 13607, eco 13625, added 18, removed 0

The slice came out 130 cells larger, inside the plan's 190. The units that came out larger than
planned are the mask, whose zeroing at age 0 takes 14 cells beside its 16 flops, and the registers
and clock gates that the plan did not count: the sticky bit and the E3 copy of key-state bit 57,
which the base netlist had dropped as unused, and two more clock gates among the registers'
enables (``e3_mask`` shares the gate of ``e3_age``). The pane write data came out as planned. The
combine, the key-state write data and the step datapath came out smaller, the step datapath's cone
by 5 cells although it gained the saturated fields, the overflow bit and the mask update, because
synthesis built the cone anew around them. Synthesized alone and without a clock in scratch runs,
the step datapath module also came out smaller in the ECO revision (584 against 595 cells) and the
combine module 4 cells larger (231 against 227). The netlists were not traced further to say where
each added function went.

The 45 cells outside the cones are synthesis trading the clock's slack for area elsewhere, and
they move from one build to the next. Two earlier drafts of the patch gave +258 and +28 cells. The
first selected the key-state write data with the hit signal, which put the 38-bit tag compare
ahead of 58 data bits. A miss writes nothing, so the select now takes the valid bit, and the tag
compare drives only the write enable. The count that an ECO on the routed slice adds or moves is
therefore better judged from the cones (7 + 34 + 15 + 14 logic cells, 18 flops and 2 gates changed
or added) than from the net difference, and the step datapath's outputs must be rebuilt inside its
634-cell cone.

Synthesis's layout estimate meets the 1,176 ps clock with 1 ps to spare, against 4 ps for the base,
and its latest path is now in the command buffer rather than the pane-combine loop. That is an
estimate before placement, and the loop's timing was not run.

Registers added
---------------

======================  =====  =================================================================
Register                Bits   Use
======================  =====  =================================================================
``e4_pane_sticky``      1      the result register's sticky carry, beside ``e4_pane``
``e3_mask``             8      saturated-pane mask read with the totals, zero at age 0
``e4_mask``             8      mask written with the totals
``e3_key_state[57]``    1      the closing pane's flag for the step
======================  =====  =================================================================

The record buffer's bit-121 column and ``e4_record[121]``, ``e4_key_state[57]`` and
``e5_key_state[57]`` are in the base netlist already, and no register was removed.

Choices in the RTL
------------------

These follow the outcome in Interface, section Saturation in the ECO revision, and differ in wording
from Specification, section ECO, which should be brought to them:

- A hit writes key-state bit 57 as the count test alone, without the forwarded flag. The count stays
  at 65,535 from the saturating event on, so every later event of the pane finds it there and sets
  the bit again. With the OR in place, a copy of the RTL without it passed the ECO case, and no case
  could fail it, like the two terms that Design review, case 33, dropped.
- The step reads bit 57 from the key-state macro without forwarding, since a close waits for every
  event ahead of it to leave E3. The key-state forwarding is 57 bits wide, so ``e6_key_state[57]``
  stays unused as in the base.
- A hit writes its own tag, which equals the forwarded one, with the depth and back-stack maximum
  from the E3 select of the forwarded word.
- The mask's bit of the oldest pane is cleared at every age. Before age W - 1 that bit belongs to a
  pane older than the key and is already clear.

Bench
-----

``make eco-bench`` runs the slice testbench on the patched RTL, in Verilator as sign-off builds it
and in the four-state simulator, over every run of the ECO revision's design description,
``eco/swag_slice.json``, and every run of ``designs/swag_slice.json`` whose case it lacks. The ECO
description lists the eleven committed base runs and ``saturate``, which is the twelve runs that
sign-off allows. Every base case is regenerated there for the ECO revision.

=======================================================  =========  =============
Run                                                      Verilator  four states
=======================================================  =========  =============
eleven committed base runs, ECO records                  pass       pass
``reuse_tag`` (base description, not yet committed)      pass       pass
``saturate +max_cycles=1000000``                         pass       pass
=======================================================  =========  =============

.. code-block:: text

   case saturate: 1784 operations, 6444 records and markers, 0 spills
   678614 cycles, 6444 records and markers, 0 spills, 122 records ahead of an earlier marker
   BENCH PASS
   FIGURE events_per_cycle 1.00
   FIGURE sweep_events_per_cycle 0.51
   FIGURE sweep_cycles 284

The ``saturate`` case holds 661,223 events and 201 closes and runs in about 4 s in Verilator. It is
written from the interface chapter:

===============================================  ===================================================
Part                                             Checks
===============================================  ===================================================
step, then event (W = 3 and 8)                   the event writes back the stack state left by the
                                                 step one to five cycles ahead (Design review, case 31)
W = 8, two keys                                  count and sum past 65,535 and 2^32 - 1, one and two
                                                 operations apart, the pane through the whole window,
                                                 the bit from the mask alone while later panes are
                                                 empty, then clear
W = 3, two keys                                  three and four operations apart, 65,538 events of
                                                 65,535, a clear while the totals hold the pane
W = 1, three keys                                exactly 65,535 events (bit clear), 65,536 events
                                                 (count stops, sum exact), a clear on a saturated
                                                 open pane then a single allocating event
W = 2, a stalled sweep                           steps of other keys between the key's events across
                                                 both largest values
W = 3, no pane saturated                         window count and sum past their fields by the carry
                                                 and by the totals, exact again afterwards
===============================================  ===================================================

In the step-then-event part the record buffer is held one entry short of full with
``result_ready`` low, so no step or marker issues behind the key's own step and the key's event can
follow in any cycle. A monitor bound into a scratch build counted its distances from step to event
as 1 cycle (153 times), 2 (4), 3 (5), 4 (2) and 5 (1), and showed the stalled sweep's steps
alternating with the key's events across both largest values. The bench itself does not check
these distances.

The case was run on 23 copies of the ECO RTL with one deliberate fault each (no sticky from the
result register, a wrapping count, a count test one value early, no sum replacement on the write
data, no key-state write on a hit, no E4 select or a bad E4, E5 or E6 forward of the stack state, a
stale flag on allocation, a flag kept by the step, the mask read at age 0, not set, not cleared or
set one bank late, and each term of the overflow bit and of the sum and count tests dropped). All
23 fail. The stale flag on allocation first passed, because the key's second event after the clear
wrote the flag again, and the case now gives that key a single event. These copies and the monitor
are scratch runs, not make targets.

Sign-off's design and bench groups were run on ``eco/swag_slice.json`` through a scratch
configuration that holds the locked slice limits: design 14 of 14 items and bench 15 of 15 passed,
with 5.5 s of RTL simulation.

Revisions told apart and base cases
-----------------------------------

``make eco-apart`` passes only when each of these runs ends with the bench's own failure on a
record:

======  ==================  =================================================================
RTL     Case                First error
======  ==================  =================================================================
ECO     ``wrap``, base      unexpected record ``02e83fffffffffffe0001eaf69a7f2cd`` (slot 77)
base    ``saturate``, ECO   unexpected record ``01497fffe00080005fff928c68874900`` (slot 0)
base    ``wrap``, ECO       unexpected record ``00e83fffe0001fffe0001eaf69a7f2cd`` (slot 77)
======  ==================  =================================================================

It fails when the RTL patch is left out. ``make eco-cases-base`` writes the base revision's cases
with the patched generator and compares them with ``tests/cases/slice``: they are identical, and
so they are against the committed cases of the current commit.

Not run
-------

Layout, timing at any corner (the pane-combine loop's slack among them), equivalence of the ECO
netlist with the patched RTL, gate-level simulation, sign-off's coverage and mutant checks, the scan
chains, the ECO stage on the routed slice and its count of cells added or moved, the engine bench
and the port-trace comparison on the ECO revision. The ECO's sign-off configuration is not written.
The ECO description names the copy in ``build/eco/src``, so it serves only the default build folder.
