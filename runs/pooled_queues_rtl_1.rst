Pooled queues RTL 1: private queues of 16 and an overflow queue of 48 per bus strip
===================================================================================

The release 1.1 engine refuses 133 cycles of the bench's ``workload_worst``, whose busiest slice needs 61 commands in front of it where its queue holds 32. The command queue model found that a private queue of 16 entries per slice and an overflow queue of 48 per bus strip, with two moves per cycle, refuse no cycle in any planned key set (run record Queue model 2). This organisation was written in RTL, run on the engine bench and synthesized. The RTL, the bench changes and the specification's text for them stand at commit ``9a4f88b`` on the branch ``pooled-queues``, not on main, whose release 1.1 keeps the shared queues of 32. Every figure here is from that RTL, on a machine shared with a sign-off run, with at most four threads.

Design
------

``swag_overflow_queue`` holds the strip's 48 entries in four interleaved banks of twelve, each entry a command and its slice number within the strip. Its four write ports take the marked writes of stage 2 in lane order, and the slices of a close or clear in slice order. Two read ports give the head and the entry behind it. The moves of the next cycle are decided in the current one from the two entries that will be at the head (stored entries, or the first writes of the cycle when fewer than two stay) and from each private queue's room after its next pop, and are registered. The same decision goes to stage 1 as ``queue_move_ahead``, so the pane control counts a move in the check of the cycle in which it happens, as it counts a pop. A move writes lane 0 or 1 of the private queue, a ``swag_command_queue`` of 16 entries, which now also gives its room for one or two moves from registered flags. The command port is unchanged, so the far close keeps its clear in the port's own register.

Stage 1 keeps the private credits, the overflow credits of each strip and each slice's count of commands in the overflow queue, each registered with its flags. A slice's writes go to its private queue while the private credits cover them, its overflow count is zero and none of its writes in stage 2 goes to the overflow queue. The first writes in lane order stay private and the rest are marked for the overflow queue. A group is held when a strip's marked writes exceed four or its overflow credits.

These checks are new and run in every simulation of the RTL, after the reset has held eight edges:

=========================================================  ==================================
Check                                                      Where
=========================================================  ==================================
private credits plus entries equal 16, but for a pop       ``swag_pane`` (``g_credit_check``)
returned or a move spent a cycle ahead
overflow credits plus entries equal 48, but for a move     ``swag_pane`` (``g_pool``)
returned a cycle ahead
no write to a full overflow queue, at most four writes,    ``swag_overflow_queue``
no move from an empty one
a registered move takes the slice that its decision saw    ``swag_overflow_queue``
no private write while the slice has commands in the       ``swag_crossbar``
overflow queue, nor behind a write of its own that goes
there in the same cycle, nor beside a move
=========================================================  ==================================

The order check first fired on three of the four directed cases, because it also forbade a private write beside an overflow write of the same slice in one group, which the room check allows when the private write comes from an earlier lane. The check was narrowed to that rule. No check fired after it.

Engine bench
------------

The directed runs read the queues' registers by name. ``g_queue[slice].u_queue`` is now the private queue and ``u_pane.credit`` its credit count, so the bench's ``QUEUE_DEPTH`` for those probes became 16. The far close check counts writes to the private queue after the close is popped, and a move can fill the freed entry in the pop's own cycle, so that cycle's write now counts too. Before this change ``far_watermark_full_queue`` failed with ``slice 5 sent 0 of 2 far closes from a full queue with one credit left``, although the clear followed its close in both. ``late_early_one_slice`` failed its drain allowance with 144 records in 219 cycles against a bound of 190, where release 1.1 takes 187. The slice now takes more of the traffic in the first sweep (645 offered cycles against 677) and holds more commands ahead of the last close. The case's generator sets a drain floor for that close, as ``far_watermark_full_queue`` does, of two cycles for each of its 48 keys and of the 80 commands that the private queue, the overflow queue and the port's credits can hold. The new case ``overflow_two_slices`` (see Checks on bad inputs) joins the directed runs. The probes also print the peak fill of each overflow queue and fail a run that ends with commands in one. The sign-off cases are unchanged, and every change to the bench lies in the part that only the directed and long runs build.

==================================  ==========================  ===========================  ==========
Command                             Release 1.1                 Pooled queues                Time
==================================  ==========================  ===========================  ==========
``make engine-directed``            2 cases run, both pass      5 of 5 pass                  2 min 12 s
``make engine-throughput-long``     3 of 4 pass                 4 of 4 pass                  2 min 18 s
``make check-engine-cases``                                     pass
``make ci-function-top``            not run here                lock, design, bench,         1,127 s
                                                                coverage and mutants pass
==================================  ==========================  ===========================  ==========

