Queue model 1: the command queues sized from the traffic
========================================================

The release 1.0 engine refuses 50 of 32,818 offered cycles over the long workload (run record Engine throughput 1), because a slice's backlog during its sweep, and bursts of one slice's events in one lane, fill its command queue in the top. The command queues were sized again from the traffic with a cycle model of the command paths, calibrated against those refused cycles. The plan that follows from it stands in the chapter Command queues. Every run here is of the model, none of the RTL, and it used three worker processes.

Calibration
-----------

The model read the stimulus file of release 1.0's long workload, which the engine bench's generator still writes as the case ``release_1_0_long``::

   make -f tests/queue_model.mk queue-model-core
   python3 tests/gen_engine_cases.py --out build/queue_model/cases release_1_0_long
   python3 model/queue_model.py --core build/queue_model/queue_core.so calibrate --case build/queue_model/cases

With the release 1.0 queues (four lane banks of four entries) it refuses the same 50 cycles as the RTL, at the same offsets after each close, and takes one second::

   refused cycles               50       50
   offered cycles            32818    32818
   events per offered cycle: rtl 3.9936, model 3.9936
   closes followed by refusals: rtl 7, model 7
   model offsets: 0:2 0:3 0:3057 1:74 1:75 1:76 1:77 2:1523 2:2128 2:2130 3:67 3:68 3:70 ...
   CALIBRATION PASS: 50 refused against 50, tolerance 10%

Each of the three latencies that the calibration sets was moved by one cycle to see what it decides:

=====================================================  =====  ==============  ==============
Setting                                                Value  one less        one more
=====================================================  =====  ==============  ==============
port send to the slice's issue stage                   4      46              54
slice pop to the credit at the port                    3      45              53
close behind the last event issued                     4      46              54
cursor wait after a close or marker                    2      50              50
record buffer entries                                  64     50              50
=====================================================  =====  ==============  ==============

The same check with banks of eight refuses only the two cycles of the configuration beat and fails, as ``queue-model-bad-input`` requires (4.2 s with the core build and the case)::

   refused cycles               50        2
   CALIBRATION FAIL: 2 refused against 50, tolerance 10%

Sizing runs
-----------

The first sizing run measured the refused cycles of ten organisations over every set, at intervals down to 192 beats for the 256-key sets. It took 14 min 19 s::

   python3 model/queue_model.py --core build/queue_model/queue_core.so sizing --out build/queue_model/sizing.json \
     --sets-256 1000 --sets-full 200 --sets-repeat 200 --intervals-256 4096 1024 512 256 192 \
     --intervals-full 4096 1024 768 512 --intervals-repeat 4096 --organisation banked:4 banked:6 banked:8 \
     shared:16 shared:20 shared:24 shared:28 shared:32 shared:40 shared:48 --jobs 3

Its sets that refuse at I = 4,096, out of 1,000 with 256 keys and 200 with 1,024 keys:

=================  =============  ==============
Organisation       256 keys       1,024 keys
=================  =============  ==============
banks of 4         943            200
banks of 6         398            181
banks of 8         131            81
shared 16          308            155
shared 20          155            86
shared 24          77             35
shared 28          26             13
shared 32          10             3
shared 40          3              2
shared 48          0              0
=================  =============  ==============

The fill of an unlimited queue proved a slightly low guide to the depth needed, since in 22 runs a shared queue of 32 refused although the unlimited fill had stayed at or below 32. The model therefore now searches, for every run, the smallest shared queue and the smallest lane bank that refuse no cycle after the configuration beat. The second run took 11 min 23 s and the runs of 131,072 beats 2 min 13 s. ``make -f tests/queue_model.mk queue-model`` then ran the calibration and both again in 14 min 51 s, with results identical to the earlier runs. Lines of its report::

   key sets                     beats interval  sets  needed N p50/90/99/max needed D p50/90/99/max
   256 keys                     32768     4096  1000  14/23/33/46          6/9/13/18
   256 keys                     32768     1024  1000  18/27/38/60          7/11/15/21
   256 keys                     32768      256  1000  22/31/48/129         9/12/17/129
   full keys                    32768     4096   200  20/27/41/48          8/10/14/15
   full keys                    32768      512   200  61/69/74/78          21/25/29/31
   256 keys                    131072     4096   104  19/27/48/50          8/12/18/18
   256-key set with the largest busiest-slice share: seed 949, 0.2109 of the keys

