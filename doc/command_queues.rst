Command queues
==============

Each slice has a command queue in the top, between stage 2 of the pane control and the slice's command port. Release 1.1 makes it a single queue of 32 commands that any ingest lane can fill, in place of the four lane banks of four commands of release 1.0. The queue is built as four interleaved banks of eight entries. The commands that one group writes to the slice go into consecutive entries in lane order, so the banks are written in rotation and the queue pops in stream order without a separate order queue. Stage 1 keeps one credit count per slice and takes a group when the count, less the writes of the group in stage 2, covers every command that the group writes to that slice.

A command takes these steps, cycle by cycle, and no other group is in flight between the check and the debit:

=====  ==========================================================================================
Cycle  Step
=====  ==========================================================================================
t      stage 1 checks each slice's credits against its own writes plus those of the group in stage 2
t + 1  stage 2's registers write the group into the queues, and the counts are debited at the end
t + 2  the entry can be at the head; the port pops it when it has a credit for the slice
pop    the credit goes back to the count a cycle ahead of the pop, or at it for a group written
       into an emptying queue, and the next check sees it
=====  ==========================================================================================

The check counts every event of a slice in stage 1, including late and early events, which only makes it wait longer. The debit counts the writes that stage 2 makes, which leave out late and early events, while a close and its clear from a far watermark share one entry: the port pops the entry with the close and keeps the clear in a register of its own.

Together with the 16 commands of the slice's input buffer, a slice's path then holds 48 commands. That is less than the worst backlog of the planned traffic, which needs 61 commands in the top's queue alone. The queue that covers every planned set does not fit the top's cell limit, so 32 entries is the largest organisation that fits with a margin, and the remaining refusals are listed below as a miss.

Why a slice backs up
--------------------

A slice takes one command per cycle outside a sweep and one every other cycle during a sweep (Specification, section Issue rules). A sweep takes about two cycles per live slot. With four events per cycle offered, a slice that holds a share s of the keys receives 4s events per cycle, so its backlog grows by about (4s - 0.5) commands per cycle of its sweep and shrinks by (1 - 4s) per cycle between sweeps. Each close also stops the slice for up to four cycles, since the close waits until no event is in E0 to E3.

With 256 keys drawn through the hash the busiest slice holds 15.6% of them at the median and 21.1% in the worst of the 1,000 sets below, so it receives 0.63 to 0.84 events per cycle. Its sweep of about 40 live slots then leaves a backlog of 10 to 30 commands. With 1,024 keys and every slot live each slice holds exactly an eighth of the keys and receives half an event per cycle on average, as many as it takes in a sweep. Its sweep lasts 264 cycles, and the random excess of events over that time gives backlogs of the same size. Bursts add to both. Over a run the worst backlog is the largest of many such excursions, so it grows slowly with the length of the run.

A lane bank fills when the events of one lane for one slice come faster than the port drains them, whatever room the other three banks have. Release 1.0 has 16 entries per slice, and its banks refuse in 952 of the 1,000 sets below, where a shared queue of the same 16 entries refuses in 318.

Traffic
-------

The model offers one beat in every cycle, with four events per beat and W = 8. The first beat sets the window, clears, and carries two events, as in release 1.0's long workload. It is offered in the first cycle after reset, waits three cycles for ``s_axis_ingest_tready`` (see Queue model), and the traffic follows it with no idle cycle. The refused cycles of that beat, three for the reset and two for its groups, fall within four cycles of its transfer, and every figure below leaves them out. A watermark in the last slot of every I-th beat closes one pane, I being the close interval in beats. Every event is drawn at random from the key set, with replacement, so back-to-back events to one key occur as often as the draw gives them. The repeat variant gives each event the key of the one before it with probability 0.25.

==========================  =====  ===============================================================
Key set                     Sets   Drawn as
==========================  =====  ===============================================================
256 keys                    1,000  ``random_keys(random.Random(seed), 256)``, seeds 1 to 1,000
256 keys, repeat 0.25       200    the same sets, seeds 1 to 200
1,024 keys, every slot      200    one key on every slot of every slice, tags from ``random.Random(seed)``
==========================  =====  ===============================================================