.. code-block:: text

   test workload_worst: 32769 stimulus lines, 32768 beats, seed 1, period 1.176 ns
   FIGURE events_per_cycle 4.0000
   window: 32767 beats, 131036 events and 32 watermarks taken in 32767 cycles, 0 refused
   command queue peaks: 6 5 5 16 5 14 5 16 of 16
   overflow queue peaks: 5 40 of 48

==============================  ====================  ======================  ==============  ==================
Case                            Refused, release 1.1  Refused, pooled queues  Figure          Overflow peaks
==============================  ====================  ======================  ==============  ==================
``workload_long``               0                     0                       4.0000          10 and 1
``workload_every_slot``         0                     0                       4.0000          5 and 4
``workload_worst``              133                   0                       4.0000          5 and 40
``workload_even``               0                     0                       4.0000          0 and 0
``far_watermark_full_queue``                                                                  21 and 48
``late_early_one_slice``                                                                      48 and 0
``far_watermark_every_slot``                                                                  32 and 48
``overflow_two_slices``                                                                       0 and 48
==============================  ====================  ======================  ==============  ==================

The peaks are of the north and south overflow queues, of 48 entries each.

Against the model
-----------------

The model's ``fifo:16:48:4:2`` also refuses no cycle of the four cases after the configuration beat, so both agree close by close, but only on zeros. To compare refusals that exist, the RTL was built twice more with an overflow queue of 4 and of 8 entries and run on the four cases, against ``fifo:16:4:4:2`` and ``fifo:16:8:4:2``. The refused cycles after each of the 32 closes are equal in all eight runs:

=======================  ===================  ===================  =====================================
Case                     Overflow of 4        Overflow of 8        Closes with refused cycles, 4 and 8
                         (RTL and model)      (RTL and model)
=======================  ===================  ===================  =====================================
``workload_long``        16                   5                    3 and 1
``workload_every_slot``  6                    0                    3 and none
``workload_worst``       354                  265                  23 and 16
``workload_even``        0                    0                    none
=======================  ===================  ===================  =====================================

The offsets of the refused cycles within each close were not compared.

Checks on bad inputs
--------------------

Each new check was run on a copy of the RTL with one fault and an overflow queue of 4 entries, on ``workload_worst`` unless stated:

================================================================  ============================================
Fault                                                             Result
================================================================  ============================================
stage 1 writes the private queue while the slice has commands     order check in ``swag_crossbar`` fails
in the overflow queue
the private credits leave out the moves                           private credit check in ``swag_pane`` fails
stage 1 counts an overflow queue of 8 where it holds 4            write to a full overflow queue fails
the second move takes the head's slice                            move check in ``swag_overflow_queue`` fails
                                                                  on ``overflow_two_slices`` alone
================================================================  ============================================

The last fault left ``workload_worst``, ``workload_long``, ``workload_every_slot`` and three of the earlier directed cases as they are without it. A second move needs room for two in the head's private queue under that fault, and in those cases a slice whose entries wait in the overflow queue keeps its private queue nearly full. The directed case ``overflow_two_slices`` was therefore added. Slice 4 has every slot live and slice 5 has 24 keys, and every beat carries two events for each of them, so both back up during each sweep, their commands interleave in the overflow queue, and slice 5 drains while the head belongs to slice 4. The case then does the same with slices 7 and 6 in other lanes. The good RTL passes it with overflow queues of 4, 8 and 48 entries.

Running the directed cases with an overflow queue of 4 then failed the full queue check in ``far_watermark_full_queue`` without any fault. Each count of stage 1 had the bits of its depth alone, 3 for 4 entries, so the flag for eight writes compared the count with zero and was always set, and a group of four overflow writes behind four more in stage 2 was taken into a queue of 4. The counts now keep at least four bits. The sizes of this RTL have 5 and 6 bits, so its logic is unchanged, and synthesis gives the same figures. The table above is from runs with the fix, and ``workload_worst`` and ``workload_every_slot`` gave the same refused cycles before it.

Synthesis
---------

``make synth-top THREADS=4`` counts the top with the slice as a black box. Slacks are by ideal clocks and unbuffered wires, before any repair.

==================================  ============  ============  =============
Figure                              Release 1.1   First RTL     This RTL
==================================  ============  ============  =============
cells                               57,280        60,222        60,695
registers                           25,531        23,873        23,929
area (um2)                          11,374.3      11,296.2      11,370.1
worst setup slack (ps)              -27.6         -200.9        -172.6
total negative slack (ps)           -391.9        -76,580.7     -1,845.0
layout estimate against 1,176 ps    met by 5      missed by     missed by 82
                                                  146
``s_axis_ingest_tready`` (ps)       +68.3         -71.6         +1.5
==================================  ============  ============  =============

