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

The model (``model/queue_model.py``, with its cycle loop in ``model/queue_core.cpp``) follows the Specification and the Interface cycle by cycle. It holds the ingest pin register, the two-beat skid buffer and the registered ``s_axis_ingest_tready``, the split of beats into groups, the two pane control stages with their credit counts, each slice's command queue in either organisation, the command port with 16 credits, and the slice's input buffer and issue stage. The issue stage keeps per slot the valid bit, tag, closes applied, idle count and open-pane hit, and issues events, cursor steps, a lagging slot's own steps, end markers, closes and clears by the rules of Specification, section Issue rules. The record buffer of 64 holds room as in the slice, and the result chains drain one item per chain per cycle in equal turns, held at each end marker until all eight have passed.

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

Not covered
-----------

The model was calibrated on one run of the RTL, release 1.0's long workload with the lane banks. The shared queue was compared with the release 1.1 RTL on the bench's four long cases, where the model refuses the RTL's cycles after every close (see Long cases of the engine bench). It does not model late or early events, far watermarks, windows other than 8, back-pressure on the emit or spill ports, or a reset after the start of a run. The engine bench draws events with its own generator, so a set's refused cycles in the bench will differ from the model's. A pool of entries shared between slices, which would need far fewer entries in all because only one or two slices back up at a time, was not modelled, since its read ports would cross the die. The timing of the new room check and write steering has not been checked.
