Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. The first table holds those findings and the fix that the specification now carries. The second holds the cases found when the slice was detailed for the RTL, which changed the plan in the places named there. Tests are named by their testbench and case (the ``+test`` argument of the runs in the design descriptions), and each result is taken from the run record named beside it. Every run of the slice bench passed on the frozen RTL and at gate level in the slice's sign-off run (run record Slice sign-off 3: the frozen RTL), and every run of the engine bench passed on the RTL (run record Top placement: the engine's long paths closed in the RTL). A check marked "not yet run" has not been run on the design, and one marked "no result recorded" has been run without a run record of its result.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With 128 live keys in all eight slices a close makes 1,024 records, which the emit port takes 512 cycles to carry. A slice drains a quarter record per cycle against the half record its steps make, so a 4-entry result queue stretched the sweep to about 496 cycles and stalled the events waiting on it.
     - high
     - A record buffer of 64 entries per slice, in flops. Closes that come faster than the emit port drains are bounded by the emit port, as the specification states.
     - Slice bench, case ``workload`` with result ready one cycle in four: pass, ``sweep_cycles`` 284 and ``sweep_events_per_cycle`` 0.51 (Slice sign-off 3: the frozen RTL). Engine bench, case ``stress`` with every slot live: pass (Top placement: the engine's long paths closed in the RTL), its ``sweep_drain_cycles`` and ``sweep_intake_events_per_cycle`` not recorded.
   * - 2
     - Steps come every other cycle. With the totals read in E1 and written in E5, the write of one step falls in the cycle of the next step's read from the third step on. A rebuild written four or six cycles after its read collides the same way.
     - high
     - Every single-port write comes an odd number of cycles after its read: totals in E4, front stack in E6, with steps in cycles of one parity.
     - Assertion in the single-port SRAM wrapper on a read and a write in one cycle, active in every slice bench case once reset has been taken. Slice bench, case ``workload`` (full 128-key sweeps against the model): pass, with no assertion failed (Slice sign-off 3: the frozen RTL).
   * - 3
     - Forwarding missed sweep steps and the third and fourth events ahead. A step read its closing pane three cycles before an event's write landed, so the record and totals were short by that event. An event right behind its key's step read the new pane before the step's zero landed and carried a seven-pane-old entry. An event three commands behind another of its key read its pane after that write had left the in-flight list.
     - high
     - Every pane and key-state write in flight, zero writes of steps included, is forwarded to every later read of the same slot and bank sampled before it landed, up to four operations back. E2 pre-selects the older writes so that the select of the loop stays two-way.
     - Slice bench, case ``same_key`` (one key at distances 1 to 5, a close right behind an event, an event right behind its key's step): pass (Slice sign-off 3: the frozen RTL).
   * - 4
     - The totals were written as totals - oldest. With W = 2 and values 5 then 7, the second close emitted 7 instead of 12, and the third a wrapped sum.
     - high
     - Totals are written as totals + closing - oldest.
     - Slice bench, case ``windows`` (W = 1, 2, 3, 5 and 8, and the worked W = 2 case): pass (Slice sign-off 3: the frozen RTL). Model tests ``tests/test_model.py``, run by CI, no result recorded.
   * - 5
     - Pane entries survived a clear and the reuse of a slot. After a clear a key first seen in pane 1 subtracted the 700 that an old key had left in bank 0. A slot freed and skipped by the cursor kept its entries, and the next key on it subtracted them and was freed early.
     - high
     - A per-slot age count reads every pane older than the key as zero, and the totals as zero at age 0. No macro is written at a clear, and free slots need no visit.
     - Slice bench, cases ``clear`` (keys first seen in panes 1 to W - 1 after a clear), ``reuse`` (slots freed and reused at W = 2 and 8) and ``reset`` (slots that held entries before a reset): pass on the RTL and at gate level, where sign-off starts each netlist from random states (Slice sign-off 3: the frozen RTL). The ``reuse`` case catches a slot kept valid after its freeing step (run record Surviving mutants of the slice testbench). The ``reset`` runs from random register states: pass (run record Reset from a random start).
   * - 6
     - A clear one cycle behind an event let the next event of the same key select the old result still in flight and hit on its tag, so old sums leaked into the new run.
     - high
     - A clear waits until the pipeline is empty, then clears the valid bits.
     - Slice bench, case ``clear`` (a clear between two events of one key, 0 to 4 idle cycles on each side): pass (Slice sign-off 3: the frozen RTL). Engine bench, case ``clear`` (one key on both sides of a clear at distances 1 to 5 slots): pass (Top placement: the engine's long paths closed in the RTL).
   * - 7
     - A watermark crossing three panes left the second close command at the head of every slice's queue for about 262 cycles. The events behind it stalled, the queues filled and ingest stopped, for more than 2,000 cycles with W + 1 closes.
     - high
     - Close commands are taken at once into a pending count and swept one after another. An event whose key lags takes all its steps first. The top sends at most W closes for one watermark, then a clear.
     - Slice bench, case ``lag`` (closes of 2 and 3 panes with events to unswept keys): pass (Slice sign-off 3: the frozen RTL). Engine bench, cases ``stress`` (two closes from one watermark) and ``window1``, ``window3`` and ``window8`` (watermarks crossing several panes, back-to-back watermarks, far watermarks that end in a clear): pass (Top placement: the engine's long paths closed in the RTL).
   * - 8
     - The back-stack maximum survived a rebuild. With W = 1 and maxima 50 then 7 the second close emitted 50, and with W = 3 and maxima 9, 1, 2, 3 the fourth emitted 9 instead of 3.
     - medium
     - A rebuild empties the back stack.
     - Slice bench, case ``windows`` (falling maxima at W = 1, 2, 3, 5 and 8, and both worked cases): pass (Slice sign-off 3: the frozen RTL). Model tests ``tests/test_model.py``, no result recorded.
   * - 9
     - 65,536 events to one key in one pane wrap its count to zero in the base revision, and the slot was freed with a live sum.
     - medium
     - A slot is freed after W panes in a row without an event, counted per slot, not on a zero count.
     - Slice bench, case ``wrap`` (65,536 events to one key at W = 2, then further closes): pass (Slice sign-off 3: the frozen RTL). Engine bench, case ``wrap``: pass (Top placement: the engine's long paths closed in the RTL).
   * - 10
     - A slice with 10 keys finished its sweep and sent records of the next close while a full slice was still emitting the current one, so one ``tlast`` frame held two closes.
     - medium
     - The merge holds a slice's items once that slice's end marker of the current close has passed, and the packer releases them after the ``tlast`` beat. See case 1 of the second table for the one exception.
     - Engine bench, every case: a record outside the frame of its close fails the run unless it is a lagging key's early record, and a ``tlast`` beat before the last record of its close fails it. Every run passes (Top placement: the engine's long paths closed in the RTL).
   * - 11
     - 96 macros at 3 mW on a 560 x 280 um top give 1.84 W/mm^2 before any logic, which scales to a 3.1% drop with one feed point per bump at 50 um.
     - medium
     - The 3% limit is shared as 0.5% in the slice and 2.5% at the top, with pad-wide feed points on the straps and bumps 40 to 50 um apart.
     - Sign-off IR-drop check: slice pass at 0.22% against its 0.5% share, an estimate on 3 mW per macro (Slice sign-off 3: the frozen RTL). Top pass at 2.35% on VDD and 1.87% on VSS against its 2.5% share, with the bump feed points of the floorplan (run record Top route 2: the first routed top).
   * - 12
     - At the last slice the north strip carried the command lanes (about 280 wires), the result chain (131) and three slices' spill buses (390), about 800 wires against about 620 usable tracks in 20 um.
     - medium
     - The spill merge is a chain like the result merge, the top's late and early spills take the central channel, and the strips are 30 um.
     - Congestion table of the top's global route (``make congestion-top``). On the first top placement the busiest strip cut carried 626 wires on 1,869 horizontal tracks (33.5%) with no overflow (run record Top placement on the placed slice). With the port registers at their pins the strips are at most 35% full (run record Top placement: queue fences, the central channel and port registers), and the latest placement leaves one track of overflow in the central channel (Top placement: the engine's long paths closed in the RTL). These rest on the slice's views and are estimates. The routed top passes sign-off's routing group (run record Clean rebuild 2).
   * - 13
     - Every macro has its pins on its west edge and a 115 um column holds only three pane banks, so about six macros would have landed on the south edge with their pins facing east or west.
     - medium
     - Two-deep columns on the west and east edges, each with its own pin channel, R0 and MY only.
     - Macro check of the slice floorplan stage (placement status, orientation, overlap): pass on the first full slice (run record Slice placement 1), and it stops the flow on a turned, misplaced or overlapping macro (run record Slice flow checks on bad inputs). Sign-off's placement and macro groups: pass (Slice sign-off 3: the frozen RTL). The project's floorplan check of the placed slice (``make check-floorplan-slice``), no result recorded.
   * - 14
     - ``cmd_credit`` was listed as a slice input, so no credit could return to the top.
     - low
     - ``cmd_credit`` is a slice output (Interface, section Slice ports).
     - Design check: slice pass (Slice sign-off 3: the frozen RTL). Top, run by CI, no result recorded.

Findings on the detailed slice
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - A key lagging by two closes has its step for close n + 1 run early, and its record is queued ahead of its slice's end marker of close n. A merge that holds every record of n + 1 until all end markers of n have passed then waits for a marker that sits behind the held record, and the engine deadlocks.
     - high
     - A merge stage holds its slice's items only after that slice's marker of the current close has passed. A lagging key's early records pass before the ``tlast`` beat of the earlier close, and Interface, section Emit framing, allows it.
     - Slice bench, case ``lag`` (records of later closes ahead of the marker): pass (Slice sign-off 3: the frozen RTL). Engine bench, case ``stress`` (keys found two closes behind, whose early records may precede the earlier ``tlast`` beat): pass (Top placement: the engine's long paths closed in the RTL).
   * - 16
     - A clear soon after a watermark was taken while steps were still pending and discarded records that were due.
     - high
     - A clear waits until no close is pending and the last step has written its results and queued its record.
     - Slice bench, case ``clear`` (a clear right behind a close of 128 live keys): pass (Slice sign-off 3: the frozen RTL). Engine bench, case ``clear`` (a clear right behind a watermark, in the same beat and in the next): pass (Top placement: the engine's long paths closed in the RTL).
   * - 17
     - With emit held low and sixteen watermarks, nothing kept the pending closes within the W panes that the per-slot pane count can tell apart.
     - high
     - A close that would take the pending count above W waits at the head of the slice's input buffer, and the credits stop ingest.
     - Slice bench, case ``lag`` (W + 1 closes with result ready low at W = 1 and 2): pass (Slice sign-off 3: the frozen RTL).
   * - 18
     - With W = 2 and a key lagging by two closes, the second step read the totals and front stack before the first step had written them.
     - high
     - A second step to one slot waits until the first has written its totals (E4) and front stack (E6). Forwarding the totals and front stack would also fix it, but is not needed with this rule.
     - Slice bench, case ``lag`` (W = 2 with keys two closes behind): pass (Slice sign-off 3: the frozen RTL).
   * - 19
     - The ECO had no stored bit to tell a saturated pane from one whose count is exactly 65,535.
     - medium
     - The base revision reserves the state. With eight slices the tag is 38 bits, so key-state bit 57 holds the open pane's overflow, and the totals' eight reserved bits hold a mask of saturated panes, one per bank, set at the close and cleared when the pane leaves the window. The base writes them as zero.
     - The base: every slice bench case compares the overflow bit with the model's 0, and every run passes (Slice sign-off 3: the frozen RTL). The ECO revision's slice and engine cases for saturation pass on its RTL and its routed netlists (run records ECO engine 1 and ECO layout 1).
   * - 20
     - Whether a new key was stored or spilled depended on how far the sweep had gone, since a slot due to be freed by a pending close was still valid until its step ran.
     - high
     - A slot's pending steps run before any event addressed to that slot, whatever its tag, using the lag that the issue stage reads from the ``applied`` flops.
     - Slice bench, cases ``reuse`` (a new key on a slot freed by a pending close) and ``lag``: pass (Slice sign-off 3: the frozen RTL).

Changes found by runs
---------------------

The cases below were found by runs of the RTL and its placement, and each changed the design in the place named. They have not had a review pass of their own against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - With an input buffer of eight commands and eight credits per slice the sustained workload took 8,192 beats in 8,212 offered cycles, 3.99 events per cycle against 4.00. Most refused cycles fell in the first close's sweep.
     - high
     - An input buffer of 16 commands and 16 credits per slice at the top.
     - Engine bench, case ``workload``: pass, 8,192 beats in 8,199 offered cycles, 4.00 events per cycle (run record Top placement: the engine's long paths closed in the RTL).
   * - 22
     - The first pane-control stage held its group on the full flags of the command queues in the bus strips, which crossed the die into a reduction that enables about 500 registers (-173.2 ps at SS).
     - medium
     - A credit count per command-queue bank in the pane control, returned by each queue from a register one cycle ahead of its pop. Release 1.1 keeps one count per slice, registered with its flags (chapter Command queues).
     - Top placement at SS: the path is closed, the worst slack is -28.4 ps on another path. Engine bench, every run: pass. Both in run record Top placement: the engine's long paths closed in the RTL.
   * - 23
     - An event behind a control slot in the same group was classified against the pane state that slot had just written, a path from the pane start into the queue entries (-65.4 ps at SS).
     - medium
     - A group ends at its watermark or configuration slot. A control slot followed by more slots in its beat then costs one cycle (Interface, section Flow control and back-pressure).
     - Engine bench, cases ``window1``, ``window3``, ``window8`` and ``clear``: pass, and ``workload`` still at 4.00 (run record Top placement: the engine's long paths closed in the RTL).
   * - 24
     - Each pane boundary P + iL was a three-input add of the start and up to two shifted copies of the length (-63.5 ps, and -140.3 ps in the next netlist).
     - medium
     - The odd multiples of L are registered, so each boundary is one add. A watermark or clear right behind a clear waits one cycle more.
     - Top placement at SS: the boundary adds are no longer among the failing paths, and the worst slack, -28.4 ps, lies on the late and early compares of the first stage. Engine bench, every run: pass. Both in run record Top placement: the engine's long paths closed in the RTL.
   * - 25
     - The count of the last spill-merge stage, beside slices 3 and 7, drove the spill port register through the round robin and the inverse hash (-74.6 ps), and with end links alone the spill ready pin reached the links' counts (-97.4 ps).
     - medium
     - Each spill chain ends in a two-entry link beside the spill port, the late queue holds two credits for its own link, and a skid register behind the spill port takes the record that ready refused.
     - Engine bench, case ``spill`` with spill ready at 50% and a stall of 800 cycles: pass. Top placement at SS: worst slack -12.0 ps with the skid register (run record Top placement: the engine's long paths closed in the RTL).
   * - 26
     - The reset pin at the middle of the north edge reached the ingest's ready register and skid buffer pointers on the west edge (-248.9 ps and -179.8 ps). A registered copy of the pin made the port registers fall one edge late, which the engine bench's reset runs failed.
     - medium
     - The skid buffer takes the ingest's own reset. Only the port registers take the pin.
     - Engine bench, case ``reset`` (two runs): pass. The worst path from ``rst_n`` has 106.3 ps to spare (run record Top placement: the engine's long paths closed in the RTL).
   * - 27
     - ``m_axis_emit_tkeep`` and ``m_axis_emit_tlast`` were unknown for 370 cycles after a 16-cycle reset, until the first emit beat, in the engine RTL and both netlists.
     - low
     - The 33 control bits of the emit port's output register are reset.
     - Project reset check of the engine (``make check-reset-engine``): failed before the fix, and passes since on the engine RTL and on both synthesized netlists (run record Unknown control outputs after reset).
   * - 28
     - The slice's assertions fired at the first clock edge of a run from a random start state, before the slice's reset register had taken the pin, although the bench passed.
     - low
     - The assertions are enabled only while the pin is high and the reset register has been released.
     - Reset runs of both benches from random register states: pass, slice 4 seeds and engine 8 runs (run record Reset from a random start).
   * - 29
     - Every gate-level run of the top failed from random starts on the slice's E3 consistency checks, which judged random state while the top's reset tree had not yet brought the reset pin low at the slices. Once those waited for the first reset, runs from other random starts failed on the slice's command buffer check and the top's command port check, after a reset register had read as active for a few edges by chance.
     - low
     - Every module with an assertion arms it through a shared simulation aid, ``check_arm``, once its reset has held for eight edges: longer than the four register stages from the reset pin to a slice's own reset register, shorter than the 16-cycle minimum reset. The flag feeds the assertions alone, and the synthesized slice and top are unchanged byte for byte.
     - Reset runs of both benches with the whole design started at random: 12 of 12 pass (run record Reset from a random start). Sign-off's gatesim check of the routed top and the slice's whole sign-off on this RTL: run record Top sign-off 1.
   * - 37
     - The clean rebuild's top, whose hold was repaired to 15 ps before routing, came out with 100.1 ps of flat clock skew at SS against 100 ps. The central channel's registers arrived 50 to 60 ps sooner on extracted wires than on the global routes on which their branches were balanced.
     - medium
     - The ECO stage pads the branch of the earliest register with a tree buffer at its feed, on its own extraction, until its flat estimate meets 80 ps.
     - Project clock check on the rebuilt top: 85.4 ps at SS, and flat timing passes (run record Top ECO 3). The clean rebuild of that flow passes sign-off and reads 85.4 ps (run record Clean rebuild 2).
   * - 38
     - The sustained workload run four times over took 3.9937 events per cycle. Its keys hash unevenly, so two slices take 0.69 and 0.62 events per cycle against the half event a cycle of a sweep, and ingest stops in four of seven sweeps.
     - medium
     - Release 1.1 sizes the command queues from the traffic: 32 entries per slice that any lane can fill, the most that the top's cell limit allows (chapter Command queues). The worst key sets need 61, so a few sets still refuse cycles, a listed miss.
     - Engine bench, long workload: fails at 3.99 on release 1.0 (run record Engine throughput 1). On release 1.1, the sustained workload and three of the four long runs take 4.0000 with no refused cycle, and the 256-key set with the busiest slice refuses 133 cycles, 3.9838 (run record Engine throughput 2).

Review of the ECO plan
----------------------

The ECO plan (Specification, section ECO, and Interface, section Saturation in the ECO revision) was reviewed by a reviewer who had no part in it and read only the requirements, the specification and the interface chapter. The reviewer worked the cases through by hand and with a small model of the plan's rules (1,500 random runs over W = 1 to 8, clears, stale macro contents, tag misses and slot reuse, with no mismatch against the interface). The plan was then fixed as below. The ECO's RTL and its slice case have since been written and simulated (run record ECO RTL 1); its layout and sign-off are in run record ECO layout 1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - The plan gave about 110 gates with no derivation. Counted unit by unit, the four saturating fields alone need 96 OR cells, since the scan flops have no set input, and the change came to about 185 cells, more if the record buffer's constant bit-121 column had been removed by synthesis.
     - medium
     - The ECO section now gives the budget unit by unit, about 190 cells. A query of the frozen slice netlist shows the bit-121 column with its read select and the key-state bit-57 registers present, since synthesis keeps every register. The record's sum saturation, off the loop, is the first to rework if synthesis gives more.
     - ECO synthesis of the patched RTL: 130 cells and 18 registers more than the base (run record ECO RTL 1), 137 and 22 with the record's fit behind E4. The ECO stage first added 292 cells and moved 73 by sign-off's count, 365 against 300 (run record ECO layout 1); reworked, it adds 294 and moves 5, 299 against 300 (run record ECO layout 2); with the key-state hold in the data path it adds 293 and moves 2, 295, and the ECO slice passes sign-off (run record ECO layout 3).
   * - 31
     - "The other fields as read" in a hit's key-state write would write back a stale depth and back-stack maximum. W = 3, maxima 9, 1, 2, 3, 1: the step closing pane 1 leaves depth 1 and back-stack maximum 1 in E4, an event one cycle behind writes depth 2 and 0 from the macro read, and the record of close 3 carries 9 instead of 3.
     - medium
     - A hit writes the whole key-state word as the E2 and E3 forwards give it, with bit 57 updated.
     - ECO slice bench, case ``saturate`` (a step followed by an event to the same key at distances 1 to 4 with the later closes checked, at W = 3 and 8): pass on the ECO RTL (run record ECO RTL 1).
   * - 32
     - The sum's carry out fanned out to 32 OR gates ahead of the result register, two more gate stages on the one single-cycle loop, with no slack given for it.
     - medium
     - The result register holds the sum as added and a sticky carry bit. The largest value replaces the sum on the E4 write data, outside the loop, and the flag comes from the count test alone. The loop gains one OR gate on the carry and a hold on the count.
     - Sign-off's slack group of the ECO slice passes with +31.4 ps at SS, and the loop's own path keeps +115.8 ps against +130.6 ps in the base (run record ECO layout 1); the reworked stage passes with +29.3 ps at SS and +4.3 ps of hold at FF (run record ECO layout 2).
   * - 33
     - Two terms of the plan could never change a result: the sum's carry in the pane flag (65,535 values of at most 65,535 stay below 2^32 - 1, so the count stops first), and the sum test in the record's overflow bit (with no pane flagged and at most 65,535 events, the sum fits). Mutants of them could not be killed.
     - low
     - Both terms are dropped, with the reason in the ECO section.
     - Mutant check of the ECO slice bench in its sign-off run: pass, with the base's three survivors (run records ECO layout 1 and 2).
   * - 34
     - The new flops (the mask registers, and any register that the change adds) were not planned into scan.
     - low
     - They are scan flops, stitched into the nearest chain of the slice by the ECO script, and the scan shift simulation runs again on the ECO revision with the new chain lengths.
     - Scan shift through every chain of the ECO revision, in the slice and through the top: 3,401 to 3,421 flops a chain, 256 of 256 bits out, none flipped (run records ECO layout 1 and 2).
   * - 35
     - The ECO table put the key-state write in E4, while the pipeline writes it in E5 with its data registered in E4.
     - low
     - The table now says the data is registered in E4 and written in E5.
     - Not a test matter.
   * - 36
     - A testbench written from the interface chapter could not tell which revision it faces, the slice record's sum and count did not say that they saturate, no case saturated a pane sum (65,536 events of 65,535 stay below 2^32 - 1), and the plan did not say what the ECO revision's port traces are compared against.
     - low
     - The interface chapter names the revision as a build choice, which the benches and the model take as a setting, gives the slice record's fields as the engine's, and lists a case of 65,538 events of 65,535 and a window past 65,535 events. The sustained workload sends 32,768 events in all, so it never saturates, and its traces on the ECO revision are compared with the frozen base RTL.
     - Model tests of the ECO revision (``tests/test_model.py``, the ``test_eco_*`` cases): 28 of 28 model tests pass by hand. ECO slice and engine bench cases pass, and each revision fails the other's (run records ECO RTL 1 and ECO engine 1). The ECO revision's routed netlists match the frozen RTL over the sustained workload and the ECO model over a saturating one (run record ECO layout 1).

Review of the command queue plan
--------------------------------

The plan of release 1.1 (chapter Command queues, with Specification, section Throughput, and Interface, section Flow control and back-pressure) was reviewed by a reviewer who had no part in it and read only the requirements, the specification, the interface chapter and the plan. The reviewer worked each case by hand and with a small fluid model of one slice's command path over 300 key sets of its own, whose backlog figures came out a little below the plan's with the same shape. The review found the bank organisation and pop order, the broadcast of a close or clear to nearly full queues, groups of four events to one slice, the absence of deadlock under back-pressure, and the reset edges sound, the last two from the stated rules alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The new queues change the top's RTL and netlist, which the specification called frozen, so every top figure, the ECO top and the port trace comparison rest on a top that is no longer the built one.
     - high
     - Release 1.1 changes the top alone. The slices stay those of release 1.0, netlists frozen at a229a55, and the requirement on cycle-exact slice ports is shown by feeding the frozen slice RTL the inputs that each slice gets in the 1.1 engine. The specification's targets keep release 1.0's figures, named as such, until release 1.1 is laid out and signed off.
     - Not yet run: the release 1.1 top's layout, sign-off, flat clock and timing checks, and the port trace comparison on the 1.1 engine's slice inputs. The present trace comparison runs the frozen engine, which now fails the workload's throughput check.
   * - 2
     - A credit returned a cycle ahead of the pop could free an entry that still holds a far watermark's clear, which the port sends with a later credit, and a new write would overwrite it.
     - medium
     - None needed. The command port pops the entry when it sends the close and keeps the clear in a register of its own, which it sends with the next credit ahead of the queue. The specification said that the clear is sent "from the same entry" and now says this.
     - The queue's assertion that no write reaches a full queue, in every engine bench run; cases ``window1``, ``window3`` and ``window8`` (far watermarks): pass on the 1.1 RTL (run record Engine throughput 2). Directed case ``far_watermark_full_queue`` (``make engine-directed``): at W = 2 and 8 a far close leaves slice 5's full queue on the port's last credit, a write takes the freed entry, and the clear is the next command to the slice; pass, with no assertion fired. A copy that sends the clear from the freed entry fails it (run record Command queue review tests).
   * - 3
     - The plan did not fix the cycles of the credit check, the debit and the queue write. A debit that came a stage after the check would let two groups of four events to one slice overwrite unsent commands.
     - medium
     - The chapter now gives them in a table: stage 1 checks the count against its own writes plus those of stage 2, stage 2's registers make the writes in the next cycle, and the count is debited in that same cycle, so no other group is in flight at the check.
     - The queue's full-write assertion in every engine bench run, and ``workload_worst``, whose busiest slice fills its queue after 11 closes (133 refused cycles) without the assertion firing (run record Engine throughput 2). Assertions in the pane control and in each queue that the credit count plus the queue's entries equals 32, but for a credit returned ahead of its pop: silent in the 12 engine bench runs, the long runs and the directed cases, and fired at the first write by a copy with the debit or the return off by one (run record Command queue review tests). Like every assertion of the RTL they run in Verilator only.
   * - 4
     - Which slots spend credits was not defined. A late or early event counted but never written would leak a credit, and ingest would stop for good.
     - medium
     - Stage 1 counts every event of a slice, which may over-count late and early events and only makes it wait. The debit counts the writes that stage 2 makes, which leave out late and early events and count a far watermark's close and clear as one entry.
     - Engine bench, cases ``window1``, ``window3``, ``window8`` and ``spill`` with late and early events: pass on the 1.1 RTL, where a leaked credit would stop ingest and time the run out (run record Engine throughput 2). Directed case ``late_early_one_slice`` (64 late and 64 early events to slice 2, some while its queue is full): pass, with every credit back once the engine is idle. A copy that debits late and early events stops ingest in it and in the ``window`` and ``spill`` cases (run record Command queue review tests).
   * - 5
     - The calibration passed any total within 10% of 50, and each one-cycle error of the three calibrated latencies gives 45 to 54, so the check could not catch them.
     - medium
     - The check compares the refused cycles of each of the nine closes exactly with the RTL's.
     - ``make queue-model``: the calibration passes exactly. ``make queue-model-bad-input``: each latency moved by one cycle either way, and banks of eight, fail it, all seven (run record Queue model 1).
   * - 6
     - The long runs were defined three ways, and the configuration beat's two refused cycles fell inside the window, so a long run could never reach 4.0000.
     - medium
     - The model is calibrated on release 1.0's long workload (case ``release_1_0_long``, a close every 4,096 beats, the configuration beat with two events and no idle cycles), as the RTL ran it in run record Engine throughput 1. The bench's long runs are defined once, in Specification, section Verification: a configuration beat, 16 idle cycles, a close every 1,024 beats and four key sets, with the window after the configuration beat. The targets give the 1.1 figures.
     - Engine bench, long runs on the 1.1 RTL: three take 4.0000 (run record Engine throughput 2). ``make queue-model-bench``, the model with queues of 32 on the bench's four long cases: 0, 0, 133 and 0 refused cycles, each in the same cycle as the RTL's, once the model refuses a beat offered in the first cycle after reset for three cycles, as the RTL's ready register does; before that it gave 132, one cycle short after close 1 of the worst set (run record Queue model 1).
   * - 7
     - The depth was judged at closes 4,096 beats apart, and a queue of 36, by the synthesized counts, might fit the limit.
     - medium
     - The limit counts synthesized cells. The top with queues of 36 synthesizes to 61,431 cells, 69 under the limit, with -169.5 ps at synthesis on the ingest's ready path, so 32 is kept with 4,220 cells to spare. The chapter and the specification give the cover at closes 1,024 beats apart too (969 of 1,000 and 189 of 200 sets).
     - Synthesis of the top with queues of 24, 28, 32 and 36 entries (run record Queue model 1).
   * - 8
     - The interface gave no bound on how long ingest can be refused, for a far watermark (about 4,000 cycles at W = 8 with 1,024 live keys) or per close in normal traffic.
     - medium
     - Interface, section Flow control and back-pressure, now bounds the wait of a far watermark by the sweeps of its W closes.
     - The model with queues of 32: at most 31 refused cycles after one close and 7 in a row over 32,768 beats, 29 and 6 over 131,072 (run record Queue model 1), which the interface now states. Directed case ``far_watermark_every_slot`` (a watermark crossing ten panes at W = 8 with 1,024 live keys): ingest is refused for at most 3,826 cycles in a row, against the interface's 4,137 (eight closes of 512 cycles, 40 for the divider and one for the registered ready); pass (run record Command queue review tests).
   * - 9
     - Events right behind a clear that changes the pane length might be classified against the old boundaries.
     - medium
     - None needed. A group ends at its control slot, and the events behind it are classified against the boundaries that the clear has set.
     - Engine case ``pane_length`` (a clear that sets L = 100 with events at 50, 99, 100 and 150 in its beat and the next, then L = 40 and a watermark in mid-beat; ``make engine-directed``): pass on the 1.1 RTL.
   * - 10
     - The model drained two spill records per cycle, while the spill port takes one.
     - low
     - The model already drained one record per cycle in all; the plan's wording was wrong. The model now follows the spill path stage by stage, with the merge stages' share rule.
     - The calibration still passes exactly. The 31 refusing 256-key sets and the 20 sets with the most tag misses give the same refused cycles, and the needed depth moves by one entry in three sets, none near 32 (run record Queue model 1).
   * - 11
     - The new write steering and credit return are unchecked on a top with little setup slack.
     - low
     - Timing is judged on the placed 1.1 top.
     - The laid-out 1.1 top: global route at +19.2 ps with no overflow, final +41.9 ps at SS and +15.1 ps of hold at FF, flat +41.9 ps and +6.1 ps; the first placement missed by 127.9 ps on the spill port's ready path, not on the new logic (run record Top placement 4). Sign-off timing: not yet run.
   * - 12
     - The strip room was estimated beside each slice, while placement pulls the queues towards the ingest strip and the central channel.
     - low
     - The room is judged on the placed 1.1 top.
     - The first placement put the queue of slice 6 in the central channel and overflowed it (10 gcell edges); a soft blockage over the channel and the pane control's buses held beside stage 1 leave no overflow, with 14,704 um2 of cells at 70.6% (run record Top placement 4).