The count stays under the limit of 61,500 by 805 cells, against 4,220 for release 1.1 and about 4,000 in the chapter's estimate. Registers fall by 1,602, since the entries go from 128 per strip to 112, but the overflow queue's write steering, its owner fields and the second read port, the move selects in front of every private queue and the room check cost more logic than estimated.

The first RTL ranked the overflow writes with a prefix count over sixteen sources, and took the private queues' room from an adder on their counts. The ranks are now the writes of the earlier lanes plus those of the own lane, and each private queue keeps registered flags of its free entries, so the move decision selects a flag. The move register then has 201 ps of slack. The worst paths of this RTL are the pane-end and divider arithmetic, which did not change, and whose worst slack moved between -55 ps and -201 ps over four syntheses of small changes to the queues. The new logic's worst paths are:

=========================================  ==========  ==============================================
Endpoint                                   Slack (ps)  Path
=========================================  ==========  ==============================================
``u_pane.enough`` (private credit flags)   -23.8       stage 2 writes, the move decision, the select
``u_pane.credit``                          -14.3       the same
``u_pane.pooled_none``                     -4.4        the same
``s_axis_ingest_tready``                   +1.5        ingest group, two unbuffered nets of 77 and 69
``s_axis_ingest_tready`` from stage 1      +13.7       need counts, the strip's sum of marked writes
``u_overflow.entry``                       +38.9       stage 2 writes, ranks, bank select
=========================================  ==========  ==============================================

Layout to global route
----------------------

The top was then taken through floorplan, placement, clock tree and global route with the committed
scripts at ``9a4f88b`` (``make grt-top TOP_THREADS=4 THREADS=4``, four threads where the flow pins
six, and the slice rebuilt in the same folder). Global route has no overflow, but the room check
misses the clock by almost half of it:

=================  =====================  ==========================
Figure             Release 1.1            Pooled queues
=================  =====================  ==========================
placed cells       87,727 (routed)        98,758
utilization        71.4%                  71.5%
setup, SS          +19.2 ps               -481.2 ps, TNS -769.0 ns
hold, FF           +9.3 ps                +4.3 ps
overflow           0                      0
=================  =====================  ==========================

.. code-block:: text

   -481.2  u_pane.s2_skip[*]$_DFF_P_ -> u_pane.enough[*]$_SDFF_PP1_
   -479.4  u_pane.s2_skip[*]$_DFF_P_ -> u_pane.credit[*][*]$_SDFF_PP0_
   -466.5  u_crossbar.g_queue[*].u_port.credits[*]$_SDFF_PP0_ -> u_pane.enough[*]$_SDFF_PP1_
   -446.3  u_pane.s1_time[*]$_DFFE_PP_ -> u_pane.g_pool[*].s2_pool_written[*]$_SDFF_PP0_
   -385.7  u_pane.s2_skip[*]$_DFF_P_ -> u_crossbar.g_strip[*].u_overflow.move[*]$_SDFF_PP0_
   -354.9  u_pane.s1_control_kind[*]$_DFFE_PP_ -> u_ingest.s_axis_ingest_tready$_SDFF_PP0_

At synthesis these paths had -24 ps to +14 ps. The pane control stands in the ingest strip, and the
move decision, which reads the writes of stage 2 and the private queues' room, is made beside the
overflow queues in the bus strips, so the decision and its announcement back to the credit counts
cross the die within one cycle. The release 1.1 queue returns its credit from a register one cycle
ahead of its pop, so no such path exists there. Closing this organisation needs the move decided
from registered state alone, or a cycle more between the decision and the credit counts, which
the model says costs one pooled entry (run record Queue model 2); neither was tried.

Not run or not passed
---------------------

The synthesized size check of the sign-off command could not run, because the build folder of the synthesis had no slice views (``build/swag_slice/swag_slice_SS.lib``), so the count above is the synthesis report's alone. Far watermarks with commands in the overflow queue ran only in ``far_watermark_full_queue`` and ``far_watermark_every_slot``, which fill it. No routing, equivalence check, gate-level simulation or timing with extracted parasitics was run. The bench's new check that the overflow queues are empty at the end of a run was not seen to fail on a bad input. The mutants left one new survivor, in the overflow queue's choice of the second entry when both come from the writes of the cycle (``rank[index] == 3'd1`` with a bit stuck at 1, in the south strip). The sign-off cases do not reach it. A copy of the RTL with that mutant fails ``workload_worst`` of ``make engine-throughput-long`` on the move check and passes ``overflow_two_slices``. The synthesis figures time the wires from the overflow queues along the strips and the move announcement's path to the pane control without placement, and section Layout to global route gives them placed.
