Command queue review tests: far watermarks, late and early events and the credit sum
====================================================================================

Four findings of the command queue plan's review (design review, findings 2, 3, 4 and 8 of the command queue plan) named a test that had not been run. Three are directed cases of the engine bench, written from Interface, sections Flow control and back-pressure and Slice ports, and Specification, section Ingest and crossbar. The fourth is a pair of assertions in the RTL. All ran on the release 1.1 RTL in Verilator with three threads.

The directed cases are written by ``tests/gen_engine_cases.py`` into the build folder and run by ``make engine-directed`` beside ``pane_length``. The bench is then built with ``RTL_PROBES``, which lets it read the pane control's credit counts and each slice's queue and command port by name. Those names exist only in the RTL, so the cases do not run on a netlist, and a case that needs the probes fails when they are missing. With the probes every run also ends with a check that every credit count is back at 32, every port at 16 credits and every queue empty. Three stimulus operations were added to the bench:

=========  ===============  ================================================================================
Operation  Name             Stimulus
=========  ===============  ================================================================================
5          refusal          from here, the longest run of refused cycles must not exceed the count
6          watch            the slice in bits 2:0 must send ``count`` far closes from a full queue with one
                            port credit, with a write to the queue before the close's clear is sent
7          drain floor      every later close gets at least ``count`` cycles in the bench's drain allowance
=========  ===============  ================================================================================

Cases
-----

``far_watermark_full_queue`` (finding 2) makes all 128 slots of slice 5 live, closes a pane so that the slice sweeps at one command every other cycle, and sends one event a beat to it, which keeps its queue full. A watermark that crosses more than W panes follows, at W = 2 (five panes) and at W = 8 (twelve panes, through the divider). In both the close left a full queue while the port held its last credit, the early credit let a new command into the freed entry, and the clear was the next command that the slice received:

.. code-block:: text

   far close to slice 5 at cycle 380: queue 32 of 32, 1 port credit(s), clear sent 2 cycles later after 1 writes to the queue
   far close to slice 5 at cycle 1728: queue 32 of 32, 1 port credit(s), clear sent 2 cycles later after 1 writes to the queue

The bench's drain allowance counts the records of a close, while the busy slice steps its 128 slots at every close whether they emit or not and takes the 48 commands queued ahead of the close first. The first run failed that allowance (674 records in 814 cycles against 782), so the case raises the allowance to two cycles for each of those 176 steps and commands. The drain check is not what this case tests.

``late_early_one_slice`` (finding 4) sends 64 late and 64 early events to slice 2 among events to every slice: in groups of four in one beat, one of each beside events of the open pane, at the pane edges (P - 1 and P + L), and in groups of four while slice 2 sweeps 48 keys and events to it alone fill its queue, which reached 32 entries. The generator counts the late and early spills of slice 2 and refuses to write the case unless there are 64 of each.

``far_watermark_every_slot`` (finding 8) makes one key live on every slot of every slice at W = 8, then sends a watermark that crosses ten panes, followed by 2,000 beats of four events. The bound on the refused run comes from Interface, section Flow control and back-pressure. The clear waits in each slice for its W sweeps, which the emit port bounds at 512 cycles a close with 1,024 live keys, a watermark that crosses more than eight panes waits up to 40 cycles for the new pane start, and the registered ready can refuse one cycle after room appears. The bound is therefore 8 x 512 + 40 + 1 = 4,137 cycles. The watermark is the last slot of its beat, so the extra cycle for slots behind a control slot does not apply.

Assertions on the credit sum
----------------------------

No module sees both a credit count and the entries of its queue, so the sum is checked from each side, with the other side taken from the signals between them. The debit lands with the queue write, so no write is in flight. A credit given back a cycle ahead of its pop is counted until the pop.

======================  ==================================================================================
Module                  Check, per slice
======================  ==================================================================================
``swag_pane``           credit count + entries (from stage 2's writes and the pops that the returns stand
                        for) = 32 + the credit returned ahead in the last cycle
