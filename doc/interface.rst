Interface
=========

Amber-SWAG is seen from outside as one clock, one synchronous reset and three AXI4-Stream ports. It keeps per-key sums, counts and maxima over a sliding window of one to eight panes and emits one result record for each live key whenever a pane closes. This chapter gives every field, every ordering rule and every outcome at the ports of the top ``swag`` and of the slice ``swag_slice``, so that both can be verified from it without the RTL.

All widths are in bits and all field positions are given with bit 0 as the least significant bit. Values are unsigned. Times are unsigned 32-bit values that never wrap within a run.

Top ports
---------

===========================  =====  =========  ===================================================
Port                         Width  Direction  Function
===========================  =====  =========  ===================================================
``clk``                      1      in         core clock, 850 MHz (1.176 ns); 100 MHz in scan shift
``rst_n``                    1      in         reset, active low, synchronous to ``clk``
``s_axis_ingest_tdata``      512    in         four 128-bit slots, slot 0 in bits 127:0 and first in stream order
``s_axis_ingest_tvalid``     1      in         ingest beat valid
``s_axis_ingest_tready``     1      out        ingest beat accepted when both are high; driven from a register
``m_axis_emit_tdata``        256    out        two result records, the first in bits 127:0
``m_axis_emit_tkeep``        32     out        bits 15:0 mark the first record, bits 31:16 the second
``m_axis_emit_tlast``        1      out        the beat that completes a pane close
``m_axis_emit_tvalid``       1      out        emit beat valid
``m_axis_emit_tready``       1      in         emit beat taken when both are high
``m_axis_spill_tdata``       128    out        one spill record
``m_axis_spill_tvalid``      1      out        spill record valid
``m_axis_spill_tready``      1      in         spill record taken when both are high
``scan_en``                  1      in         scan shift enable, held low in functional mode
``scan_in``                  8      in         scan chain inputs
``scan_out``                 8      out        scan chain outputs, low until the chains are stitched
===========================  =====  =========  ===================================================

Every top output is driven from a register next to its pin, and the ingest data and valid go into registers next to theirs. The emit ``tready`` input acts directly as the load enable of its output register, and the spill ``tready`` as that of the spill output register and the skid register behind it. A transfer happens on a rising edge of ``clk`` at which valid and ready are both high. Once raised, ``m_axis_emit_tvalid`` and ``m_axis_spill_tvalid`` stay high, with their data unchanged, until the transfer.

Ingest slots
------------

Each 128-bit slot starts with a 2-bit type in bits 1:0.

====  ==============  ===============================================================
Type  Meaning         Fields
====  ==============  ===============================================================
0     empty           none; the slot is ignored
1     event           key in 63:16, value in 79:64, event time in 111:80
2     watermark       watermark time in 111:80
3     configuration   operation in 3:2, argument in 47:16, start time in 111:80
====  ==============  ===============================================================

Bits not named are reserved. They are ignored on input and must be sent as zero.

=========  ===================  ==============================================================
Operation  Name                 Effect
=========  ===================  ==============================================================
0          set window           the pending window length W becomes argument bits 3:0 (1 to 8), higher bits unread
1          set pane length      the pending pane length L becomes the 32-bit argument (1 or more)
2          clear                starts a new run at the start time (see below)
3          reserved             ignored
=========  ===================  ==============================================================

A set window whose argument bits 3:0 lie outside 1 to 8 is ignored, and so is a pane length of zero. Pending values take effect only at the next clear, so the window length of a run never changes.

Slots are processed in stream order: slot 0 of a beat before slot 1, and the last slot of a beat before slot 0 of the next beat. An event is classified against the pane state left by every watermark and clear ahead of it in stream order, including those earlier in the same beat.

Panes, watermarks and clear
---------------------------

