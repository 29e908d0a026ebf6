Specification
=============

Amber-SWAG is the keyed sliding-window aggregation engine of the stream-offload ASIC. It takes events, watermarks and configuration packets on a 512-bit AXI4-Stream, keeps a sum, a count and a maximum per key over a window of one to eight panes, and emits one result record per live key each time a pane closes. It is built in ASAP7 for an 850 MHz clock (1,176 ps).

The engine is a top, ``swag``, over eight identical hardened slices, ``swag_slice``. The top decodes and hashes the ingest, steers events to the slices through a credit crossbar, turns watermarks into close commands, and merges the slices' records onto the 256-bit emit port and their tag misses onto the 128-bit spill port. Each slice holds 128 keys in 12 SRAM macros, so the engine places 96 macros. The slice count is fixed at eight by the key hash (Interface, section Key hash), which takes the slice from three hash bits.

The ports, the record fields and the outcome of every request are specified in the Interface chapter. This chapter says how the engine produces them.

The RTL is frozen at commit ef5b8f5 ("Reset the ingest buffer from the ingest's own reset and leave only the ready register on the reset pin"). From that commit on, an RTL change needs a reason from a run record, from the design review or from a failing test, and the slice ports keep the cycle behaviour of the frozen RTL (see ECO). One change has been made since, in simulation alone: every assertion waits for a reset of eight edges (design review, change 29), which leaves the synthesized netlists as they were.

The base revision's netlists are frozen at commit a229a55, whose clean rebuild passes sign-off at both levels and every own check (run record Clean rebuild 2). The base layouts that ``make`` rebuilds from that commit are the start of the ECO. Later commits change no base RTL, constraint or layout script, and a synthesis rerun on them gives both netlists byte for byte.

Function
--------

Event time is cut into panes of length L. The open pane starts at P and ends at P + L, holding the times P to P + L - 1, and the window of a close is the W panes that end with the closing one, W being 1 to 8. An event whose time falls in the open pane is added to its key's entry for that pane. Earlier events are spilled as late, later ones as early, and events of a key that cannot be stored are spilled as tag misses.

A watermark closes every pane whose end is at or before its time. For each close the engine emits, per live key, the sum, count and maximum of that key's events over the window, then marks the end of the close with ``tlast``. A key is live from its first event until W panes in a row have closed without an event to it. A clear starts a new run with a new W and L and forgets every key. It takes effect only after every close ahead of it has emitted its records.

Sum and count are running totals that add the closing pane and subtract the pane that leaves the window, the subtract-on-evict accumulator of the boxcar filter article (section The Actual Algorithm). The maximum cannot be subtracted, so it is kept as a pair of stacks (see Window maximum). In the base revision the pane sum and count wrap, modulo 2^32 and 2^16. The ECO revision saturates them and sets the record's overflow bit (see ECO).

Formats
-------

The ingest slot, emit record, spill record, slice command, slice record and slice spill layouts are given in Interface, sections Ingest slots, Keys and windows, Spill records and Slice ports. A command to a slice carries the slot, the tag and the value of an event, or the number of panes of a close, or the window length and sequence number of a clear. Records leave a slice with the slot and tag in place of the key, and the top inverts the hash to recover it.

Top
---

Units
~~~~~

=======================  ==================================================================================================
Unit                     Function
=======================  ==================================================================================================
ingest                   pin register, a two-beat skid buffer and the split of a beat into groups
key hash                 four lanes, one per slot, each the four xor-shift rounds of Interface, section Key hash
pane control             three stages, a credit count per command queue, and a divider for far watermarks
credit crossbar          one command queue of 32 entries per slice with four write ports, and a command port with 16 credits
late queue               two entries per ingest lane for the top's late and early records
result merge             two chains of four stages, one stage per slice, along the north and south bus strips
packer                   one item from each chain per emit beat, ``tkeep`` per half, ``tlast`` per close, hash inversion
spill merge              two chains like the result merge, each ending in a two-entry link, and a skid register at the port
reset tree               pin register, a register per region and a register per slice
=======================  ==================================================================================================

Ingest and crossbar
~~~~~~~~~~~~~~~~~~~

The pin register feeds a skid buffer of two beats, which is passed by while it is empty. ``s_axis_ingest_tready`` is registered, so it is raised only while the buffer could still take the beat in the pin register and the one that ready lets in. The buffer's head is split into groups of slots, and a group ends at its watermark or configuration slot. A control slot followed by more slots in its beat therefore costs one cycle, because the slots behind it form the next group. Every event is then classified against pane state that earlier groups have left in registers, which keeps the late and early compares off the path from a control slot into the queue writes (run record Top placement: the engine's long paths closed in the RTL).

Pane control keeps the boundaries P + iL for i = 1 to 9 in registers and compares a watermark with all of them at once. The odd multiples 3L, 5L, 7L and 9L are registered as well, so that each boundary is a single add of P and one multiple. The boundaries follow a change of P one cycle later and a change of L two cycles later. A watermark or clear therefore waits one cycle behind a watermark or clear ahead of it, and one cycle more behind a clear. A watermark that crosses nine panes or more waits for a restoring divider (one quotient bit per cycle) to give the new P and S, while the ingest waits. A watermark or clear acts on every event of later groups.

The first stage takes a group only when every slice's command queue has a credit for each of the group's writes to it, on top of the writes of the group ahead of it in the second stage. The pane control keeps one credit count per slice, registered together with the flags that tell whether it covers one to eight writes, so the hold of the first stage reads only those flags and the registered write counts of the second stage, and no adder. A write spends a credit, and the queue returns it from a register one cycle ahead of its pop, so the fill of the queues in the bus strips never reaches the hold of the first stage. A group moves on from classification only when the late queue has room for its spills. A late or early event goes to the late queue. Every other event becomes a command to the slice named by h[47:45]. A watermark becomes one close command broadcast to all slices, carrying the number of panes crossed (at most W). A watermark that crosses more than W panes becomes a close of W followed by a clear with the same W and the new sequence number. The later windows of such a watermark are empty for every key, so this clear frees exactly the keys that W more closes would have freed.

Each slice's command queue holds 32 commands in four interleaved banks of eight. A group's writes to the slice take consecutive entries in lane order from a rotating write bank, so any lane can fill any entry, and each bank takes its data from a 4:1 lane select, so every entry has one write source and synthesis gates its clock. The queue pops one command per cycle in arrival order. Release 1.0 gave each lane a bank of four entries, which refused a beat once six events of one lane went to one slice while its other banks had room (run record Engine throughput 1). The depth follows from the backlog that the traffic of Throughput leaves in front of a slice (Command queues). The command port in front of each slice keeps 16 credits, one per entry of the slice's input buffer. A command is sent only with a credit, and a ``cmd_credit`` pulse returns it two cycles later. A close that was split off a far watermark carries its following clear in bits that the slice never sees. The port pops the entry when it sends the close, keeps the clear in a register of its own and sends it with the next credit, ahead of the queue.