The events of a set are drawn with NumPy's generator seeded with the set's seed, so the engine bench can rebuild every key set but draws its own events. Set 949 has the largest busiest-slice share of the 1,000 sets (54 of 256 keys, 44 live slots).

Queue model
-----------

The model (``model/queue_model.py``, with its cycle loop in ``model/queue_core.cpp``) follows the Specification and the Interface cycle by cycle. It holds the ingest pin register, the two-beat skid buffer and the registered ``s_axis_ingest_tready``, the split of beats into groups, the two pane control stages with their credit counts, each slice's command queue in either organisation or with a pool (see Pooled queues), the command port with 16 credits, and the slice's input buffer and issue stage. The issue stage keeps per slot the valid bit, tag, closes applied, idle count and open-pane hit, and issues events, cursor steps, a lagging slot's own steps, end markers, closes and clears by the rules of Specification, section Issue rules. The record buffer of 64 holds room as in the slice, and the result chains drain one item per chain per cycle in equal turns, held at each end marker until all eight have passed.

A run starts in the first cycle in which ``rst_n`` is high, with every queue empty. The ready register is still in reset at the first two edges that sample ``rst_n`` high (Specification, section Reset), so a beat offered in that cycle is refused for three cycles and taken in the fourth. Steps take the odd cycles of the run. The Specification asks only for cycles of one parity, and the odd cycles are the ones that the phase register of every slice gives after the slice reset in the RTL. The parity that the traffic meets moves single refused cycles at the end of a sweep, so the model gives the RTL's refused cycles only when both timings agree with the RTL's.

The spill path is modelled as Specification, section Result merge and emit framing, gives it. A tag miss holds spill room from its issue and enters the slice's spill queue of 8 when it leaves the pipeline, and the queue feeds the slice's output register. Each merge stage has a two-entry link and a registered ready, and after an item of its own slice it passes one upstream item for each slice ahead of it in its chain while upstream items wait. Each chain ends in a two-entry link, and the port takes the north link, the south link and the top's own link in turn, one record per cycle in all. The top's own link stays empty, because the traffic has no late or early events.

The model reads the engine bench's case files, idle lines included, or draws key sets itself. For every run it reports the refused cycles before the first close and after each close, and the longest run of consecutive refused cycles. Keys are hashed by the reference model's hash. Late and early events, far watermarks, the divider and back-pressure on the emit and spill ports are not modelled beyond what this traffic needs.

Calibration
~~~~~~~~~~~

The model was run with the release 1.0 organisation on release 1.0's long workload, which the bench's generator writes as the case ``release_1_0_long``. It holds 32,768 beats from 256 keys with a close every 4,096 beats, and its first beat sets the window, clears and carries two events, with no idle cycle after it. Ten idle cycles after reset come ahead of that beat, so ready has risen when it is offered. The model refuses the same cycles as the RTL in run record Engine throughput 1, each at the same offset from its close:

======================  ===  =====
Refused cycles          RTL  Model
======================  ===  =====
before the first close  3    3
after close 1           4    4
after close 2           3    3
after close 3           14   14
after close 4           4    4
after close 5           10   10
after close 6           2    2
after close 7           10   10
after close 8           0    0
total                   50   50
======================  ===  =====

Three latencies are set by this calibration. A command reaches the slice's issue stage four cycles after the port sends it, a credit is back at the port three cycles after the slice pops the command, and a close waits four cycles behind the last event issued. The check of ``make queue-model`` passes only when all nine counts equal the RTL's. Each latency moved by one cycle either way changes two or three of them, and banks of eight refuse only the two cycles of the configuration beat. ``make queue-model-bad-input`` runs these seven models and fails unless the check fails on every one:

