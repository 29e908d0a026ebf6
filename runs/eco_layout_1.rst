ECO layout 1: the saturation ECO on the routed base slice
==========================================================

``make eco-layout`` takes the patched slice's synthesized netlist into the routed base slice
(``build/swag_slice/6_final.odb``) and writes the ECO slice in ``build/eco/slice``: its database,
DEF, GDS, SPEF and the chains as stitched. The stage is ``flow/slice/eco_netlist.tcl`` (the patched
netlist for the update), ``flow/slice/eco_gates.py`` (the clock-gate map) and ``flow/slice/eco.tcl``
(the change in the database), at four threads. It takes about 45 s. The base slice is the one that
Clean rebuild 2 built from a clean clone.

What the update did
-------------------

The first drafts ran the router's netlist update on the patched netlist as synthesis wrote it, and
each showed one problem that the stage now handles.

==========================================  ======================================  =====================================
Draft                                       Seen                                    Now
==========================================  ======================================  =====================================
netlist as synthesized                      synthesis numbers its 393 clock gates   ``eco_gates.py`` moves 28 registers
                                            afresh; the update pairs gates by       back to their base gates and names
                                            name, so 2 new gates shifted the        each gate after the base gate that
                                            names of 130 and moved the registers    clocked its registers; only the two
                                            of two base gates to new ones           new gates get new names
record saturated in E3 (the plan)           setup -68 ps after repair on            the record keeps its low bits in E3;
                                            ``e3_pane`` to ``e4_record``: the       the fit is registered in E4 and
                                            base adder leaves 54 ps, and the        applied on the record buffer's write
                                            test adds an inverter, a full adder,    data (specification, section ECO)
                                            an AND5 and a 48-way fanout
saturation on the write data, as updated    the update replaced the 48 buffer       the netlist for the update keeps the
                                            trees of the record buffer's write      base write data; the stage turns the
                                            data by one NAND2 for 64 entries each   inverter at the root of each tree
                                                                                    into a NAND with the inverted fit
new clock gates on the update's leaf        hold -88 ps on the key-state bits,      the gates take their clock two levels
                                            whose clock came 84 ps late through     above; three levels moved arrivals
                                            the gate and its unbuffered net         of other leaves and left 25 scan
                                                                                    hold misses of up to 6 ps
hold repair at a margin                     711 buffers for 22 endpoints            repair of missed ends only
==========================================  ======================================  =====================================

Two more faults showed only in the project's checks on the first signed-off draft, and the stage
now handles them. The update had hung two new flops (``e3_key_state[57]``, ``e4_mask[1]``) on a
net of the tree that still feeds buffers, whose clock came about 100 ps early, so the flat skew at
FF read 106.1 ps against 100 ps. New flops on the free clock now go to the nearest true leaf. The
chain file that the stage writes stopped at a link that runs through an inverter pair of the repair,
so the scan simulation read empty chains; the walk now passes inverter pairs and buffers, and finds
all 13,629 flops.

The stage's log:

.. code-block:: text

   eco: 593 nets changed by the netlist update
   eco: 62 new ties share a nearby tie
   eco: 79 write-data roots saturate the record
   eco: clock gate eco_clockgate$_200 takes clknet_leaf_6_clk, 2 levels above clknet_leaf_82_clk, for 10 registers
   eco: clock gate eco_clockgate$_201 takes clknet_leaf_6_clk, 2 levels above clknet_leaf_82_clk, for 9 registers
   eco: e3_key_state\[57\]$_DFF_P_ clocked from leaf clknet_leaf_41_clk in place of clknet_leaf_6_clk
   eco: e4_mask\[1\]$_DFF_P_ clocked from leaf clknet_leaf_68_clk in place of clknet_leaf_6_clk
   eco: 337 new cells on free sites
   eco: after repair overflow 0.0 edges 0 violations 0 setup 20.462127685546875 hold 2.3435802459716797 tns 0.0
   eco: 283228 base fillers, 281943 back in place
   eco: cells added 292 removed 89 resized 87 moved 48

No hold repair was needed once the new flops sat on true leaves. The loop's own path, ``e4_pane``
to ``e4_pane``, keeps +115.8 ps (+130.6 ps in the base), and the worst path of the stage's report is
``e3_key_state`` to ``e4_record`` at +20.5 ps.

Cells
-----

=========================  =====  ==============================================================
Change                     Cells  Of which
=========================  =====  ==============================================================
added                      292    22 flops, 2 clock gates, 89 inverters, 34 buffers of the
                                  repair, 6 cells of the record's fit, and the gates of the
                                  update