A figure of 129 marks a run that still refuses with 128 entries.

Result
------

=================================================  ===================  ===================
Figure, I = 4,096, 32,768 beats                    Banks of 4 (1.0)     Shared, N = 32
=================================================  ===================  ===================
entries per slice                                  16                   32
256-key sets that refuse, of 1,000                 943                  10
refused cycles over those sets                     20,877               118
1,024-key sets that refuse, of 200                 200                  3
refused cycles over those sets                     10,651               35
repeat sets that refuse, of 200                    200                  15
top cells, synthesized or estimated                41,516               about 58,900
=================================================  ===================  ===================

The queue that refuses no cycle in any of these runs needs 48 entries at I = 4,096 and 60 at the shortest intervals at which the backlog stays bounded (512 beats for 256 keys, 768 for 1,024 keys). Neither fits the top's limit of 61,500 cells, so the plan takes 32 entries, the largest that fits with a margin of about 2,600 cells, and the remaining refusals stay a miss.

Not checked
-----------

The cell and area figures are estimates from unit costs, not from synthesis. The shared queue has not been written or run in RTL, and the model's figures for it rest on the one calibration run of the release 1.0 queues. The engine bench draws its own events from a key set, so its refused cycles for a set will differ from the model's. Late and early events, windows other than 8 and back-pressure on the emit and spill ports were not part of the traffic.

Exact calibration, the spill merge and the bench's long cases
-------------------------------------------------------------

The calibration check passed when the total was within 10% of the RTL's 50 refused cycles, that is 45 to 55, and every latency moved by one cycle gives 45 to 54, so the check could not catch the errors that it was meant for. The check now compares the refused cycles before the first close and after each of the eight closes with the RTL's, and ``queue-model-bad-input`` runs the model with each calibrated latency one cycle off either way, and with banks of eight, and fails unless the check fails on all seven::

   make -f tests/queue_model.mk queue-model-bad-input                  6 s
   command_latency=3: CALIBRATION FAIL: 2 of 9 closes differ from the RTL, 46 refused against 50
   command_latency=5: CALIBRATION FAIL: 2 of 9 closes differ from the RTL, 54 refused against 50
   credit_latency=2: CALIBRATION FAIL: 3 of 9 closes differ from the RTL, 45 refused against 50
   credit_latency=4: CALIBRATION FAIL: 2 of 9 closes differ from the RTL, 53 refused against 50
   close_wait=3: CALIBRATION FAIL: 2 of 9 closes differ from the RTL, 46 refused against 50
   close_wait=5: CALIBRATION FAIL: 2 of 9 closes differ from the RTL, 54 refused against 50
   organisation=banked:8: CALIBRATION FAIL: 8 of 9 closes differ from the RTL, 2 refused against 50
   every bad input failed the calibration

The target itself was seen to fail when one of its inputs was the calibrated latency (``QUEUE_MODEL_BAD_SETTINGS="command_latency=4 close_wait=5"``), with ``the calibration passed a model with command_latency=4``.

The plan described the spill chains as draining one record per chain per cycle. The model in fact took one record per cycle in all, from the north and south chains in turn, but with no merge stages or links and with a tag miss counted in the spill queue from its issue as well as in the events in flight. It now follows the specified spill path stage by stage (chapter Command queues, section Queue model). In a scratch run of 20,000 beats of tag misses on slices 4, 5 and 6 alone, both versions drain 1.000 records per cycle, and a copy of the new model that tags each record with its slice counted 26,279, 26,395 and 26,049 records for the three slices at the port. The calibration stays exact with the new spill path::

   CALIBRATION PASS: the refused cycles of all 9 closes equal the RTL's

To see what the spill path decides, the 1,000 sets of 256 keys were run with N = 32 at I = 4,096 and 1,024 with the model before the change, given the new reports (4 min 57 s with two workers), and again within ``make queue-model``. The sets compared are the 31 that refuse cycles at either interval and the 20 with the most tag misses (20,337 to 22,886 of 131,072 events, against 15,005 on average):

