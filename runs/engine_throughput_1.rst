Engine throughput 1: the sustained workload four times over
============================================================

The engine testbench's sustained workload (``+test=workload``) offers four slots per cycle from 256 hashed keys at W = 8, with a watermark in the last slot of every 4,096th beat. It takes 8,192 beats in 8,199 offered cycles, 32,764 events or 3.9961 a cycle, which the bench prints as 4.00. Its second close comes with its last beat, so only one sweep in the run has traffic behind it. To see whether the margin holds over many sweeps, the same case was run four times as long, outside CI, on the RTL in Verilator::

   make engine-throughput-long

The target writes the case ``workload_long`` into ``build/engine_tests/throughput/cases`` and runs the bench with ``+cases=`` pointing there and ``+refusal_report``, which lists every refused cycle after the watermark beat of the close before it. The case has the workload's seed, so its first 8,192 beats are the workload's own, and it continues to 32,768 beats and eight closes. The workload case and its run in the design description are unchanged, and the workload run of the final function checks in run record Engine mutants 1 again took 8,192 beats and 32,764 events in 8,199 offered cycles.

Result
------

The long run takes 131,062 events in 32,818 offered cycles, 3.9937 a cycle, which prints as 3.99 against the target of 4.00, and the run fails on the bench's own check, so the target exits with a failure::

   FIGURE events_per_cycle 3.99
   BENCH FAIL cycle 33387: the sustained workload took fewer than 4.00 events per cycle
   refused cycles: 50 of 32818 offered, 131062 events in 32818 offered cycles (3.9937 a cycle)
   before the first close: 3 refused, at cycles after the first offer: 2 3 3057
   after close 1 (watermark beat 4095, cycle 4125): 4 refused, at cycles after it: 74 75 76 77
   after close 2 (watermark beat 8191, cycle 8225): 3 refused, at cycles after it: 1523 2128 2130
   after close 3 (watermark beat 12287, cycle 12324): 14 refused, at cycles after it: 67 68 70 71 72 73 74 75 76 77 78 90 ...
   after close 4 (watermark beat 16383, cycle 16434): 4 refused, at cycles after it: 3668 3670 3771 3772
   after close 5 (watermark beat 20479, cycle 20534): 10 refused, at cycles after it: 87 88 90 91 92 93 94 95 96 97
   after close 6 (watermark beat 24575, cycle 24640): 2 refused, at cycles after it: 1565 1566
   after close 7 (watermark beat 28671, cycle 28738): 10 refused, at cycles after it: 58 79 80 81 82 96 97 98 979 981
   after close 8 (watermark beat 32767, cycle 32844): 0 refused, at cycles after it:

The engine therefore does not sustain four events per cycle over a long run of this workload. The sign-off workload's 4.00 rests on its single sweep with traffic behind it. The long run's own figure is 3.99, and the rate settles near one refused cycle in 650 offered.

Where the refused cycles fall
-----------------------------

Each refused cycle was traced to its cause with a scratch copy of the bench that printed, in the cycle before the refusal, the pane control's hold, the command-queue banks short of a credit, and each slice's input buffer, pending closes and command port credits. The scratch copy is not kept. There are three causes.

=============================  ==========  ==============================================================
Cause                          Refused     Closes after which it fell
=============================  ==========  ==============================================================
first beat                     2           before the first close
burst to one slice             12          before the first close, and after closes 2, 4, 6 and 7
sweep of slice 2 or 6          36          closes 1, 3, 5 and 7, 58 to 98 cycles after the watermark
=============================  ==========  ==============================================================

The two refusals at the start come from the first beat, which holds a set-window slot, a clear and two events. It is taken as three groups, so the skid buffer holds the next beat and the registered ``s_axis_ingest_tready`` falls for two cycles. Interface, section Flow control and back-pressure, states this cost, and it occurs once per run.

The other refusals follow from how the 256 keys of the workload hash. The slices hold 32, 23, 44, 27, 31, 25, 40 and 34 keys (37 and 35 live slots in slices 2 and 6), so slice 2 receives 0.69 events per cycle and slice 6 0.62, against the mean of 0.5. During a sweep a slice takes one event every other cycle. Slice 2's sweep of 37 keys lasts about 80 cycles, in which its backlog grows by about 15 commands. The back-pressure then runs as follows:

1. The slice's input buffer of 16 commands fills (13 to 14 held, 0 or 1 credit left at the top's command port).
2. The command port stops popping the slice's command queue in the top, and the queue bank of the lane that the next event uses fills.
3. The pane control's credit count for that bank reaches zero, so ``room`` is low and stage 1 holds its group.
4. The ingest skid buffer takes the beat in the pin register, and the registered ``tready`` falls.

Refusals of this kind come 58 to 98 cycles after the watermark beat, towards the end of the sweep, and a few more while the slice works off its backlog at one command per cycle. After closes 2, 4 and 6 the same sweeps passed without a refusal (each of those sweeps took 568 events in 142 offered cycles, four a cycle), so the refusals recur at four of the seven closes that have traffic behind them, not at every close.

Between sweeps slice 2 still receives more than one event per cycle for a few beats at a time. Beats 3,045 to 3,052, for example, carry 12 of its events, six of them in lane 2 in a row. The command port sends one command per cycle, so the lane's bank of four entries fills while the slice's own buffer holds only two commands and 10 or 11 credits are left. The path into the ingest is then the same as in steps 2 to 4.

Both causes are the margin of the throughput plan. The plan gives each slice half an event per cycle on average and a sweep intake of exactly half an event per cycle, which leaves no margin for a slice whose share of the keys is above the mean. With 256 hashed keys the share of the busiest slice is well above it. The design was not changed for this run, because the RTL is frozen.

Figures
-------

=====================================  ===================  ======================
Figure                                 Workload (sign-off)  Workload, four times
=====================================  ===================  ======================
beats                                  8,192                32,768
closes with traffic behind them        1                    7
offered cycles                         8,199                32,818
refused cycles                         7                    50
events per offered cycle               3.9961 (4.00)        3.9937 (3.99)
=====================================  ===================  ======================

Not checked
-----------

Only this seed and key set were run. Another set of 256 keys spreads them differently over the slices and gives other figures, and a key set that spreads them more evenly may give 4.00. The run is on the RTL alone, not on a netlist. The long case is generated into the build folder on each run and is not committed.