``swag_command_queue``  credits (from the writes and the returns) + entries = 32 + the credit returned
                        ahead in the last cycle
======================  ==================================================================================

The first fails when the debit differs from the writes, the second when a return differs from a pop. Together they hold the credit count plus the entries at the depth. Both are written like the other assertions of the RTL, behind ``check_arm``, and their registers feed only the assertions.

Results
-------

Commands and their times, with three threads::

   make engine-directed                       46 to 57 s, 45 s of it the build; all four cases pass
   make verify-engine SIM_THREADS=3           92 to 105 s, all 24 runs pass (12 in each simulator)
   make engine-throughput-long                80 s, three cases pass, workload_worst fails as before
   make check-engine-cases                    1 s, pass

=============================  =======  ======  =======  ======  ========  ==================================
Case                           Beats    Closes  Records  Spills  Run time  Result
=============================  =======  ======  =======  ======  ========  ==================================
``pane_length``                5        3       6        5       0.1 s     pass
``far_watermark_full_queue``   744      14      3,508    230     0.8 s     pass, 2 of 2 watched far closes
``late_early_one_slice``       235      4       574      179     0.2 s     pass, every credit back
``far_watermark_every_slot``   2,259    9       9,216    0       1.3 s     pass, 3,826 refused in a row
=============================  =======  ======  =======  ======  ========  ==================================

.. code-block:: text

   refused cycles from cycle 278: 3862, the longest run 3826 cycles to cycle 4221, bound 4137

The longest refused run after the far watermark is 3,826 cycles, 311 under the bound. The long runs give release 1.1's figures of run record Engine throughput 2 (4.0000 on three sets, 133 refused cycles and 3.9838 on ``workload_worst``, a listed miss), every credit back at the end. No assertion fired in any run. The cases are short, and ``make ci`` runs ``make engine-directed`` as one of its steps.

Bad inputs
----------

Each check was run once on a scratch copy of ``rtl/`` with one change:

========================================================  ==============================================  ============================================================
Change                                                    Runs                                            Result
========================================================  ==============================================  ============================================================
debit one short (``writes - 1`` in the pane control)      the three directed cases and ``window3``        the pane control's check fires at 30 ns in every run
no return at the pop (``pop_return`` held low)            the same                                        the queue's check fires at 31 ns in every run
clear read from the popped entry when it is sent          ``far_watermark_full_queue``, ``window1``,      the case fails (slice 5 gets an event in place of its clear,
                                                          ``window3``, ``window8``, ``clear``             then wrong records), as do ``window3`` and ``clear``
late and early events debited, pane check removed         ``late_early_one_slice``, ``window1``,          every run stops with no transfer for 4,001 cycles
                                                          ``window3``, ``window8``, ``spill``
emit ready in 80% of cycles (``+emit_ready_pct=80``)      ``far_watermark_every_slot``                    4,812 refused cycles in a row, over the bound, fails
========================================================  ==============================================  ============================================================

The third change is the plan as first written, with the clear sent from the entry after the early credit has freed it. It passes ``window1`` and ``window8``, whose far closes leave queues of one entry.

Not run or not checked
----------------------

Synthesis drops the assertions and their registers: the top's synthesized netlist with them equals the one without, byte for byte (md5 ``cb337071``), and so does the slice's (``a41b97ff``). The bench with these cases also passed every run of the design description from the zero start and from six random starts of the simulator. The directed cases ran in Verilator on the RTL alone, not in the four-state simulator and not on a netlist.

No assertion of the RTL runs in the four-state simulator. There ``check_arm`` starts with its reset input unknown, its count becomes unknown, and a test of an unknown count never updates it, so ``armed`` stays unknown and every check behind it is off. The four-state runs of ``make verify-engine`` therefore check none of the RTL's assertions, the new ones included, and a failed assertion there (``[ProcAssertFail]``, exit 1) would not be matched by that target's log check either. Neither was changed here. Every result above on the assertions is from Verilator.