The top keeps the active window length W, the active pane length L, the start time P of the open pane and the 12-bit sequence number S of the open pane. Reset leaves W = 1, L = 4,096, P = 0 and S = 0, as if a clear with start time 0 had been taken with those values pending, and the pending values are W = 1 and L = 4,096.

The open pane starts at P and ends at P + L, and covers event times from P up to but not including its end. An event is handled as follows:

============================  ===========================================================
Event time t                  Outcome
============================  ===========================================================
t < P                         spilled with reason late
t >= P + L                    spilled with reason early
P <= t < P + L                added to its key in the open pane
============================  ===========================================================

A watermark with time M closes every pane whose end is at or before M. The number of panes crossed is c = floor((M - P) / L) when M >= P + L, and no pane is closed otherwise. After it, P has advanced by c x L and S by c (modulo 4,096). Each of the first min(c, W) closed panes gets one result record for each key whose window at that close holds at least one event, and one ``tlast`` beat. Every later window of the same watermark is empty for every key, so those closes emit nothing, not even a ``tlast`` beat, and a watermark with c greater than W frees every key.

A clear with start time T makes the pending W and L active, sets P = T and S = 0, and forgets every key. It takes effect after every close ahead of it in stream order has emitted all its records, so a clear never discards a result that is due. A clear emits no record and no ``tlast`` beat.

Keys and windows
----------------

A key is live from its first event in a run until W consecutive panes have closed without an event to it. The window at the close of pane n is the panes n - W + 1 to n. For each live key whose window holds at least one event, the close of pane n emits the record

=========  =======  ============================================================================
Field      Bits     Value
=========  =======  ============================================================================
key        47:0     the key
sum        79:48    sum of the values of the key's events in the window, modulo 2^32 (ECO revision: see below)
count      95:80    number of those events, modulo 2^16 (ECO revision: see below)
maximum    111:96   largest of those values, 0 if none
sequence   123:112  S of the closed pane n
overflow   124      0 in the base revision, set as below in the ECO revision
spare      127:125  0
=========  =======  ============================================================================

A key with no event in the window emits nothing at that close, and a key is freed at the close after which its last W panes have been empty. Events of panes that closed before the key became live, or before the clear that started the run, never contribute.

Saturation in the ECO revision
------------------------------

The revision is chosen when the engine is built, and nothing at the ports tells it. The base revision wraps each pane's sum modulo 2^32 and count modulo 2^16, and the record's sum and count are the low 32 and 16 bits of the window's totals of those wrapped values. The ECO revision keeps a pane's sum and count from wrapping, and the record tells when a value was lost. For one key and one pane, with its events taken in stream order:

- The pane sum is the running sum of the event values, except that it stays at 2^32 - 1 once the running sum would exceed that. The pane count likewise stays at 65,535. Each stops on its own, so the sum of a pane whose count has stopped goes on growing.
- A pane saturates when an event takes its sum or count past the largest value. One that reaches 2^32 - 1 or 65,535 exactly has not saturated.

For the record of the close of pane n, over the panes n - W + 1 to n:

- The sum is the sum of the panes' sums as just defined, replaced by 2^32 - 1 if it exceeds that. The count is the sum of the panes' counts, replaced by 65,535 if it exceeds that. The maximum is as in the base revision.
- The overflow bit is 1 when a pane of the window saturated or when the sum or count of the window was replaced, and 0 otherwise.

The slice's record carries the same sum, count and overflow bit (bit 121). A pane's sum can pass 2^32 - 1 only after 65,538 events, so a sum is never replaced in a record whose overflow bit has no other cause.

So the record's sum and count are exact whenever its overflow bit is 0, and are the largest values of their fields, or the sums of saturated panes, when it is 1. A saturated pane sets the overflow bit of every record whose window holds it, W records at most, and the bit clears at the first close whose window no longer holds it, unless another cause remains. Panes of several keys never mix. A clear, and a key freed by W empty panes, discard the key's panes with their saturation, so a key that becomes live afterwards starts with the bit clear. An end marker's overflow bit is 0 in both revisions.

