Engine throughput 2: a figure that fails on any refused cycle, and four long key sets
=====================================================================================

The engine bench printed ``events_per_cycle`` with two decimals over every offered cycle, so the sustained workload's 3.9961 passed as 4.00, and its one sweep with traffic behind it hid the misses that run record Engine throughput 1 found over a longer run. The bench and the cases were changed so that the figure can pass only when the engine refuses no cycle of the traffic, and the long runs were extended to four key sets. They ran first on the release 1.0 RTL, which refuses cycles in every one of them, and then on the release 1.1 RTL, whose command queues of 32 entries any lane can fill (chapter Command queues).

Changes to the bench and the cases
----------------------------------

The figure is now measured over a window. The window opens in the first cycle in which a beat is offered after the configuration beat, and closes in the cycle in which the last beat is taken. The figure is the number of event and watermark slots taken in the window over the number of cycles of the window in which a beat was offered, printed with four decimals. A watermark slot is counted because it takes an ingest slot as an event does. Every slot of the workload after the configuration beat holds an event or a watermark, so the figure is 4.0000 exactly when no cycle of the window is refused, and a run whose name begins with ``workload`` fails on any refused cycle. The bench prints the refused cycles of the window after each close, counted from the watermark beat of that close.

The sustained workload keeps its 8,192 beats at W = 8 from 256 hashed keys, but closes a pane every 1,024 beats instead of every 4,096, so seven of its eight closes have traffic behind them. Its first beat holds only the window setting and the clear, and 16 idle cycles follow it. That beat is taken as several groups and stops ingest for two cycles, as Interface, section Flow control and back-pressure, states, and the idle cycles keep this cost out of the window. The files in ``tests/cases/engine`` were regenerated with ``make engine-cases``, and ``make check-engine-cases`` passes.

``make engine-throughput-long`` now writes and runs four cases of 32,768 beats, each with a close every 1,024 beats (32 closes) and W = 8. The generator finds the extreme 256-key sets itself, from the key hash of the reference model, over ``random_keys(random.Random(seed), 256)`` for seeds 1 to 1,000.

=======================  ==========================================  ============================  ===========
Case                     Keys                                        Keys per slice, 0 to 7        Live slots
=======================  ==========================================  ============================  ===========
``workload_long``        the workload's 256 (seed 1)                 32 23 44 27 31 25 40 34       226
``workload_every_slot``  one key on every slot of every slice        128 each                      1,024
``workload_worst``       seed 949, the largest busiest slice         30 25 19 38 27 36 27 54       222
``workload_even``        seed 71, the smallest busiest slice         32 31 31 32 28 34 34 34       224
=======================  ==========================================  ============================  ===========

The busiest slice of the 1,000 sets holds 34 to 54 keys, 40 at the median. Seed 949 is the only set with 54 (21.1% of the keys, 0.84 events per cycle for that slice), and seeds 71, 132, 242 and 734 share the smallest figure of 34, of which the lowest seed was taken. ``workload_long`` has the workload's seed, so its first 8,192 beats are the workload's own.

Results on the release 1.0 RTL
------------------------------

Commands and their times on this machine, with three threads::

   make engine-cases                          2 s
   make check-engine-cases                    2 s, pass
   make verify-engine SIM_THREADS=3         117 s, 23 of 24 runs pass, workload fails in both simulators
   make engine-throughput-long              102 s, all four cases fail

The sustained workload, as the design description runs it, in both simulators:

.. code-block:: text

   FIGURE events_per_cycle 3.9859
   window: 8191 beats, 32756 events and 8 watermarks taken in 8220 cycles, 29 refused
   BENCH FAIL cycle 8800: 29 cycles of the window refused, so the workload took fewer than four events per cycle

=======================  =======  ==============  ========  ===============
Case                     Beats    Window cycles   Refused   Events per cycle
=======================  =======  ==============  ========  ===============
``workload``             8,192    8,220           29        3.9859
``workload_long``        32,768   32,944          177       3.9785
``workload_every_slot``  32,768   32,967          200       3.9757
``workload_worst``       32,768   33,596          829       3.9013
``workload_even``        32,768   32,768          1         3.9999
=======================  =======  ==============  ========  ===============

Refused cycles after each close, where close 0 stands for the cycles before the first close. The sustained workload's eight closes are the first nine rows of ``workload_long`` and add up to its 29.

=====  ========  ==========  =====  ====
Close  Workload  Every slot  Worst  Even
=====  ========  ==========  =====  ====
0      0         0           14     0
1      0         9           45     0
2      1         0           9      0
3      15        22          15     0
4      5         3           14     1
5      1         15          6      0
6      7         0           42     0
7      0         0           28     0
8      0         2           43     0
9      11        8           22     0
10     26        14          33     0
11     14        17          41     0
12     15        1           41     0
13     2         0           18     0
14     9         9           12     0
15     0         0           17     0
16     0         0           33     0
17     6         13          33     0
18     0         4           18     0
19     2         20          22     0
20     11        0           34     0
21     17        2           23     0
22     0         2           15     0
23     1         32          44     0
24     0         6           20     0
25     5         0           52     0
26     10        3           36     0
27     3         17          17     0
28     11        1           15     0
29     0         0           18     0
30     5         0           32     0
31     0         0           17     0
32     0         0           0      0
=====  ========  ==========  =====  ====