================================  ==========  ==============================  ==============================
Sets, N = 32                      Interval I  Spill drain before              Spill merge as specified
================================  ==========  ==============================  ==============================
31 sets that refuse               4,096       10 refuse, 118 cycles, N <= 46  10 refuse, 118 cycles, N <= 46
31 sets that refuse               1,024       31 refuse, 407 cycles, N <= 60  31 refuse, 407 cycles, N <= 60
20 sets with most tag misses      4,096       none refuse, N <= 29            none refuse, N <= 29
20 sets with most tag misses      1,024       none refuse, N <= 32            none refuse, N <= 32
all 1,000 sets                    4,096       990 covered                     990 covered
all 1,000 sets                    1,024       969 covered                     969 covered
================================  ==========  ==============================  ==============================

No set changes its refused cycles, and the needed N changes by one entry in three sets at I = 1,024 (sets 154 and 971 need one entry less, set 330 one more), none of them near 32. Over all the sizing runs the new spill path changes the summed refused cycles of ten table cells by 1 to 42 cycles (2 of 95 for the repeat sets with N = 32, under 0.5% elsewhere), the repeat sets' p90 from 31 to 30 entries, and the unlimited whole path at I = 256 from 1,275 to 1,212 commands. The spill port does not limit these sets, because it already took one record per cycle.

``make queue-model`` then ran the calibration and both sizing runs with the repeat sets added at I = 1,024, in 17 min 53 s with three workers. Every run now reports the refused cycles after each close and the longest run of refused cycles. Lines of its report for N = 32::

   key sets                     beats interval organisation  sets  refusing     refused   worst close   longest run
   256 keys                     32768     4096 shared:32     1000        10         118    18 (p99 1)     5 (p99 1)
   256 keys                     32768     1024 shared:32     1000        31         407    28 (p99 7)     5 (p99 3)
   256 keys, repeat 0.25        32768     1024 shared:32      200        36         424   31 (p99 24)     7 (p99 7)
   full keys                    32768     1024 shared:32      200        11          84   17 (p99 17)     5 (p99 3)
   256 keys                    131072     1024 shared:32      104        13        1163   28 (p99 22)     6 (p99 5)

The model now reads idle lines of the case files, so it runs the bench's long cases as the bench offers them. ``queue-model-bench`` writes the four cases and compares the model with shared queues of 32 against the release 1.1 RTL in run record Engine throughput 2, close by close (12 s, of which 8 s write the cases)::

   case                  beats misses refused     rtl longest   figure  refused by close, model/rtl where they differ
   workload_long         32768  15333       0       0       0   4.0000  equal
   workload_every_slot   32768      0       0       0       0   4.0000  equal
   workload_worst        32768  17282     132     133       5   3.9840  1:20/21
                        model by close: 1:20 6:7 8:5 10:4 11:21 12:13 17:9 20:4 23:22 25:26 26:1
   workload_even         32768  16305       0       0       0   4.0000  equal
   LONG CASES FAIL: 1 of 4 cases differ from the RTL by close

Closes 6 to 26 of ``workload_worst`` refuse the same cycles at the same offsets as the RTL's log lists. With each calibrated latency one cycle off, five to seven closes differ. Close 1 refuses at 74, 75, 76, 78, 80 in the model and at 74, 75, 76, 77, 79 in the RTL. Offering the first beat one cycle later in the model moves the slices' steps to the other parity, and the model then equals the RTL at every close of ``workload_worst`` but refuses 5 cycles after close 1 of the calibration, where the RTL refuses 4. Without the 16 idle cycles, read as if the traffic followed the configuration beat directly, the model also gives 21 after close 1. The release 1.1 RTL was run on release 1.0's long workload in Verilator to check the other side (``make engine-throughput-long ENGINE_LONG=build/rtl_long ENGINE_LONG_CASES="release_1_0_long workload_worst"``, 1 min 16 s with three threads). It refuses only the configuration beat's 2 cycles there (32,768 beats in 32,770 offered cycles), as the model does, and it repeats the 133 cycles of ``workload_worst``, so that run cannot tell the parity. The check fails on ``workload_worst`` and stays a listed miss.

Not checked here: the cause of the one-cycle difference after close 1, which needs the step phase of both RTL runs; far watermarks, late and early events and port back-pressure, which the model does not cover; and the spill merge's share under back-pressure at the spill port, which the engine bench checks.

The first beat after reset and the bench's long cases
-----------------------------------------------------

