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
