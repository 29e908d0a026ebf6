Queue model 2: pooled command queues
====================================

The release 1.1 engine still refuses cycles on a few key sets. The worst 256-key set (seed 949, 54 keys on its busiest slice) needs 61 entries in that slice's command queue, and the top's cell limit allows 32 per slice. A private queue of 61 entries per slice does not fit, but only one or two slices back up at a time. The command queue model was therefore given pooled organisations, in which slices share entries, to find a pool that covers every set of the planned traffic and fits the limit. The organisations, their room check and the results stand in the chapter Command queues, section Pooled queues.

Every figure here is from the model at commit 23f6d04 with uncommitted model changes (``model/queue_core.cpp``, ``model/queue_model.py`` and ``tests/queue_model.mk``), none from RTL or synthesis. Every run used four worker processes on a machine shared with a sign-off run.

The shared queue and the lane banks unchanged
---------------------------------------------

The pooled organisations add settings after the existing ones and leave the check of the shared queue and the lane banks as it was. The targets of the model pass with the figures of run record Queue model 1::

   make -f tests/queue_model.mk queue-model-bench QUEUE_MODEL_JOBS=4        4 s, LONG CASES PASS
   make -f tests/queue_model.mk queue-model-bad-input QUEUE_MODEL_JOBS=4     7 s, every bad input failed
   make -f tests/queue_model.mk queue-model QUEUE_MODEL_JOBS=4      11 min 26 s, CALIBRATION PASS

.. code-block:: text

   workload_worst        32768  17282     133     133       5   3.9838  equal
                        model by close: 1:21 6:7 8:5 10:4 11:21 12:13 17:9 20:4 23:22 25:26 26:1
   CALIBRATION PASS: the refused cycles of all 9 closes equal the RTL's

``make queue-model`` was first run on the unchanged commit (12 min 48 s with three workers). Its ``sizing.json`` and ``sizing_long.json`` and the lines of its report are byte for byte those of the runs with the changed model. A scratch script also ran 42 runs of six key sets, with banks of 4, 8 and unlimited depth and shared queues of 16, 24, 32 and unlimited depth, on the old and the new core, and every returned figure was equal.

Checks of the pools
-------------------

``make queue-model-pool`` begins with ``pool-check``, which compares 60 pooled runs with shared queues on release 1.0's long workload and the bench's four long cases. With G = 1 and S = 0 both pools refuse the shared queue's cycles, at the same offsets and with the same fills, and so does an ideal pool of 8 pooled entries against a shared queue 8 deeper::

   workload_worst       fifo:32:0:1:2  shared:32  refused  136 against  136  equal
   workload_worst       ideal:24:8:1   shared:32  refused  136 against  136  equal
   POOL CHECK PASS: every pooled run equals its shared queue, refusal for refusal

``make queue-model-pool-bad-input`` (26 s) runs the comparison with each of three bad settings in the pooled runs, and fails unless every one fails it::

   pool_size=4: POOL CHECK FAIL: 29 of 60 runs differ from the shared queue
   pool=2: POOL CHECK FAIL: 2 of 60 runs differ from the shared queue
   credit_latency=4: POOL CHECK FAIL: 60 of 60 runs differ from the shared queue
   every bad input failed the pool check

Its first version used a pool shared by two slices (``pool_group=2``) as a bad input, and the target failed because the comparison passed. Only one slice backs up at a time in these cases, so two slices that share a pool behave as one. The setting was replaced by ``pool=2``, which runs each ideal pool as an overflow queue with one move per cycle.

A scratch copy of the core in the build folder numbered every command of a slice at the write of stage 2, and aborted when the port sent one out of order, when a private queue held more than P commands or when an overflow queue held more than S. It ran 16 sets of 256 keys, 7 of 1,024 keys and 6 repeat sets at several intervals with eight overflow organisations, among them P = 2 and P = 4, with moves counted in their own cycle and a cycle late, and never aborted. A copy that also sent writes to the private queue while the slice had commands in the overflow queue aborted on an order fault in slice 5. That fault needs two slices in one overflow queue, and set 949 alone did not show it.

Set 949 with an overflow queue of 16 + 48 per strip and two moves refuses the configuration beat's 5 cycles (offsets 0, 1, 2, 5 and 6) and none after it, at I = 4,096 and 1,024, over 32,768 and 131,072 beats. With 16 + 44 it refuses 1 cycle after the configuration beat at I = 1,024.

Pooled sizing
-------------