=====================  ===========================  ==============
Model                  Counts that differ           Total refused
=====================  ===========================  ==============
command latency 3      closes 3 and 7               46
command latency 5      closes 1 and 5               54
credit latency 2       closes 1, 3 and 7            45
credit latency 4       closes 1 and 5               53
close wait 3           closes 3 and 7               46
close wait 5           closes 1 and 5               54
banks of eight         8 of the 9                   2
=====================  ===========================  ==============

The cursor's two-cycle wait, the record buffer, the spill room and the wait between two steps of one slot leave this workload unchanged, and their values are those of the Specification. The spill path as specified gives the same nine counts as the simpler drain that the sizing first used, which took one record per cycle from the slices of each chain in turn.

Long cases of the engine bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make queue-model-bench`` runs the model with shared queues of 32 on the four long cases of the engine bench, read from the generator's case files with their 16 idle cycles after the configuration beat, and compares its refused cycles after each of the 32 closes with those of the release 1.1 RTL in run record Engine throughput 2. The model also refuses 2 cycles of release 1.0's long workload in 32,770 offered cycles, as the release 1.1 RTL does.

=======================  ==========  ============  ==============  ======================  ===================
Case                     Tag misses  Refused, RTL  Refused, model  Closes that differ      Longest refused run
=======================  ==========  ============  ==============  ======================  ===================
``workload_long``        15,333      0             0               none                    0
``workload_every_slot``  0           0             0               none                    0
``workload_worst``       17,282      133           133             none                    5
``workload_even``        16,305      0             0               none                    0
=======================  ==========  ============  ==============  ======================  ===================

For ``workload_worst`` the model refuses the same 133 cycles as the RTL, each in the same cycle counted from the reset, and three more on the configuration beat before the window opens, as the RTL does. Each calibrated latency moved by one cycle changes four to six of its closes, so the shared queue keeps the latencies of the lane banks.

The model first took a beat offered in the first cycle after reset at once. The bench offers the configuration beat of these cases in that cycle, and the RTL refuses it for three cycles, until ``s_axis_ingest_tready`` leaves its reset. The model's traffic therefore ran three cycles ahead of the RTL's against the slices' step parity. It gave 132 refused cycles, of which 20 after close 1, the first sweep with a backlog, where the RTL refuses 21 (run record Queue model 1). Release 1.0's long workload begins with 10 idle cycles, in which ready rises, so the calibration could not show the difference.

Backlog
-------

For every run the model finds the smallest shared queue N, and the smallest lane bank D, that refuse no cycle after the configuration beat. The configuration beat waits three cycles for ready after reset, and it is split into three groups, which costs two refused cycles more, as Interface, sections Reset and Flow control and back-pressure, already states. Runs of 32,768 beats hold eight closes at I = 4,096:

==========================  ===========  ======================  =====================  ===============================
Key sets                    Interval I   N, p50/p90/p99/max      D, p50/p90/p99/max     whole path without limit, max
==========================  ===========  ======================  =====================  ===============================
256 keys                    4,096        14/23/33/46             6/9/13/18              58
256 keys                    1,024        18/27/38/61             8/11/15/22             73
256 keys                    512          20/29/39/61             8/11/15/22             73
256 keys                    256          22/31/47/above 128      9/12/17/above 128      1,211
256 keys, repeat 0.25       4,096        20/30/41/43             8/10/15/15             56
256 keys, repeat 0.25       1,024        25/37/58/60             9/12/18/19             72
1,024 keys, every slot      4,096        20/27/40/49             8/11/15/15             62
1,024 keys, every slot      1,024        25/30/41/49             10/12/15/15            61
1,024 keys, every slot      768          26/31/38/41             10/12/15/17            55
1,024 keys, every slot      512          61/69/75/77             21/25/29/31            90
==========================  ===========  ======================  =====================  ===============================

The whole path counts the top's queue, the commands on the wire and the slice's input buffer. Longer runs of 131,072 beats give larger tails, since a run holds more sweeps:

==================================================  ==========  ======================
Key sets, 131,072 beats                             Interval I  N, p50/p90/p99/max
==================================================  ==========  ======================
256 keys, seeds 1 to 100, 790, 831, 949 and 957     4,096       18/28/48/49
256 keys, the same                                  1,024       23/35/52/61
1,024 keys, every slot, seeds 1 to 50               4,096       25/30/34/34
1,024 keys, every slot, seeds 1 to 50               1,024       30/34/37/37
==================================================  ==========  ======================

The worst set at I = 4,096 is set 831 for 256 keys (N = 46) and set 74 for 1,024 keys (N = 49), and at I = 1,024 and 512 it is set 949 (N = 61). The backlog stays bounded down to I = 512 for 256 keys. At I = 256 six of the 1,000 sets need more than 60 entries and some grow without bound, because the busiest slice cannot work off one sweep's backlog before the next. For 1,024 keys with every slot live it stays bounded down to I = 768. At I = 512 each close's 1,024 records take the emit port 512 cycles, the record buffers fill, sweeps stretch to 472 cycles and the need rises to 77. The shortest close intervals at which four events per cycle can hold are therefore 512 beats for 256 keys and 768 beats for 1,024 keys, with a queue of 61 entries per slice.

Organisation and depth
----------------------

Sets that refuse a cycle, with the refused cycles summed over them, for runs of 32,768 beats:

==========================  ==========  ==============  ==============  ==============  ==============
Key sets                    Interval I  banks of 4      shared 16       shared 24       shared 32
==========================  ==========  ==============  ==============  ==============  ==============
256 keys                    4,096       952, 20,905     318, 3,857      73, 678         11, 116
256 keys                    1,024       992, 72,811     593, 16,028     168, 2,561      34, 413
256 keys                    512         999, 142,851    736, 32,570     236, 5,285      50, 834
256 keys, repeat 0.25       4,096       200, 17,263     153, 2,674      43, 453         14, 87
256 keys, repeat 0.25       1,024       200, 35,073     185, 9,712      101, 2,005      38, 426
1,024 keys, every slot      4,096       200, 10,667     158, 2,111      35, 270         2, 34
1,024 keys, every slot      1,024       200, 46,009     200, 8,998      107, 893        11, 89
1,024 keys, every slot      768         200, 62,943     200, 12,365     135, 1,203      11, 71
==========================  ==========  ==============  ==============  ==============  ==============

Banks of eight, 32 entries as well, refuse in 130 of the 256-key sets at I = 4,096, against 11 for the shared queue of 32. Lane banks would need 18 entries each, 72 per slice, to cover the same sets. The shared queue is therefore chosen.

No queue that fits the cell limit covers every set. The smallest N that refuses no cycle over all the runs above, down to I = 512 for 256 keys and I = 768 for 1,024 keys, is 61. At I = 4,096 alone it is 49, over 32,768 beats as over 131,072. Both exceed the limit (see Cost). N must be a multiple of four, since the queue has four banks. With N = 32 the queue covers 989 of the 1,000 256-key sets and 198 of the 200 1,024-key sets at I = 4,096, and its 32 entries stand one entry below the 99th percentile of the 256-key sets (33). The worst of the refusing sets still takes 3.9958 events per cycle over the run.

============  =======================  ==========================
N             256-key sets covered     1,024-key sets covered
============  =======================  ==========================
24            927                      165
28            973                      188
30            982                      194
32            989                      198
34            995                      198
48            1,000                    199
52            1,000                    200
============  =======================  ==========================

These counts are for I = 4,096 and 32,768 beats. Over 131,072 beats N = 32 refuses in 7 of the 104 256-key sets and 3 of the 50 1,024-key sets.

Refused cycles at the ingest
----------------------------

With N = 32 a set that is not covered refuses a few cycles after some of its closes, near the end of its busiest slice's sweep. That slice still takes a command every other cycle, so the refused cycles come singly or in short runs between taken beats. The table gives, for runs of 32,768 beats, the largest number of refused cycles after one close in any set (worst close) and the largest number of consecutive refused cycles (longest run):