Result merge and emit framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's records and end markers enter its stage of a merge chain, which registers them at the slice boundary and adds the slice number. A stage passes its own items and those from upstream into a two-entry link, whose room is taken from its count, so that no ready path runs along the chain. After an item of its own slice, a stage passes as many upstream items as there are slices ahead of it in its chain before it takes its next own, while upstream items wait. With every slice of a chain backlogged, each slice therefore gets an equal share of the chain's items, a quarter at the chain's end. The north chain takes slices 0 to 3 and the south chain slices 4 to 7, both from west to east, and they end at the packer in the emit strip. The packer takes one item from each chain per beat, so a beat carries up to two records, inverts the hash of each and places a lone record in the low half.

A stage writes an item in every cycle in which its slice or its upstream stage offers one, so a chain passes one item a cycle while any of its slices has one waiting. The stage registers its slice ready from the upstream item that it will hold in the next cycle, which the upstream stage gives for both outcomes of the pop.

Framing is kept by holding the stages, not by sorting records. A stage forwards its slice's records until that slice's end marker for the current close has passed it, and then holds any later item of the slice. The packer counts the end markers. When all eight have arrived it sends the ``tlast`` beat, with the record it still holds or with none, and releases every stage for the next close. A record of a later close that a slice sends ahead of its end marker of the current close (a lagging key whose steps ran early, see Issue rules) therefore passes before the current ``tlast`` beat. Holding such a record behind the marker instead would deadlock, since the slice cannot send the marker until the record has left its buffer. Interface, section Emit framing, allows this order, and every record carries its sequence number.

The spill merge has the same two chains without the framing, and the same share. The engine bench checks the share over a spill storm of tag misses on slices 4, 5 and 6 alone, four a beat. A slice counts as backlogged while at least 24 of its tag misses have been taken at the ingest and not yet transferred at the spill port. At least 300 records must be transferred while all three are backlogged, and each slice's count must lie within 5% of a third of them. Each chain ends in a two-entry link beside the spill port, so the wire from the chain's last stage (beside slice 3 or 7) has a cycle of its own. The top's own late and early records arrive from the late queue in the ingest strip along the central channel into a third link. The late queue holds two credits for that link and gets each back one cycle after the link's pop, so no ready signal crosses the die. The port takes the three links round-robin. A skid register behind the spill port's output register keeps the record that ``m_axis_spill_tready`` refused, so the merge sees a registered ready and the ready pin loads only those two registers. The emit port has no skid register, and ``m_axis_emit_tready`` loads its output register directly.

Slice
-----

A slice takes at most one command per cycle from an input buffer of 16 commands. Events, close steps and clears share a pipeline of seven stages, E0 to E6. Sweep steps are generated inside the slice by a cursor, one per live key and close.

State in flops
~~~~~~~~~~~~~~

==================  ========================  ==============================================================================
State               Width                     Meaning
==================  ========================  ==============================================================================
``valid``           1 per slot                the slot holds a live key
``applied``         4 per slot                closes applied to the slot, modulo 16
``age``             4 per slot                closes since the key was allocated, saturating at W
``idle``            4 per slot                consecutive closed panes without an event, saturating at W
``hit_open``        1 per slot                an event has hit the slot's open pane
``taken``           4                         close commands taken, in panes, modulo 16
``swept``           4                         sweeps finished, modulo 16
``open_bank``       3                         pane bank of the open pane
``open_seq``        12                        sequence number of the open pane
``window``          4                         W
``needs_step``      128                       slots still to be stepped in the current sweep
``cursor_slot``     7                         first of them, the slot of the next sweep step
==================  ========================  ==============================================================================

The number of pending closes is ``taken`` - ``swept``, which is 0 to W. A slot's lag is ``taken`` - ``applied``, also 0 to W, so four bits modulo 16 are enough for both counts. The slot's open pane is in bank ``open_bank`` - lag, modulo 8. The count is kept in flops rather than as a pane pointer in the key-state macro, so that the issue stage knows a slot's lag before any SRAM read (Design review, case 20).

Memories
~~~~~~~~

======================  =====  =====  ==========================================
Macro                   Count  Ports  Use
======================  =====  =====  ==========================================
``fakeregfile_128x64``  8      1R1W   pane banks, pane n in bank n modulo 8
``fakeregfile_128x64``  1      1R1W   key state
``fakeram7_128x64``     1      1RW    window totals
``fakeram7_128x64``     2      1RW    front stack of suffix maxima
======================  =====  =====  ==========================================

Every macro is addressed by slot. The macros sit behind the wrappers ``sram_2p_128x64`` and ``sram_1p_128x64``. Their contents are never initialized. Reset and clear only change flops, and the age count decides which words are read as zero (see Fill rule).

=============================  ==========  ==================================================================
Word                           Bits        Field
=============================  ==========  ==================================================================
key state                      37:0        tag, h[44:7]
key state                      40:38       front-stack depth, 0 to 7
key state                      56:41       back-stack maximum
key state                      57          open-pane overflow, kept for the ECO and 0 in the base
key state                      63:58       reserved, 0
pane entry                     31:0        sum
pane entry                     47:32       count
pane entry                     63:48       maximum
window totals                  35:0        sum
window totals                  55:36       count
window totals                  63:56       saturated-pane mask, one bit per bank, for the ECO and 0 in the base
front stack, first macro       63:0        F[0] to F[3], F[i] in bits 16i + 15 to 16i
front stack, second macro      47:0        F[4] to F[6]
=============================  ==========  ==================================================================

The totals hold the W - 1 closed panes that stay in the window, so 36 and 20 bits never overflow for eight panes of 32 and 16 bits. In the base revision the record takes their low 32 and 16 bits, which wrap exactly as the panes do. The ECO revision's saturated fields are given under ECO.

Pipeline
~~~~~~~~

=====  ==================================================================  ==================================================================
Stage  Event                                                               Step
=====  ==================================================================  ==================================================================
E0     issue register                                                      issue register, ``applied`` + 1
E1     key state and the open pane's bank read                             key state, all eight banks, totals and both front-stack macros read
E2     SRAM data registered, older forwards pre-selected                   SRAM data registered, older forwards pre-selected
E3     hit, allocate or miss, pane combine into the result register        record, next totals, pop and push, counts
E4     write data registered, miss queued to the spill queue               totals written, record queued, suffix maxima over pairs and fours
E5     pane and key state written                                          new open pane written as zero, key state written, suffix maxima
E6                                                                         front stack written on a rebuild
=====  ==================================================================  ==================================================================

An event with no contention writes its pane in E5, six cycles from E0. The hit, allocate or miss decision in E3 compares the tag with the key state after forwarding. Whether the slot is valid comes from the ``valid`` flops, read and updated in operation order. An allocating event reads its pane as zero. A miss writes nothing.

The pane combine is the one single-cycle loop of the design. A second event to the same slot and bank reads the macro before the first event's write has landed. E3 therefore selects the result register of the operation one ahead when it wrote the same slot and bank, zero when that operation was a step whose zero write went to this bank, and the E2 data otherwise. It then adds the value to the 32-bit sum, increments the 16-bit count and compares the 16-bit maximum, and loads the result register, which feeds the select in the next cycle.

