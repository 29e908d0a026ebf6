Surviving mutants of the slice testbench
========================================

Sign-off's mutant check (``signoff run signoff/swag_slice.toml --only mutants``) passed its bars
with four survivors, one in the draw over all modules and three more in the whole set:

.. code-block:: text

   survivor 9 (all): rtl/clock_gate.sv:8: u_record_buffer.g_entry[0].u_clock_gate.clk inverted at
   pin CLK of u_record_buffer.g_entry[13].u_clock_gate.u_icg
   survivor 17 (all): rtl/slice_slot_state.sv:71: u_slot_state.g_slot[100].slot_idle[3] inverted
   (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 22 (all): rtl/slice_slot_state.sv:58: u_slot_state.update_keep stuck at 1 in
   'slot_valid <= update_keep;', in the logic of u_slot_state.g_slot[47].slot_valid
   survivor 109 (control): rtl/swag_slice.sv:482: 'e2_kind == KIND_STEP' stuck at 1, in the logic
   of e3_age

Survivor 22 was caught by a better ``reuse`` case. The other three were first argued in words to
change no value at a port. Later sign-off runs draw them at the lines of the current RTL
(``slice_slot_state.sv:79`` and ``swag_slice.sv:486``). Survivor 17 is now proved equal to the RTL
at the slice's ports. Survivor 109 is proved equal at the ports in functional mode.
Survivor 9 is proved for a single-clock reading of the mutant that was derived by hand, so for it
the argument below still stands beside what was proved. The design was not changed for any of them.

The second run was on the RTL with the 16-command input buffer, and drew the same mutants.

=============================  ==============  ===============  ===========
Draw                           Before          After            Bar
=============================  ==============  ===============  ===========
all modules                    27 of 30        28 of 30         26 of 30
control logic                  19 of 20        19 of 20         14 of 20
=============================  ==============  ===============  ===========

Slot 47 kept valid (22), caught
-------------------------------

The mutant leaves slot 47 valid after the step that frees it, although that step queues no
record. A new key sent to the slot is then spilled as a tag miss instead of taking the slot. The
reuse case never showed it, because each of its new keys reached the slice right behind its
slot's freeing step: the slot's steps run first, and the E3 valid bit then comes from the step's
own ``keep``, not from the slot's flop. The reuse case now lets every slot idle out at W = 2 and
5, waits for the sweeps to end, and then sends a new key (or the old key again) to each slot. The
mutant fails it with missing records of slot 47.

Proofs at the slice's ports
---------------------------

``make slice-proof-9``, ``slice-proof-17`` and ``slice-proof-109`` (all three with
``make slice-proofs``, outside CI) run ``tests/proofs/slice_mutant_proof.py``. It builds two copies
of the slice, the RTL and the RTL with the mutant's patch from ``tests/proofs``, flattens both and
proves with SymbiYosys (``smtbmc`` on Yices, depth 2) that their ports are equal in every cycle,
for every input sequence, when both copies start with every register at zero. That is the start
that sign-off's own mutant proofs use. The proof is by induction: the base case covers two cycles
from that start, and the induction step shows that the asserted relation, once it has held for
two cycles, holds in the next one from any state. The relation asserted is this:

- every register and port that the mutant cannot change is equal in both copies in every cycle,
  and the registers that it can change are equal wherever a reader uses them (the invariants in
  the script, one group per mutant);
- the macros are cut at their pins, which are compared in every cycle with the address and data
  masked by their enables, and both copies read the same free value from each macro, so the proof
  holds for any contents;
- the record buffer's entries are read with their clock gates as enables, in both copies alike.

The patches re-create each mutant in the RTL from sign-off's description of it; sign-off's own
mutated design was not compared with them. Reading a clock gate as an enable is the reading that
the project's equivalence checks use; for the record buffer, whose 64 gates are the only clock
gates of the RTL, it is proved with the gates on both clock edges in the section Survivor 9 on
both clock edges below, in functional mode. Registers that Yosys leaves
unnamed after flattening are not held equal by an assertion of their own, which weakens only the
induction, not the result.

The assertions of the RTL are left out of the proof. The kit's clock gate and both macros take
no part, since the gates' enables stand in their place and the macros are cut. For survivors 9
and 109 ``scan_en`` is held low, as in functional mode. With it high every record buffer entry
loads in every cycle, and the first proof of 109, with ``scan_en`` free, failed its induction on
the entries, which then take the E4 record that the mutant leaves unlike the RTL in cycles
without a record.

========  ================================================================  =========
Survivor  What is claimed                                                   Result
========  ================================================================  =========
109       ports equal, with ``e3_age``, ``e3_totals``, ``e3_front``,        proved
          ``e3_older``, ``e3_oldest`` and their E4 to E6 followers equal
          whenever a step is in E3 or their write is enabled, ``scan_en``
          held low
17        ports equal, with bit 3 of slot 100's stored idle count equal to  proved
          the RTL's bit XOR the issue phase while the slot is valid and
          ``hit_open`` is clear, and bits 2 to 0 always equal
9         ports equal for the single-clock reading of the mutant below,     proved, with
          with ``scan_en`` held low; that reading equal to the mutant on    the reading
          both clock edges at the record buffer's ports                     proved below
========  ================================================================  =========

Survivor 17 was proved in 1,023 s (``successful proof by k-induction``, base case and induction
step both passed). Its run used the script before three later changes that leave mutant 17's own
settings alone: the ``plain`` option, and the invariants and held ``scan_en`` of 9 and 109. It
was not run again after them.

Survivor 109, with ``scan_en`` held low, passed its base case and had spent 61 minutes in the
induction step when it was stopped, with no answer. An earlier run of the same invariants but
``scan_en`` free finished its induction in 29 minutes and failed it, as described above.

Survivor 9 failed its induction twice on states that cannot be reached, first with more than 64
records counted (the sums wrapped at 7 bits) and then with 32 records in the buffer while its read
and write pointers were equal. Each time an invariant was added: the count at most 64, and the
pointers' difference equal to the count modulo 64. The third run passed its base case and had
spent about 28 minutes in the induction step when it was stopped, with no answer. A
later run of ``make slice-proof-9`` with no time limit, from the committed script, passed both
the base case and the induction step in 4,543 s (``successful proof by k-induction``). That proves
the single-clock reading of the mutant, a write-through of entry 13, which was derived by hand from
the two-edge design; no tool was run on the two-edge design itself, so the reading is an argument
and survivor 9 stays open on it. Survivor 109 was run again with no time limit from the same
commit and passed the base case and the induction step in 6,054 s of process time (``successful
proof by k-induction``), with ``scan_en`` held low as in functional mode. In shift mode its claim
was not proved: the record buffer entries load in every cycle there, and the earlier run with
``scan_en`` free failed its induction on them.

The script was seen to fail on a bad input. With the fault that removes the forward of the write
in E4 (``tests/faults/slice_forward_distance_2.patch``, run as ``slice_mutant_proof.py plain
--patch``) the base case passed, since two cycles from zero reach no event, and the induction
failed on ``e3_pane``, the pane that the fault selects wrongly. The script then exits 1.

E3 step registers loaded on every cycle (109)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The condition loads ``e3_age``, ``e3_totals``, ``e3_front``, ``e3_older`` and ``e3_oldest``,
which only the step datapath and the front-stack rebuild use, and they act only while a live step
is in E3. A step in E3 was in E2 one cycle before, when the unmutated condition was true too, so
the registers hold the same values whenever they are used. The proof holds them equal only while
a step is in E3, and the E4 totals and record, and the rebuild's E4, E5 and E6 registers, only
while their write is enabled. The rebuild keeps its seven maxima in a 128-bit word whose top 16
bits no entry uses, so those bits are left out.

Idle count bit of slot 100 (17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flop's Q is inverted both for the readers and in its own hold path, so while the count is
held the bit toggles every cycle. The count is written only by a step in E3 (the new idle count)
and by an allocation (zero), and it is read only by a step in E3. Steps issue in cycles of high
phase and stand in E3 in such cycles, so a step reads the count an even number of cycles after
the last step wrote it and sees the true value. After an allocation the first step finds
``hit_open`` set, which makes the new count zero whatever is read. The proof states this as the
relation in the table, together with the phase of a step in each of E0 to E3.

Record buffer entry 13 on the inverted clock (9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its clock gate on the inverted clock, the gate's latch takes the enable while the clock is
high, and entry 13 loads its record at the falling edge, half a cycle early. The record and the
enable come from registers of the rising edge, so under zero delay the entry holds the same
record as in the RTL from that falling edge on, and its value differs from the RTL's only
between that falling edge and the next rising edge. The only reader is the output register at a
rising edge, which then sees the new record where the RTL sees the old one. Ports are registered
at rising edges, so equivalence at the ports means equal values at every rising edge, and the
mutant is the RTL with a write-through of entry 13 at that edge. With ``scan_en`` high every
entry loads in every cycle, and this mutant then differs, which is why the pin is held low as in
functional mode.

The slice proof is set up on that single-clock reading, which was first derived by hand as above
and is now proved from the two-edge design at the record buffer's ports (section Survivor 9 on
both clock edges). The write-through can
be seen only when the entry being written is the one being read, that is with 64 records in the
buffer and a write in the same cycle. The proof's invariants state why this never happens,
through the issue stage's reservation of room:
the records reserved equal those in E0 to E4 and in the buffer, they are at most 64, and a step
or marker issues only in a high-phase cycle after a cycle that saw at most 63.

Survivor 9 on both clock edges
------------------------------

``make record-buffer-proofs`` (outside CI) runs ``tests/proofs/record_buffer_clock_proof.py`` on
the record buffer alone. One copy is the buffer as the RTL has it, with its 64 clock gates, each
the kit's latch-based gate modelled from its Liberty view (``tests/proofs/icg_model.sv``: the
latch takes ``ENA`` or ``SE`` while ``CLK`` is low, and ``GCLK = CLK & IQ``). The other copy is
the reading that the slice proofs use, every entry loaded at the rising edge by its enable. Yosys
and SymbiYosys run the two copies with ``multiclock on``: each solver step is half a clock cycle,
the clock toggles in every step, and every latch and flop acts on its own edges. The buffer's
inputs change only in steps after a rising edge, since registers of the rising edge drive them
and the design has one clock; ``scan_en`` is held low; both copies start with every register at
zero, as in the slice proofs, and take no write in the first half cycle, which stands for the low
half of a cycle whose high half is not modelled. The three ports and all 68 registers of the two
copies are compared in every half cycle (71 assertions), with one exception for mutant 9 below.
The proof is by k-induction at depth 4 (``smtbmc`` on Yices).

==================================  =====================================================  ========================
Case                                Compared                                               Result
==================================  =====================================================  ========================
``record-buffer-proof-rtl``         the RTL's buffer on its gates against the reading      proved, 1,112 s
                                    with enables
``record-buffer-proof-9``           mutant 9's buffer (``slice_mutant_9.patch``) on its    proved, 661 s
                                    gates against the reading with the write-through of
                                    entry 13 that ``slice-proof-9`` uses; entry 13
                                    compared in the high half cycles, and in the low ones
                                    with what the reading's write-through passes on
``record-buffer-proof-bad-input``   entry 0's gate on the inverted clock                   counterexample at step 2
                                    (``record_buffer_bad_entry_0.patch``) against the
                                    same reading
==================================  =====================================================  ========================

Both proofs end with ``successful proof by k-induction``. The bad input fails its base case in
the third half cycle on entry 0's register, which the changed gate loads at the falling edge of
the cycle that writes it, half a cycle before the reading does; the make target passes only on
such a counterexample. Comparing mutant 9's buffer with the plain reading instead was also run,
with the script before it held the first half cycle free of writes: it passed its base case at
depths 4 and 32 and failed its induction (``UNKNOWN``), since at the
buffer's ports the write-through shows only when the buffer is full and entry 13 is read and
written in one cycle, more than 64 writes from the start.

Mutant 9 is therefore proved equal to the RTL at the slice's ports in functional mode in two steps
that both ran here: at the record buffer's ports, mutant 9 on both edges equals the reading with
the write-through (``record-buffer-proof-9``), and the RTL's buffer equals the plain reading
(``record-buffer-proof-rtl``); at the slice's ports, the slice with the write-through reading
equals the slice with the plain reading (``slice-proof-9``, from the same zero start with
``scan_en`` low). ``slice-proof-9`` was run again from its committed script, which is unchanged since its
first pass; its result is below. The three runs above and this one were made on the commit that
adds the record buffer proof, each with an output folder of its own. Shift mode is not covered: with ``scan_en`` high every entry loads in
every cycle, and entry 13 of the mutant then loads at the falling edge.

.. code-block:: text

   make record-buffer-proof-rtl         successful proof by k-induction   1,112 s
   make record-buffer-proof-9           successful proof by k-induction     661 s
   make record-buffer-proof-bad-input   counterexample, base case, step 2     3 s
   make slice-proof-9                   successful proof by k-induction   4,165 s

Latest run
----------

With the ``reuse_tag`` run added, the slice's function checks pass and draw the same three
survivors::

   signoff run signoff/swag_slice.toml --only lock,design,bench,coverage,mutants -j 1 --out build/slice_tests/function
   PASS  bench        15 of 15 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 349 s
   SIGNOFF PARTIAL swag_slice (not signed off): 5 passed

=============================  ==============================================  ===========
Figure                         Result                                          Bar
=============================  ==============================================  ===========
lines                          96.1% (395 of 411)                              90%
branches                       94.9% (169 of 178)                              90%
mutants, all modules           28 of 30 caught, 1 more replaced as equivalent  26 of 30
mutants, control logic         19 of 20 caught                                 14 of 20
=============================  ==============================================  ===========

The mutant check cannot use the proofs above, so it still lists 9, 17 and 109 as survivors.

The ``reuse_tag`` case
----------------------

Slot reuse by a second tag after its first key idled out was tested only by the ``reuse`` case,
with new keys from the same tag draw and one window length per section. The ``reuse_tag`` case
now covers it on slots 0, 13, 64, 100 and 127 at W = 1, 2, 3, 5 and 8. A first key takes each
slot with values above 50,000, its last event in a pane that differs from slot to slot, and then
idles out. A key with another tag on the same slot then takes it with values 1 to 9: right behind
the close that frees the slot, after the sweep has ended, or one empty pane later. Its records
are compared with the model over panes with and without events until it idles out in turn, so a
sum, count or maximum of the first key carried over fails the run.

It runs in about 1,800 cycles. Two probes on copies of the RTL showed what it covers: an
allocation that keeps the old age count fails it (and ``reuse``), while an allocation that keeps
the old front-stack depth and back-stack maximum passes it and fails ``reuse``. A slot freed by
its idle count has been swept with empty panes for W closes, so no old maximum is left in its
stack; that probe is caught only where a clear frees live keys. An allocation that keeps the old
idle count passes every case, since the first step after an allocation finds ``hit_open`` set.

Other finding
-------------

Runs of the slice testbench in four states from a random start state of the slice
(``test=reset``, eight seeds) failed in three of them on assertions before the slice's registered
reset had acted, at the first clock edge. Since Slice sign-off 4 the assertions wait for a reset of
eight edges (design review, change 29), and the reset runs from a random start pass (run record
Reset from a random start).
