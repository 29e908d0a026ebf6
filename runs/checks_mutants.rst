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

Each was worked through against the specification. One is now caught. The other three change no
value that reaches a port, and the design was not changed for them.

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

Idle count bit of slot 100 (17), not visible
--------------------------------------------

The flop's Q is inverted both for the readers and in its own hold path, so while the count is
held the bit toggles every cycle, and a reader sees the true value in the odd cycles after a
write and the inverse in the even ones. The count is written only by a step in E3 (the new idle
count) and by an allocation (zero), and it is read only by a step in E3. Steps issue in cycles of
one parity, so a step's read always falls an odd number of cycles after the last step's write and
sees the true count. After an allocation the first step finds ``hit_open`` set, which makes the
new count zero whatever is read. No sequence of commands at the ports reaches a step that reads
the inverted bit.

E3 step registers loaded on every cycle (109), not visible
----------------------------------------------------------

The condition loads ``e3_age``, ``e3_totals``, ``e3_front``, ``e3_older`` and ``e3_oldest``,
which only the step datapath and the front-stack rebuild use, and they act only while a live step
is in E3. A step in E3 was in E2 one cycle before, when the unmutated condition was true too, so
the registers hold the same values whenever they are used. End markers build their record from
the sequence number alone.

Record buffer entry 13 on the inverted clock (9), not visible
--------------------------------------------------------------

With its clock gate on the inverted clock, entry 13 latches the enable while the clock is high
and loads the record at the falling edge, half a cycle early. The output register reads an entry
only while the buffer holds it, and a write lands on the entry being read only when the buffer
is full. The issue stage reserves room for every record in flight (``record_reserved`` below 64),
so no record is written into a full buffer, and no read meets the half-cycle early write. The
entry's new value is first read a full cycle or more after the write, when it is the same in both
designs. In silicon the mutant is a half-cycle timing path, which static timing finds, not the
testbench.

Other finding
-------------

Runs of the slice testbench in four states from a random start state of the slice
(``test=reset``, eight seeds) fail in three of them on assertions before the slice's registered
reset has acted, at the first clock edge (588 ps): the step checks at ``rtl/swag_slice.sv`` lines
637 and 640 in two seeds, and the single-port check at ``rtl/sram_1p_128x64.sv`` line 26 in the
third. The assertions test the internal ``reset`` register, which starts random, and the
single-port wrapper's assertion has no reset term at all. The runs end with BENCH PASS, but the
failed assertions make them fail. Sign-off's gate-level runs start from random states, though its
netlists hold no assertions. The RTL is left as it is here.