Keys are hashed into slices and slots (see Key hash below). A slice holds 128 slots. When an event's key is not live and its slot is held by another live key, the event is spilled with reason tag miss and changes nothing else. When the slot is free, the key becomes live in it. Whether a slot is free is decided after every close ahead of the event in stream order has been applied to that slot, so the outcome depends only on the input stream, never on the progress of a sweep.

Emit framing
------------

Records leave the emit port two per beat. A beat with one record carries it in bits 127:0 with ``tkeep`` bits 15:0 high and bits 31:16 low. ``tkeep`` is either all ones, the low half, or all zeros.

Every pane close that emits (see Panes, watermarks and clear) produces exactly one beat with ``tlast`` high, in close order, and that beat is sent only after every record of that close has been sent, in it or in an earlier beat. A ``tlast`` beat can carry zero, one or two records, so a close with no live key gives one beat with ``tkeep`` all zeros and ``tlast`` high.

The records of one close appear in an order that is free. Records of different closes are not interleaved, with one exception. An event to a key with closes not yet applied to it while its slice still sweeps an earlier close makes its slice run that key's steps at once, so the key's records of the later closes can appear before the ``tlast`` beat of the earlier close. This holds for a key that lags by a single close too, when a watermark arrives while its slice still sweeps the close ahead and the key has already been stepped in that sweep. Each record carries its sequence number.

Spill records
-------------

=========  =======  =======================================================
Field      Bits     Value
=========  =======  =======================================================
key        47:0     the event's key
value      63:48    the event's value
time       95:64    the event time for late and early, 0 for tag miss
sequence   107:96   S of the open pane when the event was classified
reason     109:108  1 tag miss, 2 late, 3 early
spare      127:110  0
=========  =======  =======================================================

Spill records of one slice leave in the order of their events. The top's late and early records leave in stream order. The order between slices, and between slices and the top's records, is free.

The spill merge carries the records of each row of slices (slices 0 to 3, or 4 to 7, numbered from west to east) along a chain with a stage per slice. The stage of a slice with k slices west of it in its row takes one record of its own after k from upstream while upstream records wait, so each slice gets a quarter when all four are backlogged. Shares are equal whenever the backlogged slices are a run from the west end of the row. Otherwise they differ. With tag misses waiting on slices 4 and 7 alone, slice 4 gets three records for each of slice 7's, and slices 0, 2 and 3 alone share 2 to 1 to 1.

Key hash
--------

A 48-bit key k is mixed by four xor-shift rounds, all modulo 2^48:

.. code-block:: text

   h = k ^ (k << 24)
   h = h ^ (h >> 15)
   h = h ^ (h << 17)
   h = h ^ (h >> 20)

Each round is invertible, so the mix is a bijection. The slice is h[47:45], the slot is h[6:0] and the tag is h[44:7] (38 bits). Slice, slot and tag together give back the key, which the top's result packer and spill merge recover by the inverse rounds.

Flow control and back-pressure
------------------------------