The pattern is the one of run record Engine throughput 1. With the workload's keys most refusals fall 45 to 113 cycles after a watermark, where that record found the ends of the sweeps of slices 2 and 6, and a few fall 500 to 1,000 cycles after it, where it found bursts of events to one slice. Their causes were not traced again here. With every slot live each slice holds 128 keys, each close gives about 1,024 records, which drain in 529 to 540 cycles, and most refusals fall 80 to 280 cycles after the watermark, while the slices sweep at half an event per cycle of intake. The worst set refuses after every close with traffic behind it, and 14 times before the first close, where no sweep runs, which points to bursts to its slice 7 (54 keys) and was not traced further. The most even set refuses once in 32,768 cycles, 549 cycles after the fourth close, so an even spread of keys does not reach four events per cycle on this RTL either.

The pass path of the check was seen on a lighter load: the workload with ``+valid_pct=70`` (a beat offered in 70% of the cycles) gives ``FIGURE events_per_cycle 4.0000`` with 0 of 8,191 cycles refused and ``BENCH PASS``. At 95%, 90% and 80% it still refuses 12, 10 and 2 cycles.

Results on the release 1.1 RTL
------------------------------

The same bench, cases and targets on the release 1.1 RTL, in Verilator with three threads::

   make verify-engine SIM_THREADS=3         117 s, all 12 runs pass in both simulators
   make engine-throughput-long               73 s, three cases pass, workload_worst fails

.. code-block:: text

   FIGURE events_per_cycle 4.0000
   window: 8191 beats, 32756 events and 8 watermarks taken in 8191 cycles, 0 refused

=======================  =======  ==============  ========  ===============
Case                     Beats    Window cycles   Refused   Events per cycle
=======================  =======  ==============  ========  ===============
``workload``             8,192    8,191           0         4.0000
``workload_long``        32,768   32,767          0         4.0000
``workload_every_slot``  32,768   32,767          0         4.0000
``workload_worst``       32,768   32,900          133       3.9838
``workload_even``        32,768   32,767          0         4.0000
=======================  =======  ==============  ========  ===============

The worst set refuses after 11 of its 32 closes: 21, 7, 5, 4, 21, 13, 9, 4, 22, 26 and 1 cycles after closes 1, 6, 8, 10, 11, 12, 17, 20, 23, 25 and 26, each 66 to 141 cycles after the watermark, at the end of the sweep of its slice 7, which holds 54 of the 256 keys and receives 0.84 events per cycle. The command queue model puts the queue that this set needs at 60 entries, beyond the top's cell limit, so this run stays a listed miss (chapter Command queues).

Spill share at a merge stage
----------------------------

The ``spill`` case now marks the start of its storm of tag misses on slices 4, 5 and 6 with a stimulus line (operation 4, slice mask in bits 7:0). From there the bench counts, at the spill port, the records of each of those slices that leave while every one of them is backlogged, that is, while at least 24 of its tag misses have been taken at the ingest and not yet seen at the port. The run fails when fewer than 300 records were counted, or when a slice's count differs from an equal share of the counted records by more than 5% of that share.

Survivor 93 of run record Engine mutants 1 was applied to a scratch copy of ``rtl/`` in the build folder, with the Q output of ``owed[1]`` read as 0 in stage 6 of the spill merge alone:

.. code-block:: text

   -  assign owed_next = capture ? 3'(UPSTREAM) : up_pop && owed != 3'd0 ? owed - 3'd1 : owed;
   +  logic [2:0] owed_q;
   +  assign owed_q = (!FRAMED && SLICE_ID == 3'd6) ? {owed[2], 1'b0, owed[0]} : owed;
   +  assign owed_next = capture ? 3'(UPSTREAM) : up_pop && owed_q != 3'd0 ? owed_q - 3'd1 : owed_q;

The design description's one run of the case, ``+test=spill +spill_ready_pct=50 +spill_stall=800 +seed=5``, was run on both copies in Verilator and in the four-state simulator, which gave the same counts:

======================  =============================  =========  =========
RTL                     Slices 4, 5, 6                 Counted    Verdict
======================  =============================  =========  =========
unchanged               454, 456, 457                  1,367      pass
survivor 93             7, 9, 31                       47         fail
======================  =============================  =========  =========

.. code-block:: text

   spill share while slices 01110000 were backlogged: slice 4 7 slice 5 9 slice 6 31, 47 records
   BENCH FAIL cycle 10356: only 47 spill records while every slice of 01110000 was backlogged, fewer than 300
   BENCH FAIL cycle 10356: slice 4 got 7 of 47 spill records while backlogged, not within 5% of an equal share
   BENCH FAIL cycle 10356: slice 5 got 9 of 47 spill records while backlogged, not within 5% of an equal share
   BENCH FAIL cycle 10356: slice 6 got 31 of 47 spill records while backlogged, not within 5% of an equal share

With the change, slice 6 takes about two records in three and works off its backlog within the 47 records counted, while slices 4 and 5 hold the ingest back. After that slice 6 is no longer backlogged and the share evens out, so the counted window stays short. Both the share and the length of the window fail the run. On the unchanged RTL the three counts differ by at most 3 records of 1,367.

Not checked
-----------

The long cases ran in Verilator on the RTL only, not in the four-state simulator and not on a netlist. The survivor was checked on the one run of the design description that holds the storm, and sign-off's mutant check itself was not run again. The port trace comparison requires a passing workload run from each of its three sources, and the frozen RTL now fails the workload by its refused cycles.