``make queue-model-bench`` failed on ``workload_worst`` alone, with 132 refused cycles against the RTL's 133, 20 of them after close 1 against 21. The release 1.1 RTL was run on the case in Verilator from a scratch copy of the engine bench in the build folder, which printed every refused cycle and, in each cycle around close 1, the pane control's hold and credit count, the command queue and port of slice 7 (54 of the 256 keys) and that slice's input buffer and issue stage. A scratch copy of the model's core printed the same. Cycles are the bench's, counted from the start of reset, and offsets are counted from the watermark beat of close 1 (cycle 1059)::

   rtl, after close 1     74 75 76 77 79 81 82 83 86 87 89 90 91 92 93 95 97 99 101 102 103
   model, after close 1   74 75 76 78 80 81 82 85 86 88 89 90 91 92 94 96 98 100 101 102

The two part at offset 77 (cycle 1136), where the RTL refuses the beat and the model takes it. From there every refusal of the model comes one cycle ahead of the RTL's. Slice 7 shows why:

======  =======================================  =======================================
Offset  RTL, slice 7                             Model, slice 7
======  =======================================  =======================================
13      close taken, phase 1                     close taken, phase 0
14      phase 0, nothing issued                  first step of the sweep
15      first step of the sweep                  event
77      beat refused at the ingest               beat taken
======  =======================================  =======================================

The slices step in the other parity against the traffic. The phase register of every slice is reset with the slice and toggles from then on, and the model steps in its own odd cycles, counting from cycle 0, the first cycle in which ``rst_n`` is high. Those two agree. The traffic does not. The bench offers the configuration beat of its long cases in that first cycle, and the RTL refuses it in cycles 17, 18 and 19 and takes it in cycle 20, because ``s_axis_ingest_tready`` is a port register that stays in reset at the first two edges that sample ``rst_n`` high (Specification, section Reset). The model had ready high from cycle 0 and took the beat at once, so its whole run lay three cycles ahead of the RTL's, an odd count, and met the other step parity. Close 1 is the first sweep with a backlog, and its last refusals fall on the parity.

Release 1.0's long workload begins with 10 idle cycles after reset. The release 1.0 RTL and bench of run record Engine throughput 1 were taken from commit 8d2d14e into the build folder and run again: they refuse the same 50 cycles as recorded, and the first beat is offered 10 cycles after reset, when ready has risen. The calibration case therefore cannot show the reset wait, which is why offering the first beat of every case one cycle later, as tried before, fitted the bench's cases and broke the calibration.

The RTL follows the Specification, which keeps the port registers in reset through edge N + 1 and has the source hold a beat offered in the first cycle after reset until ready rises (Interface, section Reset). The model was wrong. The Specification asks for steps in cycles of one parity without saying which, so the model keeps the parity of the RTL's phase registers. The model's ready register now starts low and stays low for the first two edges, so a beat offered in cycle 0 is refused for three cycles. Before the first close, the model's measured window now starts four cycles after the first beat is taken, not after the first offer, so the three cycles of the reset and the two of the configuration beat's groups stay out of every figure as before. The sizing runs' events per cycle are now counted over the beats and the refused cycles of that window.

Commands and their times, with at most two threads::

   verilator --binary --timing -j 2 ... -f build/rtl_worst/files.f      1 min 12 s, release 1.1 RTL and bench
   build/rtl_worst/verilator/bench +test=workload_worst ...              6 s, 133 refused, 21 after close 1
   scratch bench with the trace, build and run                          1 min 20 s and 7 s
   release 1.0 RTL and bench of commit 8d2d14e, build and run           1 min 15 s and 6 s, 50 refused as recorded
   make -f tests/queue_model.mk queue-model-bench, before the change    10 s, LONG CASES FAIL (1:20/21)
   make -f tests/queue_model.mk queue-model-core                         1 s
   make -f tests/queue_model.mk queue-model-bench                        2 s, LONG CASES PASS
   make -f tests/queue_model.mk queue-model-bad-input                    5 s, every bad input failed
   make -f tests/queue_model.mk queue-model QUEUE_MODEL_JOBS=2          20 min 55 s, CALIBRATION PASS

