Top placement: the engine's long paths closed in the RTL
=========================================================

The placed top missed setup by 173 ps on the RTL with sixteen slice credits, and every failing path lay in the engine's own logic: the hold of the pane control's stage 1, the queue writes, the pane boundaries and the spill merge. Each was fixed in the RTL and the top was synthesized and placed again after each step. All runs place the top on the views of the routed slice with its 16-command input buffer (LEF of 145.04 x 144.99 um, a timing model per corner) in a die of 723.60 x 361.80 um, so every figure is an estimate. Slacks are at SS with OCV derates, 35 ps of setup uncertainty and ideal clocks, after placement repair.

Stage 1 hold and the queue flags
--------------------------------

Stage 1 of the pane control held its group until every queue bank it would write had room, read from the full flags of the eight queues in the bus strips. The flags crossed the die into a 32-bank reduction whose result enables some 500 stage 1 registers and the ingest's pop::

   Startpoint: u_pane.s1_operation[1]$_DFFE_PP_
   Endpoint: u_pane.s2_need[23]$_SDFF_PP0_
                            -173.2   slack (VIOLATED)

The pane control now keeps a credit count per bank beside stage 1. A write spends a credit and each queue returns it from a register a cycle ahead of the pop, which its next state already decides, so the wires from the strips end at the count and the hold is decided from local registers. A group written into an empty queue is popped before the pane control could learn of it, and that credit returns at the pop itself. Returning the credit at the pop itself, with a third register stage on the queue writes, took the sustained workload to 8,212 offered cycles for its 8,192 beats (3.99 events per cycle), and the third stage alone to 8,202, so neither was kept.

The queue data came from stage 2 through the late and early compares of events behind a control slot, whose type bit was decided against the pane state that slot had just written (-65.4 ps from ``pane_start`` into the queue entries). A group now ends at its watermark or configuration slot, so every event is classified in stage 1 and the queue writes and data come straight from stage 2 registers. A beat with a control slot ahead of other slots takes one cycle more per such slot, which the workload does not notice.

Pane boundaries
---------------

Each boundary P + iL was the start plus up to two shifted copies of the length, a three-input add that synthesis built as a ripple of full adders (-63.5 ps, -140.3 ps in the next run). The odd multiples 3L, 5L, 7L and 9L are now registered, so each boundary is one add. They follow the length a cycle later, so a watermark or clear waits one cycle more behind a clear.

Spill merge and its ready
-------------------------

The last stage of each spill chain stands beside slices 3 and 7, and its count drove the spill port register through the round robin and the inverse hash in one cycle (-74.6 ps). A two-entry link at the end of each chain now takes the long wire in a cycle of its own, and the late queue holds two credits for the late link, returned a cycle after that link's pop. With the links alone the spill ready pin reached them through the pop, and placement had put them between the chain and the port::

   Startpoint: m_axis_spill_tready (input port clocked by clk)
   Endpoint: u_spill_merge.g_end[1].u_end_link.count[1]$_SDFF_PP0_
                             -97.4   slack (VIOLATED)

A skid register behind the spill port's output register now takes the record that ready refuses, so the merge sees a registered ready and ``m_axis_spill_tready`` reaches only the two port registers.

Reset pin
---------

The reset pin at the middle of the north edge reached the ingest's ready register and its skid buffer pointers on the west edge (-248.9 ps into ``s_axis_ingest_tready``, -179.8 ps into ``read_pointer`` in one run). A registered copy of the pin was tried for the three port registers. The engine testbench requires them low in the cycle after the first edge that samples ``rst_n`` low, they fell one edge later, and both reset runs failed. The pin therefore still resets the three port registers, as Interface, section Reset, states, and the skid buffer takes the ingest's own reset. In the last run the worst path from ``rst_n`` has 106.3 ps to spare, into the spill port's ``tvalid``.

Results
-------

=========  =============================================  =======  ========  =========  =========  =========
Run        RTL                                            Cells    WNS (ps)  TNS (ps)   Hold (ps)  Area um2
=========  =============================================  =======  ========  =========  =========  =========
top_rtl_1  16 credits, as before                          40,695   -173.2    -5,941.6   17.7       10,115.2
top_rtl_2  bank credits, groups end at a control slot     40,020   -279.1    -20,347.3  20.9       9,857.2
top_rtl_3  registered multiples of the length             40,875   -128.0    -9,574.3   20.8       10,065.1
top_rtl_4  spill links, without the port skid             41,138   -97.4     -1,379.9   16.7       10,278.0
top_rtl_5  spill links and port skid                      41,544   -12.0     -12.0      20.9       10,306.8
top_rtl_6  ingest buffer off the reset pin                41,524   -28.4     -57.5      19.8       10,259.7
=========  =============================================  =======  ========  =========  =========  =========

Cells are those of synthesis, against a limit of 42,000. The worst path of the second run was the clear's end-time add (-279.1 ps), which has -6.6 ps in the last run, so the pane control's adders move by well over 100 ps from one netlist to the next. The last two netlists differ only in four reset inputs, so their 16 ps apart show the spread that placement alone brings.

The last run misses by 28.4 ps on the late and early compares of stage 1 (``s1_time`` into ``s2_skip``), a 32-bit compare that synthesis built as a chain of complex gates and placement did not speed up. The global route of that run leaves 1 track of overflow, at (330.6, 185.8) um in the central channel, and the central channel is 55 to 62% full where it passes the first three slice columns.

The engine testbench passes every run of the design description in both simulators, the sustained workload takes 8,192 beats in 8,199 offered cycles (4.00 events per cycle), and the reset runs pass from random start states.

Not run: the clock tree, routing and the fast corner. The top's netlist rule does not list the RTL among its inputs, because the file list is read after ``flow/top.mk``, so each run above removed the netlist before ``make place-top``.