Every pane and key-state write in flight, from an event or a step (the step's zero write included), is forwarded to every later read of the same slot and bank whose address was sampled before the write landed. A write is applied in E5 and seen by reads issued after that cycle, so the writes in E4, E5 and E6 are forwarded into E2 and the one in E4 again into E3, up to four operations back. E2 takes the youngest match, keyed on slot, bank and write enable, so that the select in E3 has a single forwarded input. The closed panes that a step reads besides the closing one, and the totals and front stack, are not forwarded. The issue rules keep every write to them out of flight when a step reads them.

Issue rules
~~~~~~~~~~~

The issue stage picks, in each cycle, one of a command from the head of the input buffer, a step, or nothing.

=====================================  ===============================================================================
Operation                              Issued when
=====================================  ===============================================================================
step                                   only in cycles of one parity, and the record buffer has room for it counting records in flight
second step to one slot                the first step has written its totals (E4) and its front stack (E6)
step to a slot freed by a step ahead   issued, then dropped in E3 with no write and no record
event to a valid slot with lag > 0     never, that slot's steps are issued first, whatever the event's tag
event                                  the spill queue has room, counting misses in flight
close                                  ``taken`` - ``swept`` + the close's pane count <= W and no event is in E0 to E3
clear                                  no close is pending and the pipeline is empty
=====================================  ===============================================================================

Steps come in cycles of one parity so that a step's writes to the single-port totals (three cycles after the read) and front stack (five cycles after) fall in the other parity and never meet a read. Events take every cycle that a step leaves. A close is taken into ``taken`` at once, so events never wait behind it. It is held off while an event is in E0 to E3 because that event's pane was chosen from the close count at issue, and an allocation in E3 sets the slot's ``applied`` to ``taken``, which must still be that count. A close that would make more than W closes pending waits at the head of the input buffer, and the credits then stop the crossbar.

The cursor visits, in slot order, the slots that are valid and whose ``applied`` equals ``swept``, so a slot that has already taken this close's step out of order is skipped. It is a find-first over a registered vector of those slots, from which a slot drops out in the cycle of its step. When no slot is left it issues an end marker, which passes the pipeline like a step and is queued in the record buffer in E4, and ``swept`` advances. The vector needs two cycles to follow a change of the pending closes, so the cursor, the marker and a clear wait two cycles after each close, marker or clear.

The slot state of the head command and of the command behind it is looked up one cycle ahead, so events can issue in consecutive cycles. An event to a valid slot that lags is held at the head of the input buffer while that slot's steps are issued, whatever the event's tag, and these steps go ahead of the cursor's. The decision between hit, allocation and miss is then made against the slot as every earlier close has left it, which is what Interface, section Keys and windows, requires. These early steps queue their records ahead of the slice's end marker of the current sweep.

Step
~~~~

A step applies one close, of pane c, to one slot. It reads the key state, the closing pane (bank c mod 8), the oldest pane of the window (bank (c - W + 1) mod 8), the totals and the front stack, then:

1. Queues the record. Sum and count are totals + closing pane, with the totals read as zero at age 0. The maximum is the largest of the front-stack top, the back-stack maximum and the closing pane's maximum.
2. Writes the totals as totals + closing pane - oldest pane. The oldest pane reads as zero unless age >= W - 1.
3. Pops the front stack and pushes the closing maximum onto the back stack (the back-stack maximum becomes the larger of the two).
4. If the front stack is then empty, rebuilds it from the W - 1 panes c - W + 2 to c and empties the back stack. Panes older than the key read as zero.
5. Updates the counts. ``age`` adds 1 up to W. ``idle`` adds 1 if ``hit_open`` is clear and returns to 0 otherwise, and ``hit_open`` is cleared.
6. Frees the slot instead of queuing the record when ``idle`` reaches W. The window then holds no event.
7. Writes zero to the new open pane (bank (c + 1) mod 8). With W = 8 this is the oldest pane's bank, which the step has already read.

Fill rule
~~~~~~~~~

The age count plays the part of the fill flag of the boxcar filter article (section Reset). That filter pretends its memory is zero until it has been written once, so reset needs no memory initialization. Here the age of a key says which of its pane banks and which totals have been written since the key was allocated. Every pane older than the key reads as zero, the totals read as zero at age 0, and the oldest pane is subtracted only from age W - 1 on. No macro is written at a clear or when a slot is freed, and free slots need no visit.

A slot is freed by its idle count, not by a zero count, because 65,536 events in one pane wrap the count to zero in the base revision. ``hit_open`` records that an event reached the open pane, whatever its value.

The totals of one key over four closes, W = 2, with 5 in pane 0 and 7 in pane 1:

=====  ==========  ==========  ===========  =======  ======  ============  ==============
Close  Age before  Idle after  Totals read  Closing  Oldest  Record sum    Totals written
=====  ==========  ==========  ===========  =======  ======  ============  ==============
0      0           0           0 (age 0)    5        0       5             5
1      1           0           5            7        5       12            7
2      2           1           7            0        7       7             0
3      2           2           0            0        0       none          slot freed
=====  ==========  ==========  ===========  =======  ======  ============  ==============

Window maximum
~~~~~~~~~~~~~~

The window maximum uses two stacks. The front stack holds suffix maxima of the older panes of the window and shrinks by one per close. The back stack holds only the maximum of the panes pushed since the last rebuild. After a rebuild at the close of pane c, F[i] is the maximum of panes c - i to c, the depth is W - 1 and the top is F[depth - 1], the maximum of every pane that stays in the window. Each later close pops one entry, so the top always covers the older part of the window and the back-stack maximum the newer part. When the last entry is popped the stack is rebuilt from the banks, which a step reads in full anyway. With W = 1 and W = 2 every step rebuilds.

One key at W = 3, with pane maxima 9, 1, 2, 3 and 1 (the key is allocated in pane 0):

=====  ============  ===========  ============  =======  ===========================  =========================
Close  Front (top)   Back max     Closing max   Record   After pop and push           Rebuild
=====  ============  ===========  ============  =======  ===========================  =========================
0      empty         0            9             9        empty, back 9                F = 9, 9 (pane -1 is 0)
1      F[1] = 9      0            1             9        F[0] = 9, back 1
2      F[0] = 9      1            2             9        empty, back 2                F = 2, 2
3      F[1] = 2      0            3             3        F[0] = 2, back 3
4      F[0] = 2      3            1             3        empty, back 3                F = 1, 3
=====  ============  ===========  ============  =======  ===========================  =========================

The record at close 3 is 3, the maximum of panes 1 to 3. Without the empty back stack after the rebuild at close 2 it would have carried the 9 of pane 0.

Clear
~~~~~

A clear waits at the head of the input buffer until no close is pending and the pipeline is empty. The last step has then written its totals and front stack and queued its record, so a clear never discards a result that is due. It then clears every ``valid`` bit, sets W and ``open_seq`` from the command and ``open_bank`` to zero. ``taken`` and ``swept`` are equal at that point and keep their values. Nothing is written to a macro.

An allocating event writes the key state with its tag, an empty front stack and a zero back-stack maximum, sets ``applied`` to ``taken``, ``age`` and ``idle`` to zero and ``hit_open``. Reset leaves W = 1, ``open_bank`` and ``open_seq`` zero and every slot free, which is the state of a clear with W = 1 and sequence 0.

Buffers
~~~~~~~

The input buffer held eight commands until the sustained workload of the engine bench reached only 3.99 events per cycle with it. Sixteen commands, with 16 credits per slice at the top, take it to 4.00 (run record Cell counts and the slice count).

=================  =======  =============================================================================
Buffer             Entries  Notes
=================  =======  =============================================================================
input buffer       16       commands, one credit each, sized for the sustained workload
record buffer      64       records and end markers, in flops with a clock gate per entry, then the output register
spill queue        8        tag misses
=================  =======  =============================================================================

Reset
-----

``rst_n`` is synchronous and active low. The top registers it at the pin, then once more per region (ingest strip, emit strip, north strip, south strip) and once more per slice, and each slice registers it again at its own pin before fanning it out. Every queue, buffer, counter, credit count and valid bit is reset from its region's register. SRAM contents, and data registers whose meaning depends on a valid bit, are not reset. The ``tkeep`` and ``tlast`` bits of the emit port's output register are reset, so that no control output is unknown before the first emit beat.

Only the port registers take the pin itself as well as their region's reset: ``s_axis_ingest_tready``, ``m_axis_emit_tvalid``, ``m_axis_spill_tvalid``, and the ``tkeep`` and ``tlast`` bits of the emit port. They fall in the first cycle in which the pin is low. The ingest skid buffer takes the ingest region's reset, because the pin at the middle of the north edge is too far from the ingest on the west edge to reach its pointers in one cycle. A beat that is still in the buffer when the buffer's own reset acts is dropped. A registered copy of the pin was tried for the port registers and made them fall one edge late, which the engine testbench's reset runs fail (run record Top placement: the engine's long paths closed in the RTL).

With edge 0 the first clock edge that samples ``rst_n`` low and N the number of cycles for which it is held low, the levels are in reset at these edges:

==========================================================  =============  ============
Flops                                                       First edge     Last edge
==========================================================  =============  ============
port registers at the pins                                  0              N + 1
ingest, pane control, command queues and ports, merges      2              N + 1
slice logic                                                 4              N + 3
==========================================================  =============  ============

The minimum length follows from the handshakes between the top and the slices, which enter reset two cycles apart:

1. The last credit pulse or record that a slice launches before its reset is in its port register at edge 3 and is captured by the top at edge 4. The top must still be in reset at edge 4 to drop it, so N + 1 >= 4.
2. A command that the top launched before its reset leaves the top's port register at edge 1 at the latest and is in the slice's input buffer by edge 3, which the slice's reset clears at edge 4. This sets no further bound.
3. After reset the first command is on a slice's pins no earlier than after edge N + 8 (the ingest pin register, three pane-control stages, the command queue and the command port's register), four edges after the slice has left reset.

The tree and its handshakes therefore need three cycles, and the 16 cycles of Interface, section Reset, hold with a margin of 13 cycles for register levels that timing closure may add to the reset tree. Each such level delays the entry into and the exit from reset equally, so it adds one cycle to the need only where it stands between the top's logic and a slice. The benches hold ``rst_n`` low for 16 cycles, and their reset runs also start every slice register from a random value (run record Reset from a random start).

The slice's assertions, including the single-port check in ``sram_1p_128x64``, are enabled only while the pin is high and the slice's reset register has been released. At the first edges of a random start the reset register itself is random, and the assertions fired on state that the reset was about to clear.

Throughput
----------

With hashed keys each slice gets on average an eighth of the events, half an event per cycle at four offered. A slice takes one event per cycle outside a sweep and at least one every other cycle during a sweep, since steps take at most every other cycle, so the average alone leaves no margin. A slice that holds a share s of the live keys receives 4s events per cycle, its backlog grows by about 4s - 0.5 commands per cycle of its sweep and shrinks by 1 - 4s between sweeps, and bursts of the random hash add to both. Each slice's path holds 48 commands: 32 in its command queue in the top and 16 in its input buffer. The queue depth is the largest that the top's cell limit allows, and the backlog that the traffic below can leave is larger (chapter Command queues).

Four events in every cycle of the bench's window (Verification) are required for this traffic: W = 8, a key set of 256 keys or of 1,024 keys with one on every slot of every slice, drawn through the key hash, events drawn from the set at random so that back-to-back events to one key occur as the draw gives them, and pane closes at least 1,024 beats apart. The command queue model, calibrated on the RTL's refused cycles of release 1.0, finds that over 32,768 beats with closes 4,096 beats apart this holds for 989 of 1,000 random sets of 256 keys and 198 of 200 sets of 1,024 keys, and with closes 1,024 beats apart for 966 of the 256-key sets and 189 of the 1,024-key sets. The other sets refuse a few cycles near the end of the busiest slice's sweep. The worst, the 256-key set whose busiest slice holds 54 keys, takes 0.84 events per cycle in that slice and needs 61 commands in the top's queue. This remains a miss of the requirement, listed with its figures (run records Queue model 1 and Engine throughput 2). The backlog stays bounded for closes down to 512 beats apart with 256 keys and 768 beats apart with 1,024 keys, below which the sweeps or the emit port cannot keep up.

The longest sweep has 128 live keys. It takes 128 steps of two cycles, 256 cycles, plus the seven stages of the pipeline, plus whatever the last steps wait for room in the record buffer. The emit port drains two records per cycle, a quarter record per cycle per slice when all eight slices are busy, against half a record per cycle of steps. The buffer therefore gains a quarter record per cycle during the sweep, reaching 64 after about 256 cycles. Only the last few steps and the end marker wait, each for one drain, which with a slice's share of one drain in four cycles adds about 12 to 16 cycles. The estimate is about 280 cycles, and the slice bench measured 284 on the frozen RTL with 128 live keys and its result output ready one cycle in four (run record Slice sign-off 3: the frozen RTL). With a 4-entry buffer the same sweep would take about 500 cycles, so 64 entries are kept in flops.

A close of 1,024 live keys takes 512 cycles to drain through the emit port. Closes that follow each other faster than that are bounded by the emit port and not by the slices, as Interface, section Throughput and latency, states.

The slice bench reports ``events_per_cycle``, ``sweep_events_per_cycle`` and ``sweep_cycles``, and the engine bench's sustained workload reports ``events_per_cycle``. Their results stand in the README's table of targets.

Clocking
--------

There is one clock, ``clk``. It enters at the middle of the north edge of the top, runs down to the central channel and feeds a balanced tree there. Insertion delay from the top port to every flop and SRAM clock pin is at most 595 ps, and skew at most 100 ps, measured flat through the top and the slices. The parser and the egress DMA beside the engine balance their own trees to this insertion, and there is no retiming register at the engine's ports.

The slices are identical, so their internal insertion delays are equal. The top's tree balances its own flops and the eight slice clock pins against that delay, so that a top flop sees the same insertion as a slice flop. The slice's tree is built first, and its measured insertion sets the target of the top's tree at the slice pins.

The slice's tree is built of SLVT ``BUFx12f`` cells in clusters of up to 40 sinks over 40 um, six levels deep. The macros' 21 clock pins are taken off the net while the tree is built and then each gets a buffer of its own, fed from the net that feeds the nearest leaf buffer, because a macro clock pin loads as much as a whole leaf of flops (run record Slice clock tree 1: macro clocks and tree cells). On the routed slice the arrivals from its ``clk`` pin are 196.2 to 240.1 ps at SS and 120.0 to 147.3 ps at FF (run record Top clock tree 1: a register tree per region, balanced at the root).

The top's tree starts at a trunk buffer under the ``clk`` pin, which drives one span down the channel between the second and third slice columns to a root in the central channel. From the root a branch buffer between each pair of slice columns feeds a tap at each column, and the tap drives the clock pins of the north and south slice across the channel. The top's own registers are cut into twelve regions: the north and south strips at the middle of each channel between slice columns, and the central channel, the ingest strip and the emit strip. Each region has its own tree from a root midway along the spread of its sinks, fed along the channel with a repeater every 110 um (run record Top clock tree 2: a clock region per slice column). Every branch except the latest is padded with tree buffers beside the root until the mean arrival at its sinks equals the slice pins' arrival plus the slice's own mean insertion, to within 8 ps.

After the clock tree on the placed top the flat insertion is 436.9 to 483.3 ps at SS, with 46.4 ps of skew, and 291.3 to 352.8 ps at FF, with 61.5 ps of skew (run record Top clock tree 2: a clock region per slice column). On the global routes the slice clock pins arrive later with every full route, and after the branches were balanced again on the routed wires the flat insertion is 497.3 to 575.3 ps at SS with 78.1 ps of skew, and at most 394.1 ps at FF with 58.9 ps of skew, 19.7 ps under the 595 ps cap. The top's strip flops that face a slice must in addition stay within 30 ps of that slice's mean arrival, the window that the slice port budgets assume, which is not yet measured. These figures rest on estimated or globally routed wires. The insertion and skew of the detailed-routed top, read flat by the project's clock check, stand in the README's table of targets.

Clock gates are ``ICGx*`` cells. The record buffer instantiates one per entry through the ``clock_gate`` wrapper, and synthesis infers the others from register enables of eight bits or more, 279 in all in the slice (run record Slice placement 1).

Scan
----

Every flop is a scan flop (``SDFH*``, with QN output and no asynchronous reset). A slice has four chains and the top eight. Top chain j runs from ``scan_in[j]`` through the top flops nearest slice j, then through the four chains of slice j in series, to ``scan_out[j]``. The chains are stitched by location after global placement, each slice's into four chains and the top's flops into eight segments of equal length. On the routed slice the chains hold 3,401 or 3,402 flops, and on the routed top the top chains, each through its slice's four, hold 15,851 or 15,852 flops (run record Scan shift through every chain). The test enable of every clock gate is driven by ``scan_en``, which is low in functional mode. Shift runs at 100 MHz, so one full shift of a top chain takes 159 us.

Floorplan
---------

Slice outline and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The slice is near-square at 54% utilization, where utilization is (standard cells + macros) / core area. The 12 macros take 3,611 um^2:

============================  =========================  =====  ============
Macro                         Size                       Count  Area
============================  =========================  =====  ============
``fakeregfile_128x64``        8.36 x 33.6 um             9      2,528 um^2
``fakeram7_128x64``           16.72 x 21.6 um            3      1,083 um^2
============================  =========================  =====  ============

The core area is (standard cells + macros) / 0.54, and the side is its square root, but at least the height of a column of three pane banks (100.8 um plus a 1 um halo at each end). The standard cells are counted after the scan swap, with 5% added for what placement inserts (port buffers, the reset and ``scan_en`` trees, repair). The flow computes this from the synthesized netlist at every run. The first committed RTL (run record Slice placement 2: 31,207 cells, 13,094 of them flops) gave:

.. code-block:: text

   core = (6,758 um2 x 1.05 + 3,612 um2) / 0.54 = 19,830 um2, 140.9 um square

The core is rounded up to whole rows (0.27 um) and sites (0.054 um), and a margin of 1.08 um lies between core and die. That slice placed at 53.8%, against 54.0% for the first netlist (run records Slice placement 1 and 2), so the 5% allowance stands. The flops are about twice the early estimate, because the record buffer alone holds 64 entries of 123 bits, and the outline grew with them from the 130 um first expected.

The 16-command input buffer added about 900 cells. With it the core is 20,408 um^2, 142.88 x 142.83 um, in a die of 145.04 x 144.99 um, and the routed slice of the frozen RTL, with its clock tree, hold buffers and repair, fills 57.2% of the core (run records Slice sign-off 3: the frozen RTL and Top placement: the engine's long paths closed in the RTL).

Every macro has its pins on its west edge, on M4, and its M4 supply stripes run horizontally. Only R0 and MY keep both, so the macros stand in two-deep columns along the west and east edges, at the top of the core:

==============  ============  ===========  ===================================================
Column          Orientation   Pins face    Macros, north to south
==============  ============  ===========  ===================================================
west outer      MY            east         pane banks 0, 1, 2
west inner      MY            east         key state, pane banks 3, 4
east inner      R0            west         pane banks 5, 6, 7
east outer      R0            west         window totals, front stack 0, front stack 1
==============  ============  ===========  ===================================================

Each outer column's pins face a pin channel before the inner column, and the inner columns face the logic. The macros are then moved by less than one track for the router. Each is moved down until its M4 pins lie on M4 tracks, stacked macros stand four M4 tracks (0.192 um) apart, and every column is moved towards the middle of the core until its pins lie midway between two M5 tracks (run record Slice route 1: macro pin access). Each inner column is placed from where its outer column landed. The channel is set to 4.95 um, which the snap to the 48 nm M5 tracks builds at 4.98 um on both sides and which keeps the column positions that routed without markers. A setting of 5.0 um moved both inner columns one M5 track, and the router then left 22 markers at the pins of the east inner column (run record Slice sign-off 3: the frozen RTL). The key state is the first macro that an event reads, so it stands at the north end of the west inner column next to the command pins. The pane banks stand nearest the combine logic, and the totals and front stacks, which only steps use, next to the result and spill pins at the north-east. Rows stop 1 um short of every macro, which keeps cells off the macro pins.

The channel is sized for hold buffers. The macros' inputs need about 50 ps of hold at every corner, up to five buffers per input. A register file has 80 timed inputs, so five ``BUFx2`` cells on each take 29 um^2, against the 100 um^2 of rows that a channel holds beside one register file (3 um of rows over 33.6 um). A single-port macro needs 27 um^2 of its 65 um^2. Row pieces in a channel are shorter than 14 um, so the tap cell serves as the endcap and each piece has a tap at both ends. Taps stand 30 um apart in each row, and every row ends in one.

The command pins are on the north edge above the key state, the result and spill pins on the north edge to the east, the scan pins between them, and ``clk``, ``rst_n`` and ``scan_en`` in the middle of the south edge. The slice routes signals on M2 to M6. Its supply pins are the M6 straps.

Top outline and pins
~~~~~~~~~~~~~~~~~~~~

The top is a 2:1 rectangle. The slices stand in two rows of four, about 10 um apart within a row, with a central channel of 11.88 um between the rows (the limit is 12 um). The north row is placed R0 and the south row MX, so every slice's data pins face its bus strip and its clock pin faces the central channel. Slices block M1 to M6, and the top routes horizontally only on M2, M4 and M6, so no east-west wire crosses a slice. All east-west wiring and the top's logic lie in 30 um bus strips along the north and south edges, fed from the ingest strip on the west edge (ingest, hash, pane control, crossbar) and draining into the emit strip on the east edge (packer, spill merge). For square slices of side S the height is 2 x 29.97 + 2S + 11.88 um and the width twice that, which leaves 4S + 143.64 - (4S + 30) = 113.64 um of width for the ingest and emit strips whatever S is. They are split evenly. The central channel was widened from 10 um to relieve its congestion and is cut to whole rows (11.88 um), since the nearest row gave 12.15 um, above the limit (run record Top placement: queue fences, the central channel and port registers). With the slice of 145.04 x 144.99 um the top measures 723.60 x 361.80 um, with ingest and emit strips of 56.71 um, channels of about 10 um within the rows and bus strips of 29.97 um (run record Top placement: the engine's long paths closed in the RTL). The views of the earlier placed slice (143.91 um square) gave 719.28 x 359.64 um.

The strips were sized from the wires that cross them at the busiest slice column. The estimate counted the crossbar's command lanes (about 280 wires), the result chain (131) and the spill chain (131), about 540 wires, against 31 usable horizontal tracks per micrometre (Design review, case 12). The global route of the first top placement found at most 626 wires on 1,869 horizontal tracks (33.5%) in the north strip at the second slice column (run record Top placement on the placed slice). With the port registers at their pins the strips are at most 35% full where they pass the slices, and the central channel is the busiest part of the die, 55 to 62% full where it passes the first three slice columns. The latest placement leaves one track of overflow there (run records Top placement: queue fences, the central channel and port registers and Top placement: the engine's long paths closed in the RTL). Each slice's command queue was tried in a placement region beside its slice and made the routed demand 2.5 times larger, because a queue's four 63-bit write ports come from the ingest strip, so the queues stay where placement puts them. With the 32-entry queues of release 1.1 global placement put a queue of the south row into the central channel and overflowed its tracks, so a soft blockage keeps global placement out of the channel, and the pane control's credit counts and the drivers of its write buses to the queues are held at the east side of the ingest strip, so that each bus crosses the die once (run record Top placement 4).

``s_axis_ingest_*`` pins are on the west edge, between the strips. ``m_axis_emit_*`` and ``m_axis_spill_*`` pins are on the east edge, emit to the north. ``clk`` is in the middle of the north edge on M7, with ``rst_n`` and ``scan_en`` beside it, and each chain's scan pins face its slice. The top routes signals on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only power.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

=====  ==============================================  ========================================
Level  Layer                                           Use
=====  ==============================================  ========================================
slice  M1, M2, 0.018 um, on every row                  cell rails
slice  M5, 0.12 um, 2.16 um pitch (1.08 um on macros)  straps, joined to the macros' M4 stripes
slice  M6, 0.288 um, 4.32 um pitch                     straps and supply pins
top    M1, M2                                          cell rails in the strips and channels
top    M5, 0.216 um, 2.16 um pitch                     straps in the strips and channels
top    M6, 0.288 um, 5.4 um pitch                      straps in the strips and channels
top    M7, 0.544 um, 5.4 um pitch                      straps, joined to the slices' M6 pins
top    M8, M9, 1.6 um, 5.4 um pitch                    power only, fed from the bumps
=====  ==============================================  ========================================

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 0.5% inside a slice, measured from its M6 pins, and 2.5% at the top, measured from the bumps. Sign-off counts every SRAM macro at its own Liberty power plus 3 mW, and the 3 mW make 36 mW per slice and 288 mW for the engine. Bumps stand 40 um apart on each rail, the VSS bumps offset from the VDD bumps by half that pitch in both directions. Each bump feeds the drop analysis on every M9 strap of its rail under its 16 um pad, up to three straps 5.4 um apart, at three points 6 um apart along each strap (the pad's centre line and 2 um inside its two edges). A bump thus has up to nine points. The first VDD bump, for example, has points at x 15.93, 21.33 and 26.73 um, each at y 14.9, 20.9 and 26.9 um.

In sign-off's power report the macros take 85.7 of the slice's 94.0 mW, about nine tenths (run record Slice sign-off 3: the frozen RTL), so most of the slice's current leaves the grid through the macros' own M4 stripes. The M5 straps over the macros are therefore twice as dense as over the cells. The first estimate on the placed slice, with the typical corner and a toggle rate of 0.1, gave 0.31% on VDD and 0.39% on VSS against the 0.5% share (run record Slice grid 1). Sign-off's drop check on the routed slice read 0.34% with the 16-command input buffer and 0.22% on the frozen RTL (run records Slice sign-off 2: SIGNOFF PASS and Slice sign-off 3: the frozen RTL). Both rest on the 3 mW per macro and the typical-only SRAM views, so they are estimates.

At the top the drop sits on the cells in the strips and channels, which reach the grid through the 18 nm M1 and M2 rails. With M5 and M6 straps 10.8 um apart a first estimate (75 mW per slice, the top's cells at an input activity of 0.2, about 0.66 W in all) read 4.66% on VDD. Straps at 2.16 um on M5 and 5.4 um on M6 brought it to 1.13% on VDD and 1.23% on VSS against the 2.5% share (run record Top supply grid against an early drop estimate). M5 is vertical, so the denser straps take no horizontal track from the strips. The wider central channel and the port registers at their pins drew large buffers into the channel and took the estimate to 2.67% on VDD. The M5 straps were then widened to 0.216 um, since a denser M5 would put more via stacks across the M3 and M4 buses, and the M7 pitch was halved. A fresh placement then read 1.39% on VDD and 1.61% on VSS (run record Top supply grid, second pass). These are estimates on the placed top without extracted wires. The drop that sign-off's check reads on the routed slice and top stands in the README's table of targets.

Slice port budgets
------------------

Every slice port is registered inside the slice next to its pin, and the top registers the other side in the bus strip beside the slice's north edge. A path across the boundary thus has one flop, one buffer and a few micrometres of wire outside the slice. The slice constraints give the outside exactly that share, counted from the mean clock arrival at the slice's registers, and leave the rest of the period to the slice. The sums use the RVT cells at SS with about 1 fF of load (run record Slice port budgets):

=====================================================  =========  ==========
Share outside the slice                                Input, ps  Output, ps
=====================================================  =========  ==========
top flop, clock to output (``DFFHQNx2_ASAP7_75t_R``)   83
top buffer (``BUFx4_ASAP7_75t_R``)                     47         47
5 um of M4 or M5 wire                                  2          2
setup of the top's capture flop                                   10
5% late derate on the cells and wire                   7          3
clock skew against the slice's mean arrival            30         30
sum                                                    169        92
budget in the constraints                              200        120
=====================================================  =========  ==========

The skew allowance is the sign-off window for registers on port paths on ASAP7 (30 ps from the mean arrival), which the top's tree must hold for its strip flops against the slice's clock pin. With 35 ps of setup uncertainty the slice keeps 941 ps from an input pin to its first register and 1,021 ps from its clock to an output pin. The minimum delays are 0 ps, so the slice meets hold at its own pins whatever the top launches. In shift mode every port has a quarter of the 10 ns period. The budgets are checked against the top's routed wires once the top has been routed.

ECO
---

The ECO revision saturates the pane sum and count at their largest values instead of wrapping, and sets the overflow bit of the record when a value that the record covers went past its field. It is built as a change of the frozen slice (about 110 gates, some on the pane-combine loop) and leaves the top as it is, since the top passes the record's bits 121:45 to the emit record's bits 124:48 unchanged. The base revision already reserves the state that the ECO needs, so the ECO adds no macro bit and no port. Interface, section Saturation in the ECO revision, gives the outcome at the ports.

Pane
~~~~

An event adds its value to the pane sum and 1 to the pane count as before, but a result above 2^32 - 1 or 65,535 is replaced by that largest value. A pane count of 65,535 therefore takes one more event with its count unchanged, and the sum then goes on adding until it reaches 2^32 - 1. The maximum never saturates. The pane's overflow flag is set by the event that finds the count at 65,535. The sum needs no test of its own: 65,535 values of at most 65,535 stay below 2^32 - 1, so a pane sum can pass its largest value only after 65,538 events, when the count has already stopped. A pane that reaches 65,535 events exactly, with none lost, keeps the flag clear.

The pane entry has no spare bit, so the open pane's flag is kept in key-state bit 57. An allocating event writes it as 0. In the base revision only allocations and steps write the key state. In the ECO revision every event that hits writes it too: the whole word as the E2 and E3 forwards give it (the same select that gives the tag, so that a step's new depth and back-stack maximum one to four operations ahead are kept), with bit 57 set to the count test. The flag needs no OR with its earlier value: once a pane's count has stopped at 65,535 every later event finds it there and sets the flag again. The data is registered in E4 and written in E5, as for an allocation. A step reads the flag as the key-state macro gives it, since a step follows every event to its slot by at least five cycles (see below), so the forwarding paths carry bits 56:0 only.

The loop keeps the added gates off its path. The result register holds the 32-bit sum as added and one sticky bit, the sum's carry out ORed with the sticky bit of the pane that was selected. The largest value replaces the sum on the E4 write data, from which the E2 forwards and the macro take it, and not in E3. A sum already at 2^32 - 1 stays there under any later add, so a pane that took the sticky path once is written as 2^32 - 1 from then on. The count's test for 65,535 runs beside the 16-bit increment and holds the count. In E3 the loop thus gains one OR gate on the carry and a hold on the count.

Step
~~~~

The window totals keep the exact sum of the stored pane values, saturated ones included, so a saturated pane adds its largest values when it enters the totals and subtracts the same values when it leaves. Their 36 and 20 bits hold eight saturated panes. Bits 63:56 of the totals word hold a mask with one bit per pane bank, set for each closed pane of the window whose flag was set. The mask is read as zero at age 0, like the totals. A step that closes pane c, with flag f read from the key state:

1. Sets the record's sum and count to the totals plus the closing pane, each replaced by its largest value when it does not fit 32 or 16 bits.
2. Sets the record's overflow bit when f is set, when any mask bit is set, or when the count in step 1 did not fit. The sum can not exceed 2^32 - 1 on its own: with no pane flagged and at most 65,535 events in the window, the window sum is at most 65,535 x 65,535.
3. Writes the mask with bit c mod 8 set to f, and then bit (c - W + 1) mod 8 cleared. With W = 1 both are the same bit, so the mask stays zero. Before age W - 1 the oldest pane is older than the key and its bit is already clear, so the clear needs no age test.
4. Writes key-state bit 57 as 0, since the new open pane holds no event.

A step reads the flag without forwarding from an event: a close waits until no event is in E0 to E3, so a step follows any event to its slot by at least five cycles, by when the event's key-state write has landed.

The record keeps the low 32 and 16 bits in E3, as in the base revision, because its path from the totals adder into E4 leaves no room for the test (run record ECO layout 1). Beside the record, E4 registers whether the count fits and the sum's top bits: the totals' bits 35:32 as one OR, and bit 31 of both operands. The sum's carry out then follows from those two bits and the record's own bit 31, and each field takes its largest value on the record buffer's write data. An end marker takes neither.

The mask then holds exactly the flags of the W - 1 closed panes in the totals. A bank of a pane older than the key never has its bit set, because the mask starts from zero at the key's first step. The maximum, the stacks, the counts and the freeing rule are as in the base revision. An end marker carries overflow 0.

A clear writes no macro, as in the base revision. A key allocated after it writes bit 57 as 0, and its age of 0 reads the totals and the mask as zero, so no flag of the earlier run reaches its records. A slot freed by its idle count and allocated again behaves the same way.

The change by unit, with the cells estimated before synthesis. The frozen netlist already holds the record buffer's bit-121 column with its read select and the key-state bit-57 registers in E4 and E5, since synthesis keeps every register, so the ECO drives their inputs and adds no column.

============================================  ================================================  ================================================  =====
Unit                                          Base revision                                     ECO revision                                      Cells
============================================  ================================================  ================================================  =====
pane combine (E3, the loop)                   wrapping add and increment                        sticky carry, count hold, flag OR                 25
pane write data (E4)                          the combined pane                                 sum replaced by 2^32 - 1 when sticky              35
key-state write data (registered in E4)       allocations and steps                             every hit as well, the forwarded word, bit 57     25
step datapath (E3)                            record fields take the low 32 and 16 bits         overflow bit, count fit, mask update              37
mask registers (E3 read, E4 write)            none                                              16 flops                                          16
record (registered in E4)                     bit 121 written as 0                              overflow bit                                      2
record fit (E4, record buffer write data)     none                                              4 flops, largest values on the write data         60
============================================  ================================================  ================================================  =====

That is about 200 cells, more than the requirements' 110 gates, against the limit of 300 added or moved per slice. The hold buffers that the new paths need and the cells that legalization moves count against the rest. The record's saturation behind E4 adds four registers and takes the place of the E3 test. The new flops are scan flops, stitched into the nearest chain of the slice, which changes that chain's length. The scan shift simulation is run again on the ECO revision.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The revision is chosen when the slice is built. Nothing at the ports tells it, so the testbenches and the reference model take it as a setting (``+revision=eco``), and only the records' sum, count and overflow bit differ.

The sustained workload never saturates: it sends 32,768 events in all, so no pane or window holds 65,536 of them, and their sum stays below 2^32 - 1. Its port traces on the ECO revision are therefore compared with those of the frozen base RTL, and a saturating workload is compared with the model of the ECO revision.

The ECO is a script on the frozen routed slice database, with the RTL change as a patch applied to a copy. The clock tree, the outlines and the pins stay as they are, and at most 300 cells are added or moved per slice. The placement density beside the combine and sweep logic is kept low enough to take the added cells. Both revisions are signed off at both levels with the same targets.

The script takes the patched slice's synthesized netlist into the routed database in these steps:

1. The patched netlist gets the base's scan flops and chain order, its clock gates the names of the base gates that clock the same registers, and the record buffer the base's write data.
2. The router's netlist update gives registers, macros and ports the patched netlist's signals and keeps every cell that still serves.
3. Each bit of the record's sum and count is forced to one when its field saturates: at the inverters at the roots of its write-data trees, each of which becomes a NAND with the field's inverted saturation where the NAND fits in the inverter's own place, or else by one AND of the bit and the field's fit ahead of its untouched inverters. The trees stay as they are, and each field's fit reaches its gates through a few buffers.
4. Each new gate, and each base gate beside the new logic where the other form fits in its own place, takes the form among itself, its complement and its dual on inverted inputs that needs the fewest inverters; registers keep the polarity that the RTL gives them. Base cells that the update changed go back to their own places where they fit.
5. A new clock gate takes its clock two levels above its registers' leaf, so that it adds no skew at the leaves. The saturation ECO adds none: the patch writes the hold of key-state bits 38 to 56, when a hit writes back the word that they hold, into each bit's data path as an AND-OR of the step's value, the word one ahead and the word read, so those base registers stay on their clock leaves.
6. New flops follow the nearest base flop in its chain; those that feed a memory take the memory's own clock. New cells go to the nearest free sites, and the change is routed, timed on extracted wires and repaired. A router marker fails the stage.
7. The base fillers come back where they still fit, under their own names.

The top of the ECO revision is the base top's routed layout around the ECO slice, so only its GDS and its timing views are built again.

Any restructuring during closure keeps the slice ports cycle-exact with the RTL frozen at the start of closure. A comparison of the port traces of both over the sustained workload shows it.

Verification
------------

The slice testbench and the engine testbench check the ports against the reference model. Their runs are listed, with their arguments, in the design descriptions of the two levels. Both are run by sign-off's bench and gate-level groups, and CI runs each level's bench, coverage and mutant checks.

The engine bench measures ``events_per_cycle`` over a window that opens in the first cycle in which a beat is offered after the configuration beat and closes in the cycle in which the last beat is taken. The figure is the number of event and watermark slots taken in the window over the number of cycles of the window in which a beat is offered, printed with four decimals. A watermark slot counts as an event, since it takes an ingest slot as an event does. The sustained workload (8,192 beats at W = 8 from 256 hashed keys, a close every 1,024 beats, 16 idle cycles after its configuration beat) fills every slot of the window, so the figure is 4.0000 exactly when no cycle of the window is refused, and the run fails on any refused cycle. The long runs (``make engine-throughput-long``, outside CI) take 32,768 beats at the same close interval from four key sets: the sustained workload's own, 1,024 keys with one on every slot, and the 256-key sets of seeds 1 to 1,000 whose busiest slice holds the most keys (seed 949, 54 keys) and the fewest (seed 71, 34 keys).

==============================  ====================================  ========================================================
Check                           Result                                Run record
==============================  ====================================  ========================================================
slice bench, 11 runs, RTL       pass                                  Clean rebuild 1
slice bench, gate level         pass                                  Clean rebuild 1
slice coverage and mutants      pass                                  Clean rebuild 1
slice netlists against the RTL  equivalent                            Clean rebuild 1
slice faults of the loop        7 of 7 fail the bench                 Slice faults 1
engine bench, 12 runs, RTL      pass, workload 4.00 events per cycle  Clean rebuild 1
engine bench, gate level        pass                                  Clean rebuild 1
engine coverage and mutants     pass                                  Clean rebuild 1
top netlists against the RTL    equivalent, slices' scan inputs held  Clean rebuild 1
long workload, four times over  3.99 events per cycle, a miss         Engine throughput 1
port traces against frozen RTL  match, netlists and current RTL       Trace comparison 1
reset runs from a random start  pass, slice 4 seeds, engine 8 runs    Reset from a random start
==============================  ====================================  ========================================================

The slice's twelfth run, ``reuse_tag`` (slots freed and taken by a key with another tag), was added after that rebuild and passes in the sign-off command's bench check. The slice's three surviving mutants are proved equal to the RTL at the slice's ports, the inverted idle count bit in both modes and the other two in functional mode only (run record Surviving mutants of the slice testbench). Of the engine's four, two are proved equal at the slice's ports, and two change only outcomes that the interface leaves free (run record Engine mutants 1). The engine runs of the reset check from a random start now start the whole engine at random. The top's equivalence checks hold the slices' scan inputs at 0 beside ``scan_en``, since the layout stitches them into the top's chains; the chains themselves rest on the scan shift simulation.

The project's own checks cover what the sign-off command does not measure:

=====================================  ========================================  ===============================================
Check                                  Status                                    Run record
=====================================  ========================================  ===============================================
SLVT share                             pass at both levels and for the engine    SLVT share of the slice, the top and the engine
no unknown control output after reset  pass at both levels, RTL and netlists     Unknown control outputs after reset
scan shift through every chain         pass at both levels                       Scan shift through every chain
clock insertion and skew               pass, both routed levels read flat        Clean rebuild 5
flat timing across the hierarchy       pass, both modes at SS and FF             Flat timing across the hierarchy
=====================================  ========================================  ===============================================

The reset check first failed at the engine on ``m_axis_emit_tkeep`` and ``m_axis_emit_tlast``, which were unknown until the first emit beat. Those bits are now reset (see Reset), and the check passes. The clock check and the flat timing check read both routed levels flat, the slices with their own parasitics. Flat timing first failed (setup -22.2 ps, hold -24.7 ps), and passes since the top's timing ECO (run record Top ECO 1). The clock check passes on the layouts of release 1.1 (run record Clean rebuild 5). The SLVT share is counted on both routed levels.

Targets
-------

Timing targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup and 8 ps of hold uncertainty, and hold is also met at the fast corner. The port budgets are those of Integration, section Port timing. The measured result of each target, with its run record, stands in the README's table of targets for each release.

====================================  =====================================
Target                                Limit
====================================  =====================================
core clock, slice                     1,176 ps, setup at SS
core clock, top                       1,176 ps, setup at SS
hold, slice                           met at SS and FF
hold, top                             met at SS and FF
scan shift clock                      100 MHz
clock insertion, top port to any pin  at most 595 ps
clock skew                            at most 100 ps
slice port register skew              30 ps from the mean arrival
SLVT cells                            at most 25%
slice outline                         near-square, 54%, M1 to M6
top outline                           2:1, channels at most 12 um, M1 to M7
static IR drop, slice                 0.5%
static IR drop, top                   2.5%
engine events per cycle               4
engine events per cycle, long runs    4
slice events per cycle                1.0
slice events per cycle in a sweep     at least 0.5
slice sweep length                    at most 300 cycles
ECO cells added or moved per slice    at most 300
====================================  =====================================

The scan shift clock is judged by sign-off's timing of both levels in shift mode, and the project's own scan shift simulation runs every chain of both routed levels. The slice port register skew is judged by sign-off's clock check of the slice. The flat clock figures come from the project's clock check on both routed levels read flat, to every flop and SRAM clock pin.

The SRAM macros have a typical-only timing view (clock to output 218 ps, setup and hold 50 ps), so they are timed with a 10% derate, and every timing figure on a path through them is an estimate.
