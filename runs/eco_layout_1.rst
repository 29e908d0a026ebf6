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

The stage's log:

.. code-block:: text

   eco: 593 nets changed by the netlist update
   eco: 62 new ties share a nearby tie
   eco: 79 write-data roots saturate the record
   eco: clock gate eco_clockgate$_200 takes clknet_leaf_6_clk, 2 levels above clknet_leaf_82_clk, for 10 registers
   eco: clock gate eco_clockgate$_201 takes clknet_leaf_6_clk, 2 levels above clknet_leaf_82_clk, for 9 registers
   eco: 337 new cells on free sites
   eco: after repair overflow 0.0 edges 0 violations 0 setup 22.870651245117188 hold -17.685317993164062 tns 0.0
   eco: after hold repair overflow 0.0 edges 0 violations 0 setup 22.870651245117188 hold 2.1298904418945312 tns 0.0
   eco: 283228 base fillers, 281936 back in place
   eco: cells added 294 removed 89 resized 87 moved 48

The one hold miss before repair was the totals macro's input ``wd_in[57]``, which the mask now
drives and which needs about 50 ps of hold. The loop's own path, ``e4_pane`` to ``e4_pane``, keeps
+115.7 ps (+130.6 ps in the base), and the worst path of the stage's report is ``e3_key_state`` to
``e4_record`` at +22.9 ps.

Cells
-----

=========================  =====  ==============================================================
Change                     Cells  Of which
=========================  =====  ==============================================================
added                      294    22 flops, 2 clock gates, 89 inverters, 34 buffers of the
                                  repair, 2 hold buffers, 6 cells of the record's fit, and the
                                  gates of the update
removed                    89     gates of the base whose function went
resized                    87     79 write-data roots (inverter to NAND2), the update's mended
                                  gates and the repair's sizes
moved                      48     45 of them resized: 36 write-data roots had no room in place
=========================  =====  ==============================================================

The sign-off command counts 73 cells moved (it also counts a cell whose origin moved with its new
master), so 294 + 73 = 367 cells are added or moved against the goal of 300. That misses. The
update keeps every base register's polarity, and the base holds ``e5_pane`` inverted, so each
bit of the saturated pane sum takes a gate and an inverter (27 inverters), and about 20 more
inverters feed the update's gates from base cells of the other polarity. The NAND at a tree's root is wider than
the inverter it replaces. Placing the new cells on free sites before routing took the moved count
from 88 to 48, and sharing the new ties with nearby ones took 62 cells off.

Sign-off
--------

``signoff run signoff/swag_slice_eco.toml`` on this layout (ECO slice sign-off 1). The
configuration includes the locked limits of the slice, reads the ECO description
(``eco/swag_slice.json``) and freezes the clock tree, pins, pin order and outline against the base
DEF. The clock tree's exceptions are the 22 added flops, the two new gates and the 19 key-state
registers that they clock. The base's faults are left out, since their patches change the base RTL
and not the copy that the ECO description names.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 147 s
   PASS  rtl          6 of 6 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  slack        36 of 36 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1339 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail eco_cells_added_or_moved: 367 (at most 300)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for swag_slice_eco: run once with --record, and commit it
   figures: ... setup_slack_ns=0.034871 hold_slack_ns=0.001955 ... eco_cells_added_or_moved=367
   SIGNOFF FAIL swag_slice_eco (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Every other group passed, among them the equivalence of the layout with the patched RTL and with
its synthesized netlist, and the bench, gate-level simulation and mutant checks on the ECO
description. Setup has +34.9 ps at SS and hold +2.0 ps at FF, against +82.1 and +5.7 ps for the
base slice. The record group needs a first run with ``--record``, which was made next (see
below). A second ``make eco-layout``, after the chain file was renamed, wrote a DEF and GDS equal
byte for byte to those signed off.

Misses and what was not checked
-------------------------------

- Cells added or moved: 367 against 300, listed in ``signoff/pending`` with its cause.
- The hold margin at FF is 2.0 ps, thinner than the base's 5.7 ps, and the flat read of the top
  costs the slice's paths 4 to 6 ps (run record Top ECO 2).
- The two new clock gates move 19 base registers off the free clock, which the frozen clock tree
  lists as exceptions. A multiplexer on each of their inputs would have kept them on the free clock
  at about 40 cells more.
- The key-state registers keep their base names, whose suffix names the synchronous reset that
  they had in the base.