removed                    89     gates of the base whose function went
resized                    87     79 write-data roots (inverter to NAND2), the update's mended
                                  gates and the repair's sizes
moved                      48     45 of them resized: 36 write-data roots had no room in place
=========================  =====  ==============================================================

The sign-off command counts 73 cells moved (it also counts a cell whose origin moved with its new
master), so 292 + 73 = 365 cells are added or moved against the goal of 300. That misses. The
update keeps every base register's polarity, and the base holds ``e5_pane`` inverted, so each
bit of the saturated pane sum takes a gate and an inverter (27 inverters), and about 20 more
inverters feed the update's gates from base cells of the other polarity. The NAND at a tree's root is wider than
the inverter it replaces. Placing the new cells on free sites before routing took the moved count
from 88 to 48, and sharing the new ties with nearby ones took 62 cells off.

Sign-off
--------

``signoff run signoff/swag_slice_eco.toml --record`` on this layout (ECO slice sign-off 2). The
configuration includes the locked limits of the slice, reads the ECO description
(``eco/swag_slice.json``) and freezes the clock tree, pins, pin order and outline against the base
DEF. The clock tree's exceptions are the 22 added flops, the two new gates and the 19 key-state
registers that they clock. The base's faults are left out, since their patches change the base RTL
and not the copy that the ECO description names. A first run on the draft before the two fixes
above gave the same verdict (367 cells) and showed that the record group needs a run with
``--record``, which this one was.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 257 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  slack        36 of 36 items passed, 655 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1516 s
           fail eco_cells_added_or_moved: 365 (at most 300) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.031351 hold_slack_ns=0.001435 ... eco_cells_added_or_moved=365
   SIGNOFF OPEN swag_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed, among them the equivalence of the layout with the patched RTL and with
its synthesized netlist, and the bench, gate-level simulation and mutant checks on the ECO
description. Setup has +31.4 ps at SS and hold +1.4 ps at FF, against +82.1 and +5.7 ps for the
base slice. The mutant check's three survivors are the base's (9, 17 and 109).

The project's own checks on the ECO revision (``make eco-checks``: the ECO slice in the base top,
4 min 16 s) all pass:

.. code-block:: text

   pass  SS     engine insertion 531.0 ps ... engine skew 86.1 ps (limit 100)
   pass  FF     engine insertion 383.1 ps ... engine skew 79.0 ps (limit 100)
   pass  func   SS  setup  worst       6.2 ps     hold worst 17.6 ps
   pass  func   FF  setup  worst     245.3 ps     hold worst  2.3 ps
   pass  shift  SS  hold   worst      17.6 ps     shift FF hold worst 2.3 ps
   pass  slice  41716 cells  SLVT 2408 (5.8%); engine 394625 cells, SLVT 26510 (6.7%)
   chain 0..3: 3401, 3403, 3404, 3421 flops, 256 of 256 bits out, 0 flipped, 0 unknown  (slice and top)
   pass  check-reset-slice, check-reset-engine, check-reset-random

Port traces
-----------

``make eco-trace`` compares the port traces of the ECO revision's routed netlists (this slice in
the base top) over the sustained workload with the RTL frozen at ``ef5b8f5``. The workload never
saturates: it sends 32,768 events, so no pane or window reaches 65,536 events or a sum of 2^32.

.. code-block:: text

   netlists build/swag/6_final.odb and build/eco/slice/6_final.odb against the RTL at ef5b8f5
   TRACE MATCH 8768 cycles, 102 ports of 3561 bits, 16510 transfers on 19 handshakes compared

``make eco-trace-saturate`` runs the engine case ``saturate_workload`` (run record ECO engine 1) on
the same netlists, and the engine bench checks every record against the ECO model; the base
netlists fail it (``make eco-trace-saturate-bad``):

.. code-block:: text

   85713 beats and 342808 events taken in 93011 offered cycles, 22 records early, 103081 cycles
   build/eco/trace_saturate/eco/netlist: exit 0, BENCH PASS, 40 s
   base netlists: BENCH FAIL cycle 81764: unexpected record 0001ffff03d861e163e512e5836f21c4 ...

Misses and what was not checked
-------------------------------

- Cells added or moved: 365 against 300, listed in ``signoff/pending`` with its cause.
- The hold margin at FF is 1.4 ps, thinner than the base's 5.7 ps. Flat timing reads 2.3 ps.
- The two new clock gates move 19 base registers off the free clock, which the frozen clock tree
  lists as exceptions. A multiplexer on each of their inputs would have kept them on the free clock
  at about 40 cells more.
- The key-state registers keep their base names, whose suffix names the synchronous reset that
  they had in the base.
- The slice faults were not planted in the ECO revision.
