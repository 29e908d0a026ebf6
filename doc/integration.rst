Integration
===========

The engine is delivered as one hard macro, ``swag``, with the eight ``swag_slice`` partitions and 96 SRAM macros inside it. It sits between the parser, which drives its ingest port, and the egress DMA, which takes its emit and spill ports. Port functions, record layouts and ordering rules are given in the Interface chapter. This chapter gives what the chip integrator needs beyond them.

Views
-----

=================  =====================================================================
View               Contents
=================  =====================================================================
GDS                the engine with the slices merged in
LEF                abstract of the engine, pins and obstructions on M1 to M9
Liberty            timing model of the engine at SS, TT and FF
netlist            the final Verilog netlist of the top, with the slice netlist beside it
SPEF               parasitics of the top and of the slice, per corner
SDC                the functional and the shift-mode constraints of the top
=================  =====================================================================

``make handoff`` gathers these views of both revisions at both levels in ``build/handoff/`` (see Revisions). The engine's abstract and its Liberty at SS, TT and FF are written from the routed top with its extracted parasitics, each corner in a session of its own with the slices' views of the same corner, and from constraints without the port drivers, so that the chip's own drivers count once (``make views-top``). The slice's views are written the same way from the routed slice (``make views-slice``), and the top's floorplan and placement use them; in CI they come from the placed slice with estimated parasitics. All rest on the typical-only SRAM views, so every figure taken from them is an estimate. The constraints of each mode are written by the timer from the routed database once the tree is built, so that the port budgets stand as plain delays with their reference pins resolved and the files source nothing of a tool installation.

The PDK gives one set of extraction rules, a single model with no temperature term, and the sign-off command times every corner with it. Each corner's SPEF is extracted from that model in an extraction of its own, so the three files of a level hold the same resistances and capacitances, and the corners differ only in the Liberty of the cells and blocks. No RC corner is derived from it by scaling.

Clock
-----

``clk`` is the only clock. Its pin is in the middle of the north edge, on M7. From that pin the insertion delay to every flop and SRAM clock pin inside the engine is at most 595 ps, with a skew of at most 100 ps, at every corner. The engine's ports have no retiming register on the outside, so the parser's and the egress DMA's clock trees must be balanced to the engine's insertion delay. Every data and valid port is registered next to its pin. ``m_axis_emit_tready`` and ``m_axis_spill_tready`` are the exception: each loads its port's output register directly, because that register must change at the edge of the transfer, and so fans out to every bit of it in the 611 ps that its 530 ps input budget leaves inside the engine. ``m_axis_spill_tready`` also loads a skid register of the same width behind the spill port, and reaches no other logic. ``rst_n`` resets the registers of ``s_axis_ingest_tready``, of both ``tvalid`` outputs and of ``m_axis_emit_tkeep`` and ``m_axis_emit_tlast`` directly, besides its reset tree.

In scan shift the same pin carries a 100 MHz clock.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must be held low for at least 16 cycles. No port takes a transfer after the first edge that samples ``rst_n`` low until reset has ended, and ``s_axis_ingest_tready`` rises no later than the ninth edge after the first that samples ``rst_n`` high (Interface, section Reset). The neighbours may hold valid high across the reset, and a beat offered in the first cycle after it is taken once ``tready`` rises.

Port timing
-----------

The budgets below are the time outside the engine, measured from the mean clock arrival at the engine's port registers. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The minimum delay is 0 ps on every port.

=======================================================  =========  ============
Ports                                                    Direction  Budget
=======================================================  =========  ============
``s_axis_ingest_tdata``, ``s_axis_ingest_tvalid``        in         530 ps
``s_axis_ingest_tready``                                 out        470 ps
``m_axis_emit_tdata``, ``tkeep``, ``tlast``, ``tvalid``  out        470 ps
``m_axis_emit_tready``                                   in         530 ps
``m_axis_spill_tdata``, ``m_axis_spill_tvalid``          out        590 ps
``m_axis_spill_tready``                                  in         530 ps
``rst_n``, ``scan_en``, ``scan_in``                      in         530 ps
``scan_out``                                             out        470 ps
=======================================================  =========  ============

In shift mode every port has a quarter of the 10 ns period.

Pins
----

=======================================  ===============================================
Pins                                     Placement
=======================================  ===============================================
``s_axis_ingest_*``                      west edge, on M4
``m_axis_emit_*``                        east edge, north part, on M4
``m_axis_spill_*``                       east edge, south part, on M4
``clk``                                  middle of the north edge, on M7
``rst_n``, ``scan_en``                   north edge, beside ``clk``, on M5
``scan_in[j]``, ``scan_out[j]``          north edge above slices 0 to 3, south edge below slices 4 to 7, on M5
=======================================  ===============================================

The outline is a 2:1 rectangle, 723.60 x 361.80 um with the slice of the frozen RTL (Specification, section Floorplan). It follows the slice outline, which is set by the slice's netlist, and changes only if that netlist changes.