The top accepts an ingest beat only when every slice command queue that the beat writes has room for it. ``s_axis_ingest_tready`` is driven from a register, so a beat can be refused for one cycle after room appears. A watermark or configuration slot that is followed by more slots in its beat takes one extra cycle, since the slots behind it are taken in the next cycle. A watermark or clear is taken at least two cycles after the watermark or clear ahead of it, and three after a clear, whatever slots lie between. A watermark that crosses more than eight panes takes up to 40 extra cycles while the top computes the new pane start. A watermark that crosses more than W panes closes W panes at once and clears, and the clear waits in each slice until its W sweeps are done, which the emit port bounds at 512 cycles a close with 1,024 live keys. Once each slice's 48 commands are held, ingest is refused for the rest of that time, about 4,000 cycles at W = 8 with every slot live. The top holds up to 32 commands for each slice in a queue that any ingest lane can fill, ahead of the slice's own input buffer of 16. A close or clear counts as one command in every slice. A slice takes one event per cycle outside a sweep and one every other cycle during a sweep. A close waits up to four cycles behind the last event, and a clear until the slice's pipeline is empty (see Slice ports). A slice whose share of the live keys is above an eighth therefore gains a backlog in each sweep, and once its 48 commands are held the ingest refuses beats until the backlog falls back. With hashed keys, no back-pressure, W = 8 and pane closes at least 1,024 beats apart, the engine takes four events every cycle for most key sets of 256 keys and of 1,024 keys with every slot live (Specification, section Throughput, gives the share of sets and the sets that refuse cycles). Over the key sets of chapter Command queues (1,000 sets of 256 keys, 200 of them also with repeated keys, and 200 sets of 1,024 keys, in runs of 32,768 beats with closes 1,024 or 4,096 beats apart) the command queue model finds at most 31 refused cycles after one close and at most 7 in a row. These are the figures of those sets alone, not a bound for every key set of that traffic.

Low ``m_axis_emit_tready`` fills the record buffers of the slices. Once a slice's buffer is full its sweep waits, events of keys that it has already stepped continue, and its command queue fills once an event needs a step that cannot run. Ingest then stops. Low ``m_axis_spill_tready`` stops a slice as soon as it has a tag miss that it cannot queue, and stops ingest at the next late or early event that the top cannot queue. No record is lost or duplicated under any back-pressure, and raising ready again resumes the engine from where it stopped.

Reset
-----

``rst_n`` must be held low for at least 16 cycles of ``clk``. Edges are counted as in Specification, section Reset: edge 0 is the first rising edge of ``clk`` that samples ``rst_n`` low, and N is the number of cycles for which it is held low, so edge N is the first that samples it high again. Reset clears every queue, buffer, pending close and live key, and sets the pane state as stated under Panes, watermarks and clear. SRAM contents are not cleared and never need to be. ``s_axis_ingest_tready``, ``m_axis_emit_tvalid`` and ``m_axis_spill_tvalid`` fall at edge 0 and stay low until at least edge N + 2, so no transfer takes place at edges 1 to N + 2. A transfer still takes place at edge 0, and an ingest beat taken there is discarded. ``s_axis_ingest_tready`` rises no later than edge N + 9. A beat offered in the first cycle after reset ends is held by the source until ``s_axis_ingest_tready`` rises, then taken and processed like any other. A reset in mid-traffic discards every record and spill that was not yet transferred.

Throughput and latency
----------------------

=====================================================  ==================================================================================
Figure                                                 Bound
=====================================================  ==================================================================================
events taken by the engine, hashed keys                four per cycle for most key sets, see above
events taken by a slice outside a sweep                one per cycle, for any key sequence
events taken by a slice during a sweep                 at least one every other cycle
sweep of one close, 128 live keys, emit ready 1 in 4   at most 300 cycles
records drained by the emit port                       one per cycle from each row of slices while that row has records of the open close waiting
=====================================================  ==================================================================================

A sweep is the time from the close command at the head of a slice's input buffer to its end marker. Closes that follow each other faster than the emit port drains their records are bounded by the emit port.

Slice ports
-----------

========================  =====  =========  ===============================================
Port                      Width  Direction  Function
========================  =====  =========  ===============================================
``clk``                   1      in         core clock
``rst_n``                 1      in         reset from the top's reset tree
``cmd_valid``             1      in         a command is on ``cmd_data``
``cmd_data``              63     in         the command
``cmd_credit``            1      out        one pulse for each command freed from the input buffer
``result_valid``          1      out        a record or end marker is on ``result_data``
``result_ready``          1      in         the top takes it
``result_data``           128    out        slice record or end marker
``spill_valid``           1      out        a tag miss is on ``spill_data``
``spill_ready``           1      in         the top takes it
``spill_data``            128    out        slice spill record
``scan_en``               1      in         scan shift enable
``scan_in``               4      in         scan chain inputs
``scan_out``              4      out        scan chain outputs
========================  =====  =========  ===============================================