==========================  ==========  =============  ==============  ===========  ===========
Key sets                    Interval I  Sets refusing  Refused cycles  Worst close  Longest run
==========================  ==========  =============  ==============  ===========  ===========
256 keys                    4,096       11 of 1,000    116             17           5
256 keys                    1,024       34 of 1,000    413             29           5
256 keys, repeat 0.25       4,096       14 of 200      87              18           7
256 keys, repeat 0.25       1,024       38 of 200      426             31           7
1,024 keys, every slot      4,096       2 of 200       34              18           3
1,024 keys, every slot      1,024       11 of 200      89              18           5
==========================  ==========  =============  ==============  ===========  ===========

Over 131,072 beats the worst close is 23 cycles at I = 4,096 and 29 at I = 1,024 for the 104 sets of 256 keys, and 3 and 9 for the 50 sets of 1,024 keys, with runs of at most 6 cycles. In the bench's ``workload_worst`` the model's worst close is 21 cycles, as in the RTL, and its longest run is 5 cycles. With the release 1.0 banks of four the same runs of 32,768 beats refuse up to 99 cycles after one close and up to 17 in a row. These figures hold for this traffic only. Far watermarks are not modelled, and the refusals that they cause are not bounded here.

Cost
----

A stored bit costs about one flop, since synthesis gates the clocks of the queue entries, and the read multiplexer about three quarters of a cell per entry and bit. A command is 63 bits. The shared queue adds a four-way multiplexer ahead of each bank's write data and drops the order queue of lane masks. The estimate that sized the queue, before synthesis:

=====================================  =================  =================
Per slice                              Release 1.0        Shared, N = 32
=====================================  =================  =================
entry flops                            1,008              2,016
order queue flops                      64                 0
read multiplexer cells                 756                1,512
write steering cells                   0                  about 500
added cells                                               about 2,170
=====================================  =================  =================

Eight queues add about 17,300 cells to the 41,516 synthesized cells of the release 1.0 top, about 58,900 in all, against the locked limit of 61,500 (1.5 times 41,000). Each further entry costs about 880 cells for the eight slices, so N = 36 would exceed the limit, and the queues of 52 and 64 entries, the multiples of four that cover needs of 49 and 61, would take about 76,500 and 87,100 cells.

The synthesis of the top with the 32-entry queues gives 57,280 cells, 25,531 of them registers, against 41,524 cells and 17,955 registers for release 1.0, which leaves 4,220 cells (6.9%) under the limit. A queue of 32 has 2,053 flops against 1,133 for the release 1.0 queue. As a whole top, 28 entries give 53,897 cells and 24 give 50,675, and 36 give 61,431, 69 under the limit, with the ingest's ready path 169.5 ps short at synthesis. The limit counts synthesized cells, so 32 is the deepest queue that leaves room for the layout's repairs to the logic.

Room in the strips
~~~~~~~~~~~~~~~~~~

The bus strips are 29.97 um high, of which 28.89 um are placement rows, and the 1.08 um halo around each slice leaves 27.81 um. The strip beside one slice therefore holds 145.04 x 27.81 = 4,034 um2, and each bus strip 610.18 x 27.81 = 16,969 um2 between the ingest and emit strips. A queue entry bit takes about 0.46 um2, a scan flop (``SDFHx1_ASAP7_75t_R``, 0.365 um2) and three quarters of an ``AO22x1_ASAP7_75t_R`` (0.131 um2). A queue of 32 then takes about 1,000 um2, a quarter of the strip beside its slice, and the eight queues add about 4,000 um2 of cells to the top.

The routed top holds 11,508 um2 of cells (run record Top sign-off 1) in about 77,300 um2 of placeable area, 14.9%, and would hold about 15,500 um2, 20%. The placement density is 0.55. The placement records give the strips' track use, at most 35% where they pass the slices, but not the cell area that each strip holds, so the room left beside each slice is not measured. Placement puts the queues where their wires pull them (run record Top placement: queue fences, the central channel and port registers), and a shared queue has the same four 63-bit write ports and one read port as a lane-banked one, so the wiring across the strips is unchanged.