The bench's long cases after the change, with every refused cycle of ``workload_worst`` in the RTL's cycle (the model's cycle 0 is the RTL's first edge that samples ``rst_n`` high, and all 136 refused cycles, the configuration beat's three included, fall on the same cycles)::

   case                  beats misses refused     rtl longest   figure  refused by close, model/rtl where they differ
   workload_long         32768  15333       0       0       0   4.0000  equal
   workload_every_slot   32768      0       0       0       0   4.0000  equal
   workload_worst        32768  17282     133     133       5   3.9838  equal
                        model by close: 1:21 6:7 8:5 10:4 11:21 12:13 17:9 20:4 23:22 25:26 26:1
   workload_even         32768  16305       0       0       0   4.0000  equal
   LONG CASES PASS: every case refuses the RTL's cycles after every close

The calibration and the seven bad inputs give the same lines as before the change, since the calibration case's first beat comes after ready has risen. The bench check fails on each calibrated latency moved by one cycle, with 4 to 6 closes of ``workload_worst`` differing (120 to 143 refused cycles), and it failed on the model before the change.

The sizing traffic offers its first beat in the first cycle after reset too, so every sizing run now meets the other step parity, and single refused cycles move in a few sets. The run of ten organisations was repeated with two workers (31 min 29 s)::

   python3 model/queue_model.py --core build/queue_model/queue_core.so sizing --out build/queue_model/sizing_organisations.json \
     --sets-256 1000 --sets-full 200 --sets-repeat 200 --intervals-256 4096 1024 512 256 192 \
     --intervals-full 4096 1024 768 512 --intervals-repeat 4096 --organisation banked:4 banked:6 banked:8 \
     shared:16 shared:20 shared:24 shared:28 shared:32 shared:40 shared:48 --jobs 2

Lines of the report of ``make queue-model``::

   key sets                     beats interval  sets  needed N p50/90/99/max needed D p50/90/99/max
   256 keys                     32768     4096  1000  14/23/33/46          6/9/13/18
   256 keys                     32768     1024  1000  18/27/38/61          8/11/15/22
   full keys                    32768     4096   200  20/27/40/49          8/11/15/15
   full keys                    32768      512   200  61/69/75/77          21/25/29/31
   256 keys                    131072     4096   104  18/28/48/49          8/12/18/18
   256 keys                     32768     4096 shared:32     1000        11         116    17 (p99 1)     5 (p99 1)
   256 keys, repeat 0.25        32768     1024 shared:32      200        38         426   31 (p99 24)     7 (p99 7)

=================================================================  ==============  ==============
Figure                                                             Before          After
=================================================================  ==============  ==============
``workload_worst``, refused in the window (RTL 133)                132             133
``workload_worst``, refused after close 1 (RTL 21)                 20              21
calibration, closes equal to release 1.0's RTL                     9 of 9          9 of 9
bad inputs that fail the calibration                               7 of 7          7 of 7
256-key sets that refuse with N = 32, I = 4,096                    10, 118 cycles  11, 116 cycles
256-key sets that refuse with N = 32, I = 1,024                    31, 407 cycles  34, 413 cycles
1,024-key sets that refuse with N = 32, I = 4,096                  3, 35 cycles    2, 34 cycles
1,024-key sets that refuse with N = 32, I = 1,024                  11, 84 cycles   11, 89 cycles
repeat sets that refuse with N = 32, I = 4,096 and 1,024           15 and 36       14 and 38
256-key sets that refuse with banks of eight, I = 4,096            131             130
smallest N without a refused cycle, I = 4,096, 32,768 beats        48              49
the same over 131,072 beats                                        50              49
the same down to I = 512 (256 keys) and 768 (1,024 keys)           60              61
worst close and longest run with N = 32, 32,768 beats              31 and 7        31 and 7
the same over 131,072 beats                                        28 and 6        29 and 6
events per cycle of the worst refusing set, N = 32, I = 4,096      3.9959          3.9958
=================================================================  ==============  ==============

The plan stands. A queue of 32 entries is still the largest that fits the top's cell limit, the queues that cover every set (52 or 64 entries, the multiples of four above 49 and 61) do not fit, and the refused cycles per close and in a row stay within the bounds that Interface, section Flow control and back-pressure, gives. The chapter Command queues carries the new figures. The Specification, section Throughput, and the design review's table still give the earlier ones (990, 197, 969 and 189 sets, 60 commands for set 949, 28 refused cycles after one close over 131,072 beats, and 132 refused cycles with the comparison failing), as does the README's list of open items, and they need the same change.

Not checked here: the other three long cases on the RTL, whose figures stay those of run record Engine throughput 2; the step parity after reset, which the Specification leaves open and the model takes from the RTL; and a set-by-set comparison of the sizing runs, since the earlier runs' outputs were not kept.