Every slice output is driven from a register, and ``cmd_valid`` and ``cmd_data`` go into registers next to their pins, while ``result_ready`` and ``spill_ready`` steer the output stages directly. The slice registers ``rst_n`` once more before use. Its outputs are low from the second cycle in which ``rst_n`` is sampled low, and a command sent in the first cycle after reset is taken. The slice has an input buffer of 16 commands. After reset the top holds 16 credits for each slice, spends one for each command it sends, and gets one back for each ``cmd_credit`` pulse. A command is sent only with a credit, so ``cmd_valid`` never meets a full buffer.

=====  =======  ====================================================================
Type   Command  Fields of ``cmd_data`` (type in bits 1:0)
=====  =======  ====================================================================
1      event    slot in 8:2, tag in 46:9, value in 62:47
2      close    number of panes to close in 5:2 (1 to 8)
3      clear    window length W in 5:2 (1 to 8), sequence number of the new open pane in 17:6
=====  =======  ====================================================================

Type 0 is not sent, and a close never counts more than W panes. A close that would take the number of pending closes above W waits at the head of the input buffer until enough sweeps have ended. A clear waits until every pending close has been swept, its last record is queued and every write in flight has landed, then frees every slot and sets W. A watermark that crosses more than W panes reaches each slice as a close of W followed by a clear with the same W.

The slice's record and end marker:

==========  =======  ====================================================
Field       Bits     Value
==========  =======  ====================================================
slot        6:0      slot of the key
tag         44:7     tag of the key
sum         76:45    window sum, as in the record of the engine
count       92:77    window count, as in the record of the engine
maximum     108:93   window maximum
sequence    120:109  sequence number of the closed pane
overflow    121      0 in the base revision, the record's overflow bit in the ECO revision
marker      127      1 for the end marker of the sweep of close ``sequence``, with every other field 0
==========  =======  ====================================================

The slice's spill record has the slot in 6:0, the tag in 44:7, the value in 60:45 and the sequence number of its open pane in 72:61, with the other bits 0.

A slice's records and markers leave in the order in which its steps ran. For every close the slice sends exactly one end marker, after every record of that close except those of the exception under Emit framing, which can come earlier.

Requests that meet
------------------

The outcomes below hold at every distance in cycles, so a testbench can compare the ports with a model that handles one slot at a time in stream order.

====================================================  ===============================================================
Case                                                  Outcome
====================================================  ===============================================================
events to one key back to back, at any distance       each event sees the sum, count and maximum left by all earlier ones
two keys on one slot of one slice                     the first live key keeps the slot, the other is spilled as tag miss
an event and a sweep step on one slot                 the step for each pending close runs first, then the event
an event to a slot whose key is freed by a close      the slot is free for the event's key once that close is applied
a clear against events in flight                      events ahead of the clear count in the old run, later ones in the new
a clear right behind a watermark                      every record of that watermark's closes is emitted before the clear
a watermark crossing several panes                    each close in order, as if the watermarks had come one by one
more than W closes pending in a slice                 the next close command waits, and credits stop ingest
full slice input buffer                               the top's queue holds commands, then ingest stops
back-pressured emit or spill                          nothing is lost or reordered within a slice, the engine waits
65,536 events to one key in one pane                  base: count wraps to 0 and the sum modulo 2^32, the key stays live
65,536 events to one key in one pane, ECO revision    the pane count stays at 65,535, overflow is 1 while the pane is in the window, the key stays live
65,538 events of 65,535 to one key, ECO revision      the pane sum stays at 2^32 - 1 and the count at 65,535, overflow 1
a window past 65,535 events, no pane saturated, ECO   the record's count is 65,535 and its overflow bit 1, exact again once the window falls back
====================================================  ===============================================================