The worst sets ran first (sets 949, 831, 957 and 790 of 256 keys and set 74 of 1,024 keys, 32,768 beats at I = 4,096 and 1,024). Every pool of four slices covered them with P + S = 61, and the ideal pool and the overflow queue needed the same S. The runs over all sets then showed what the worst sets had not, that an overflow queue with one move per cycle locks up once two slices of a strip use it. Set 513 at I = 1,024 needs 14 pooled entries in the ideal pool and in the overflow queue with two moves. With one move an unlimited overflow queue grew to 6,428 entries and still refused 7,119 cycles, every one at its four write ports. The searches of the target are therefore mostly for two moves. Lines of its report for the runs of 32,768 beats, with the middle columns left out::

   smallest pool S without a refused cycle, p50/p90/p99/max over the sets
   key sets                     beats interval  sets  ideal:16:4          fifo:16:4           fifo:16:4:2         fifo:12:4:2         fifo:8:4:2
   256 keys                     32768     1024  1000  2/11/22/45          1 sets none         2/11/22/45          6/15/27/49          10/19/32/53
   256 keys, repeat 0.25        32768     1024   200  9/21/42/44          3 sets none         9/22/42/44          13/26/46/48         18/30/68/82
   full keys                    32768      768   200  10/15/22/27         1 sets none         10/15/22/37         15/21/31/49         22/32/49/67

The largest S that any run needs, for 256-key sets down to I = 512 and 1,024-key sets down to I = 768:

==================  ============  =============  =====  ==============
Pool (P, G, moves)  32,768 beats  131,072 beats  Built  Entries in all
==================  ============  =============  =====  ==============
ideal, 16, 4        45            45
overflow, 16, 4, 1  none          none
overflow, 16, 4, 2  45            45             48     224
overflow, 20, 4, 2  41            41             44     248
overflow, 24, 4, 2  37            37             40     272
overflow, 12, 4, 2  49            49             52     200
overflow, 8, 4, 2   82            53             84     232
overflow, 16, 8, 2  45            45             48     176
==================  ============  =============  =====  ==============

Sets that refuse, with the refused cycles summed over them, in runs of 32,768 beats, against the shared queue of 32 from ``make queue-model``. Every overflow queue has four slices and two moves per cycle unless stated:

======================  ==========  ===========  ==============  ===========  ===========  ===========  ===========  ============
Key sets                Interval I  Shared 32    One move 16+64  16+64        16+44        16+48        12+52        16+48, G = 8
======================  ==========  ===========  ==============  ===========  ===========  ===========  ===========  ============
256 keys                4,096       11, 116      1, 4,658        0, 0         0, 0         0, 0         0, 0         0, 0
256 keys                1,024       34, 413      2, 8,872        0, 0         1, 1         0, 0         0, 0         0, 0
256 keys                512         50, 834      5, 13,370       0, 0         1, 1         0, 0         0, 0         0, 0
256 keys, repeat 0.25   4,096       14, 87       1, 9,197        0, 0         0, 0         0, 0         0, 0         0, 0
256 keys, repeat 0.25   1,024       38, 426      3, 17,368       0, 0         0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  4,096       2, 34        0, 0            0, 0         0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  1,024       11, 89       2, 430          0, 0         0, 0         0, 0         0, 0         0, 0
1,024 keys, every slot  768         11, 71       4, 186          0, 0         0, 0         0, 0         0, 0         0, 0
======================  ==========  ===========  ==============  ===========  ===========  ===========  ===========  ============

The same over 131,072 beats:

======================  ==========  =========  ==============  =====  =====  =====  =====  ============
Key sets                Interval I  Shared 32  One move 16+64  16+64  16+44  16+48  12+52  16+48, G = 8
======================  ==========  =========  ==============  =====  =====  =====  =====  ============
256 keys                4,096       7, 319     0, 0            0, 0   0, 0   0, 0   0, 0   0, 0
256 keys                1,024       13, 1,168  1, 14,989       0, 0   1, 1   0, 0   0, 0   0, 0
1,024 keys, every slot  4,096       3, 7       0, 0            0, 0   0, 0   0, 0   0, 0   0, 0
1,024 keys, every slot  1,024       10, 44     0, 0            0, 0   0, 0   0, 0   0, 0   0, 0
======================  ==========  =========  ==============  =====  =====  =====  =====  ============

Stage 1 was also run learning of each move one cycle late (``--set pool_late=1``) on the worst sets. Set 949 then needs 46 pooled entries with P = 16 instead of 45, and 16 + 48 still covers the worst sets.

The chapter's estimate from unit costs gives about 57,500 cells for the top with overflow queues of 16 + 48 per strip, 4,000 under the limit against release 1.1's 4,220, and about 54,900 with 12 + 52. Each of the four pools of 256 entries first considered would leave 350 to 790 cells.

``make queue-model-pool`` took 30 min 50 s with 13 named organisations, and 35 min 27 s after the four smaller pools were added, with every other figure the same.

Not run
-------

No pooled organisation was written in RTL, synthesized or placed, and the engine bench was not run with one. The cell counts are estimates from unit costs, and the 100 cells per slice for the counts, credits and steering in stage 1 are a guess without a design. The timing of the room check, which adds a sum over a strip's slices to a ready path that was already 169.5 ps short at synthesis with queues of 36, was not checked. Neither were the move announced a cycle ahead, the head of the overflow queue reaching the far private queue of its strip within one cycle, or the wires of the overflow queue's outputs along the strips. Far watermarks, late and early events, windows other than 8, port back-pressure and a reset in mid-run are not modelled for the pools, as for the shared queue. Of the four pools of 256 entries first considered, 24 + 32 does not cover set 949, and none leaves a margin like release 1.1's.