Power
-----

The engine's power is carried on M8 and M9, which hold no signal. The supply must be fed from bumps 40 to 50 um apart on each rail. The engine's share of the static IR-drop limit of 3% is 2.5% from the bumps to the slice supply pins and 0.5% inside each slice. The drop analysis counts every SRAM macro at its own Liberty power plus 3 mW.

Scan
----

The engine has eight scan chains, ``scan_in[j]`` to ``scan_out[j]``. Chain j runs through the top's flops nearest slice j and then the four chains of slice j, 15,851 or 15,852 flops in all on the routed engine (Specification, section Scan). Shift runs at 100 MHz with ``scan_en`` high. In functional mode ``scan_en`` must be held low, and the clock gates then follow their functional enables.

``scan_en`` is static in both modes: sign-off holds it at 1 in shift mode and at 0 in functional mode, so its change between shift and capture is not timed, and its 530 ps budget in the table above is not met by a change of ``scan_en`` within one functional cycle. On the routed base top it reaches the farthest scan flop 729 ps after the port at SS, through its buffer tree (the top's final stage report, run record Clean rebuild 4, whose ``setup_wns_ps`` of -281 ps is this path, timed there with the functional port budget). A tester changes ``scan_en`` at least one shift cycle (10 ns) before the next clock edge.

The host's view
---------------

Records leave in frames, one per pane close, each ended by a beat with ``tlast`` high. A host groups records by their sequence number, not by frame, since a key that lagged behind the sweeps can send its records for a later close before the ``tlast`` beat of the earlier one (Interface, section Emit framing). A close with no live key still gives a ``tlast`` beat, with ``tkeep`` all zeros.

Sequence numbers count panes modulo 4,096, and a watermark that crosses more than W panes emits only its first W closes. When the number of panes that it crosses lies within W of a multiple of 4,096, a later close can therefore carry the sequence number of one of that watermark's own closes. Its records always follow the ``tlast`` beat of that earlier close, so the host tells them apart by frame.

Tag misses, late and early events leave on the spill port with their reason. Spill records of one slice keep the order of their events, and there is no order between slices.

Revisions
---------

Two revisions of the engine are delivered. The base revision wraps pane sums and counts, as today's host library expects. The ECO revision saturates them and reports the loss in the record's overflow bit. The ECO changes only the slice's logic and is made on the frozen routed slice, so both revisions have the same outlines, pins and clock tree at both levels, and the top's own layout is the same in both.

Views by revision
~~~~~~~~~~~~~~~~~

``make handoff`` writes one folder per revision and level under ``build/handoff/``:

=====================  ==========================================================================
Folder                 Views of
=====================  ==========================================================================
``base/swag_slice``    the routed base slice
``base/swag``          the routed base top, timed with the base slice's views
``eco/swag_slice``     the ECO slice, made by the ECO script on the routed base slice
``eco/swag``           the base top's layout around the ECO slice, as in the table below
=====================  ==========================================================================

Every folder holds the same set of files, named after its level (``swag_slice`` or ``swag`` in place of ``LEVEL``):

=======================================================  ================================
File                                                     View
=======================================================  ================================
``LEVEL.gds``                                            layout
``LEVEL.lef``                                            abstract
``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``     timing model per corner
``LEVEL.v``                                              final netlist, without tap cells
``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``  parasitics per corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``                  constraints per mode
=======================================================  ================================

The top of the ECO revision is not laid out again. Its views are made from the base top's routed database as follows (``make eco-top-layout`` builds the GDS and the block views in ``build/eco/top``):

=======  ==========================================================================================
View     Source in the ECO revision
=======  ==========================================================================================
GDS      the base top's routed DEF, streamed with the ECO slice's GDS in place of the base slice's
LEF      the base top's routed database, with the ECO slice's abstract
Liberty  the base top's routed database and parasitics, with the ECO slice's timing model of the
         same corner
netlist  the base top's netlist, unchanged
SPEF     the base top's parasitics, unchanged, since none of the top's own wires moved
SDC      the base top's routed database, with the ECO slice's slow timing model
=======  ==========================================================================================

The overflow bit
~~~~~~~~~~~~~~~~

Nothing at the ports tells the revisions apart, so the host library must know which revision it reads. In the base revision the overflow bit (record bit 124) is always 0, and the window's sum and count wrap modulo 2^32 and 2^16. In the ECO revision they never wrap. While the overflow bit is 0 they are exact. When it is 1, a pane of the window saturated or the window's sum or count did not fit its field, and both are then lower bounds of the true values. The maximum is exact in both revisions. Interface, section Saturation in the ECO revision, gives when the bit is set and when it clears. The host library must read the overflow bit only with the ECO revision.

Sign-off of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision is signed off at both levels in every release (release 1.2: run records Release runs 3 and Release runs 4). Its slice passes sign-off, the goal of at most 300 cells added or moved included (295 in release 1.2: 293 added and 2 moved), and its frozen check keeps the base slice's clock tree, pins, pin order and outline, with only the 22 flops that the ECO adds excepted. Its top gives the base top's setup and hold slack. It has no frozen check of its own, because its own layout is the base top's routed DEF itself, and the change is judged at the slice; a comparison of the top cell's own shapes and placements in the two revisions' GDS finds them the same (``make eco-top-frozen``). Every own check passes on the revision, and the ECO slice's hold margin at FF is +4.2 ps in its sign-off and +5.0 ps in flat timing (run record Release runs 3).

Release 1.1
-----------

Release 1.1 changes the top's command queues alone, so that the engine takes four events every cycle on the traffic that the Specification, section Throughput, states. For the integrator it changes one thing, the back-pressure on the ingest port:

========================================  ==============================  ===============================
Ingest refused                            Release 1.0                     Release 1.1
========================================  ==============================  ===============================
after one close, hashed keys, W = 8       up to 14 beats, some closes     none for 989 of 1,000 sets of
                                                                          256 keys; at most 31 cycles a
                                                                          close and 7 in a row in the
                                                                          rest of the modelled sets, which
                                                                          bound no other set
in a row after a watermark that crosses   the W sweeps of its closes      the same, at most 3,826 cycles
more than W panes                                                         measured at W = 8 with 1,024
                                                                          live keys against 4,137
========================================  ==============================  ===============================

The parser in front of the engine must still absorb these refusals (Interface, section Flow control and back-pressure). Nothing else changes at the boundary. The outline, the pins and their order are release 1.0's, which the sign-off command's frozen check holds against release 1.0's routed top. The constraints, the port budgets and the clock budget are unchanged, and the flat clock insertion is 495.2 ps at SS with 80.3 ps of skew, within the 595 ps and 100 ps of the budget (run record Top placement 4). The slices of both revisions are release 1.0's, byte for byte, so their views do not change, and the revisions differ as they do in release 1.0.

Release 1.1 is signed off. At commit ``23f6d04`` the base slice, the base top, the ECO slice and the ECO top each give ``SIGNOFF PASS`` under the release bars, on the layouts that a clean clone built from an empty build folder, and every own check passes on both revisions (run record Clean rebuild 5). The port traces of its routed netlists match the frozen slice RTL and the 1.1 RTL (run record Trace comparison 3). ``make handoff`` writes the release 1.1 views of both revisions (run record Hand-off 2), from layouts equal byte for byte to the rebuild's. The ingest can still refuse cycles on the worst key sets, as the table above gives.

Release 1.2
-----------

Release 1.2 changes the merge stages of the top and the saturation ECO of the slice. Nothing changes at the pins, in the constraints or in the clock budget, and the outline, the pins and their order are release 1.0's, which the frozen check of the base top holds against release 1.0's routed top.

The merge stages now drain one record per cycle from each row of slices while that row has records of the open close waiting, on the emit port and on the spill port alike (Interface, section Throughput and latency). In release 1.1 a row whose east end (slice 3 or 7) shared a close with one other slice of the row lost one cycle in four, so a close of 128 live keys on each of two slices of a row could take 343 cycles to its ``tlast`` beat, where release 1.2 takes 279. The order of records and the spill shares are unchanged (Interface, section Spill records).

In the ECO revision, key-state bits 38 to 56 keep the base slice's clock leaves, and the ECO adds no clock gate, so the ECO slice's clock tree is the base slice's with the 22 flops that the ECO adds. In releases 1.0 and 1.1 the ECO slice put those 19 base registers behind two new clock gates. The ECO adds 293 cells and moves 2 (run record ECO layout 3).

The flat clock insertion is 483.2 ps at SS with 77.7 ps of skew, and 335.4 ps at FF with 60.8 ps, within the 595 ps and 100 ps of the budget (run record Top placement 5). The port traces of the routed netlists of both revisions match the frozen slice RTL (run record Trace comparison 4). Release 1.2 is signed off. The base slice, the base top, the ECO slice and the ECO top each give ``SIGNOFF PASS`` under the release bars, and every own check passes on both revisions (run records Release runs 3 and Release runs 4). ``make handoff`` writes its views (run record Hand-off 3).

Open items
----------

Release 1.2 is the release to integrate, and both its revisions are signed off at both levels. Releases 1.0 and 1.1 stay buildable from their commits (README).

One figure of the project's own list is missed, and no sign-off check judges it: on the 256-key set whose busiest slice holds 54 keys, the engine refuses 133 cycles while taking 32,768 beats (3.9838 events per cycle), because that slice's command queue of 32 entries is short of the 61 that the set needs (chapter Command queues, run record Engine throughput 2). The parser in front of the engine must absorb such refusals, as section Release 1.1 gives them.