Pooled queues
-------------

Only one or two slices back up at a time, so a pool of entries that several slices share needs fewer entries in all than a private queue of 61 per slice. In a pooled organisation each slice keeps a private queue of P entries in the strip beside its pins, and a group of G slices shares S further entries. A group is either the four slices of one bus strip (G = 4, slices 0 to 3 in the north strip and 4 to 7 in the south) or all eight slices (G = 8). The command port, its credits and the calibrated latencies stay those of the shared queue. The model has two pooled organisations.

In the ideal pool (``ideal:P:S:G``) a slice takes a write while its commands stay below P plus the pooled entries that the other slices of its group leave free, and its pooled commands reach the port as if they were private. No circuit does this, so the ideal pool bounds what any pool of S entries can do.

The overflow queue (``fifo:P:S:G:M``) is the pool as it would be built. Each group has one queue of S entries with the four interleaved banks and four write ports of the command queue, and each entry also holds its slice number. A command goes to its slice's private queue when that queue has room and none of the slice's commands waits in the overflow queue, and to the overflow queue otherwise. In each cycle the head of the overflow queue moves into its slice's private queue when that queue has room after the cycle's pop. M is the number of moves per cycle, 1 when the field is left out, and with M = 2 the entry behind the head may follow it in the same cycle. A moved command can be sent by the port in the next cycle. Each slice's commands therefore leave in the order in which they were written. Commands of different slices may pass each other, which no slice can see, because a broadcast close or clear is written as one command per slice. A move never meets a write of stage 2 to the same private queue, since stage 2 writes a private queue only while none of its slice's commands waits in the overflow queue.

Room check
~~~~~~~~~~

Stage 1 keeps, as registered counts with their flags, the credits of each private queue, the number of each slice's commands in its overflow queue, and the credits of each overflow queue. For each slice it sends to the private queue the writes that the private credits cover after the writes of stage 2, provided that none of the slice's commands is in the overflow queue and none of its writes in stage 2 goes there. It marks the other writes for the overflow queue, and the marks go with the group into stage 2. The group is taken when each overflow queue's credits cover its marked writes on top of those of stage 2, and at most four writes go to one overflow queue, since it has four write ports. A move spends a private credit, returns an overflow credit and lowers its slice's count.

The model counts a pop and a move in the check of the cycle in which they happen. The shared queue does this for a pop by returning its credit one cycle ahead (Specification, section Ingest and crossbar), so the overflow queue must announce each move one cycle ahead in the same way. If stage 1 learns of a move one cycle late instead (``--set pool_late=1``), the worst set needs one pooled entry more.

With G = 1 and S = 0 both pools are the shared queue of P entries, and an ideal pool of one slice is the shared queue of P + S entries. ``make queue-model-pool`` first runs both comparisons on release 1.0's long workload and the bench's four long cases, for P + S of 16, 24 and 32, and fails unless every run gives the shared queue's refused cycles, offsets and fills. ``make queue-model-pool-bad-input`` fails unless the comparison fails with a pool of the wrong size, with an overflow queue of one move in place of each ideal pool, and with the port's credit latency one cycle off.

Sizing with pools
~~~~~~~~~~~~~~~~~

``make queue-model-pool`` runs the traffic of the sizing runs above with pooled organisations, and for each run it finds the smallest S that refuses no cycle after the configuration beat. The search starts from the largest pooled demand that stage 1 saw with an unlimited pool, since a pool of that size repeats the unlimited run, and walks down to the first S that refuses, so every larger pool refuses no cycle in that run. Where the walk would take more than eight steps the range is halved instead, which no run in the range below needed.

The largest S that any run needs, over 32,768 and 131,072 beats, 256-key sets down to I = 512 and 1,024-key sets down to I = 768:

==  ==  =====  ==========  ==============  ==================  ==============
P   G   Moves  Ideal pool  Overflow queue  Built (four banks)  Entries in all
==  ==  =====  ==========  ==============  ==================  ==============
16  4   1                  none
16  4   2      45          45              48                  224
20  4   2      41          41              44                  248
24  4   2      37          37              40                  272
12  4   2      not run     49              52                  200
8   4   2      not run     82              84                  232
16  8   2      45          45              48                  176
==  ==  =====  ==========  ==============  ==================  ==============

With four slices per pool and P of 12 or more, P + S = 61 covers every run, because the largest need comes from set 949 alone, whose busiest slice needs 61 entries at I = 1,024 and 512 as it does in the shared queue. For P of 16 or more the overflow queue with two moves per cycle needs more than the ideal pool in 306 of the 4,000 runs of 32,768 beats, by up to 11 entries (1,024-key set 155 at I = 768 needs 37 against 27), but never more than set 949 needs. At P = 8 the moves limit it, and the repeat sets at I = 1,024 need 82 pooled entries. The overflow queue must hold a multiple of four entries, like the command queue.

One move per cycle is not enough. When two slices of a group have commands in the overflow queue, every later command of both must pass through it at one move per cycle, and a head whose private queue is full stops the others behind it. The overflow queue then fills faster than it drains, and it empties only while the ingest is refused. With an unlimited pool it grew to 9,264 entries in one run (repeat set 115 at I = 4,096). Once every slice of a strip has commands in it, a close that shares its beat with an event for that strip needs more than four overflow writes, so the four write ports also refuse beats. With 16 + 64 entries and one move the pool refuses in up to five sets at each interval (table below). Two moves per cycle match the average traffic of a strip's four slices, and no run in the range above locked up with them.

Sets that refuse a cycle, with the refused cycles summed over them, for runs of 32,768 beats. Every pool here has 256 entries in all, and the overflow queues have two moves per cycle except where stated:

======================  ==========  ===========  ===========  ==============  ===========  ==========  ==========  =============
Key sets                Interval I  Shared 32    Ideal 16+64  One move 16+64  16+64        20+48       24+32       16+128, G = 8
======================  ==========  ===========  ===========  ==============  ===========  ==========  ==========  =============
256 keys                4,096       11, 116      0, 0         1, 4,658        0, 0         0, 0        0, 0        0, 0
256 keys                1,024       34, 413      0, 0         2, 8,872        0, 0         0, 0        1, 5        0, 0
256 keys                512         50, 834      0, 0         5, 13,370       0, 0         0, 0        1, 5        0, 0
256 keys                256         74, 4,651    5, 2,363     16, 24,497      5, 2,363     5, 2,497    6, 2,694    3, 2,025
256 keys, repeat 0.25   4,096       14, 87       0, 0         1, 9,197        0, 0         0, 0        0, 0        0, 0
256 keys, repeat 0.25   1,024       38, 426      0, 0         3, 17,368       0, 0         0, 0        2, 6        0, 0
1,024 keys, every slot  4,096       2, 34        0, 0         0, 0            0, 0         0, 0        0, 0        0, 0
1,024 keys, every slot  1,024       11, 89       0, 0         2, 430          0, 0         0, 0        0, 0        0, 0
1,024 keys, every slot  768         11, 71       0, 0         4, 186          0, 0         0, 0        0, 0        0, 0
1,024 keys, every slot  512         200, 12,711  198, 2,477   200, 143,266    200, 10,490  200, 8,827  200, 8,169  200, 21,375
======================  ==========  ===========  ===========  ==============  ===========  ==========  ==========  =============

Smaller pools, all overflow queues with two moves per cycle, in the same runs. The pool of 16 + 44 refuses one cycle of set 949 at I = 1,024 and at 512, and the other three refuse none in the range above:

======================  ==========  ===========  ===========  ===========  ===========  ============
Key sets                Interval I  Shared 32    16+44        16+48        12+52        16+48, G = 8
======================  ==========  ===========  ===========  ===========  ===========  ============
256 keys                4,096       11, 116      0, 0         0, 0         0, 0         0, 0
256 keys                1,024       34, 413      1, 1         0, 0         0, 0         0, 0
256 keys                512         50, 834      1, 1         0, 0         0, 0         0, 0
256 keys                256         74, 4,651    6, 2,610     6, 2,550     6, 2,550     6, 2,584
256 keys, repeat 0.25   4,096       14, 87       0, 0         0, 0         0, 0         0, 0
256 keys, repeat 0.25   1,024       38, 426      0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  4,096       2, 34        0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  1,024       11, 89       0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  768         11, 71       0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  512         200, 12,711  200, 11,104  200, 10,852  200, 13,113  200, 17,271
======================  ==========  ===========  ===========  ===========  ===========  ============

Outside that range no pool covers every set. At I = 256 for 256 keys every pool refuses in 3 to 16 sets, against 74 with the shared queue of 32, because the busiest slice cannot work off one sweep's backlog before the next. At I = 512 for 1,024 keys the emit port bounds the sweeps, and the overflow queues refuse in all 200 sets.

Cost of the overflow queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate takes the unit costs of the shared queue (see Cost). An overflow entry holds 63 bits and its slice number. Each private queue takes a move through a two-way select on the write data of one lane per move, which suffices because a move never meets a write of stage 2 to the same queue. The second move needs a second read port on the overflow queue, which with a row pointer per bank costs one more four-way bank select. The counts of pooled commands and the credits and steering in stage 1 are taken at about 100 cells per slice, since they have not been designed. Against the release 1.1 queues:

=====================================  ============  ==============  ==============
Cells, all eight slices                Shared 32     16+48, G = 4    12+52, G = 4
=====================================  ============  ==============  ==============
slice queue entries                    28,224        14,112          10,584
slice queue write steering             4,000         4,000           4,000
overflow entries                       0             10,920          11,830
overflow write steering                0             1,000           1,000
move selects                           0             1,008           1,008
second read port                       0             390             390
pooled counts                          0             192             192
stage 1 control                        0             800             800
total                                  32,224        32,422          29,804
top, synthesized or estimated          57,280        about 57,500    about 54,900
margin under 61,500                    4,220         about 4,000     about 6,600
=====================================  ============  ==============  ==============

The estimated tops add the difference of the estimates to the 57,280 synthesized cells of release 1.1. A pool of 256 entries in all costs 3,400 to 3,900 cells more than the release 1.1 queues, because two more queues with their own write steering, the moves and the counts come on top of the same entries, so none of those leaves a margin like release 1.1's. The overflow queue of 16 + 48 per strip covers every run with about 4,000 cells to spare, and 12 + 52 with about 6,600. One pool of 48 for all eight slices would cost about 51,400 cells, but its head would have to reach both strips across the central channel, the most congested part of the die.

Not covered
-----------

The model was calibrated on one run of the RTL, release 1.0's long workload with the lane banks. The shared queue was compared with the release 1.1 RTL on the bench's four long cases, where the model refuses the RTL's cycles after every close (see Long cases of the engine bench). It does not model late or early events, far watermarks, windows other than 8, back-pressure on the emit or spill ports, or a reset after the start of a run. The engine bench draws events with its own generator, so a set's refused cycles in the bench will differ from the model's. The pooled organisations were modelled (see Pooled queues), and their cell counts here are estimates from unit costs. The overflow queue of 16 + 48 was written in RTL outside release 1.1: it refuses no cycle of the bench's four long cases and synthesizes to 60,695 cells, but its room check misses the clock by 481 ps at global route, because the move decision in the bus strips and the credit counts in the pane control are a die apart (run record Pooled queues RTL 1). The timing of the new room check and write steering has not been checked. For a pool this includes the sum of the overflow writes of a group's slices on the ready path, the move announced one cycle ahead, and the head of the overflow queue and the room flags of the private queues, which must cross the length of a bus strip within one cycle. The wiring of the overflow queues' outputs along the strips has not been estimated. Far watermarks, whose close and clear take an overflow entry for every slice with commands in the overflow queue, are not modelled for the pools either.
