ECO layout 2: the saturation ECO within its cell goal
=====================================================

Run record ECO layout 1 left the ECO slice at 365 cells added or moved against the goal of 300,
and named the causes: 89 inverters that the layout tool's netlist update put where the patched
netlist wants the other polarity of a signal, 36 write-data roots that moved when their inverter
became a wider NAND, and 34 buffers that repair put on the record's fits. This run changes the ECO
stage (``flow/slice/eco.tcl``, and ``flow/slice/eco_polarity.tcl``, which it sources) on each of
those causes, on the same base slice (Clean rebuild 2) and the same patched netlist, and reruns
the ECO slice's sign-off. The RTL patch, the synthesized ECO netlist and the configuration are
unchanged.

What changed in the stage
-------------------------

=========================================  ======================================================
Step                                       What it does now
=========================================  ======================================================
record saturation at the roots             A bit's roots turn into NANDs only where each NAND fits
                                           in its inverter's own place, over free sites to its
                                           right (NAND2x2 for an inverter of drive 4 or more,
                                           NAND2x2 or NAND2x1 for drive 2 or 3, NAND2x1 for
                                           drive 1); no root grows over another's place. Any
                                           other bit keeps its inverters untouched, and one
                                           AND2x4 of the bit and its fit feeds them: 36 roots in
                                           24 bits turn into NANDs, and 24 ANDs serve the other
                                           24 bits.
fits to the roots                          The two fit NANDs are NAND2x2, and each reaches its
                                           NANDs and ANDs through one BUFx12f a group of at most
                                           32, the groups split in halves across their longer
                                           side: 3 buffers, where repair had put 34.
polarity of the new logic                  Every inverter that the update put in is taken out.
                                           Each new gate, and each base gate next to the new
                                           logic where the other form fits in its own place, may
                                           take its complement, its dual on inverted inputs or
                                           both (AOI21, OAI21 or OA21 for AO21); a search
                                           (simulated annealing from a fixed seed, then single
                                           changes) picks the forms that need the fewest
                                           inverters, and one inverter is put back for each
                                           signal and polarity that a pin needs and no net
                                           carries. Cells that the flow may not use stay out.
base cells that the update changed         They go back to their base place where their new
                                           master fits there.
a new register with many loads             e4_pane_sticky (32 loads) is an SDFHx4.
new ties                                   They share a tie of their kind within 40 um (15 um
                                           before).
new flops that feed a memory               The eight e4_mask flops take the clock of the memory
                                           that they feed, which comes about 23 ps after the
                                           register tree's leaves, so that the memory's 50 ps of
                                           hold is met without delay cells; repair then puts two
                                           hold buffers on the short paths into them.
=========================================  ======================================================

The stage still repeats byte for byte at four threads: a second run of ``make eco-layout`` and a
run from another build folder wrote the same database and DEF. It takes about 45 s.

Drafts on the way, each judged by the cells that the stage reported and by ``signoff``:

- Registers that hold the inverse of their value, where that saved inverters (11 of the new
  registers): the stage wrote 290 cells, but sign-off's ``equiv`` and ``rtl`` groups failed on 12
  registers and 8 memory inputs, since the equivalence pairs registers by name and value. The pass
  now leaves every register's polarity as the RTL has it.
- The e4_mask registers held inverted in the RTL (``e4_mask_n``), so that the memory takes them
  straight from the flops' only output: synthesis then gave a netlist whose update changed 613 nets
  in place of 593 and the stage 309 cells. The RTL patch was left as it was.
- Upsizing, in place, weak base drivers that the new logic loads: no buffer fewer.
- A longer search (3,000 steps a gate in place of 400) found no form with fewer inverters.

The stage's log
---------------

.. code-block:: text

   eco: 593 nets changed by the netlist update
   eco: 48 bits saturate the record: 36 roots turn into NANDs, 24 ANDs feed the others
   eco: 3 buffers carry the fits to the roots
   eco: polarity: 90 new inverters from the update, 90 taken out, 86 put back (search: 89 to 86); 50 gates take another form (89 base gates could)
   eco: 1 new registers with many loads made strong
   eco: 63 new ties share a nearby tie
   eco: e4_mask\[0\]$_DFF_P_ drives a memory and takes its clock clknet_macro_u_window_totals_u_macro in place of clknet_leaf_73_clk
   ...
   eco: 47 of 50 write-data roots and resized base cells keep their place
   eco: 284 new cells on free sites
   eco: first route overflow 4.0 edges 4 violations 0 setup -17.26959228515625 hold -6.829811096191406 tns -243.96942138671875
   eco: after repair overflow 0.0 edges 0 violations 0 setup 14.420578002929688 hold -6.827903747558594 tns 0.0
   eco: after hold repair overflow 0.0 edges 0 violations 0 setup 14.420578002929688 hold 4.956657409667969 tns 0.0
   eco: 283228 base fillers, 281966 back in place
   eco: cells added 294 removed 89 resized 52 moved 5

Cells
-----

=========================  =====  ==============================================================
Change                     Cells  Of which
=========================  =====  ==============================================================
added                      294    137 gates of the update, 86 inverters, 22 flops, 24 record
                                  ANDs, 11 buffers of repair, 4 cells of the record's fit, 3 fit
                                  buffers, 3 ties, 2 clock gates, 2 hold buffers
moved                      5      base cells of the update: 3 whose new master has no room in
                                  their place, and 2 that the update moved and that keep their
                                  master
=========================  =====  ==============================================================

Sign-off counts the same: 294 added and 5 moved, 299 against the goal of 300. Of the 86
inverters, about 29 stand behind the saturated pane sum: each bit of it feeds the base
forwarding gate in one polarity and the e5_pane register in the other. Eight stand between the
new e4_mask flops and the memory, since the scan flops give only the inverse of what they hold.

Sign-off
--------

``signoff run signoff/swag_slice_eco.toml -j 6 --record`` (ECO slice sign-off 5;
``runs/eco_slice_signoff_5.txt``), after the pending row of the cell goal was taken out:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.029263 hold_slack_ns=0.004267 ... eco_cells_added_or_moved=299
   SIGNOFF PASS swag_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup has +29.3 ps at SS and hold +4.3 ps at FF (+31.4 and +1.4 ps in ECO layout 1). The run
before it (ECO slice sign-off 4, without ``--record``) had passed the same groups and failed only
on the pending row that no longer failed and on the figures recorded from ECO layout 1.

The project's own checks on the ECO revision (``make eco-checks``: this slice in the base top) all
pass:

.. code-block:: text

   pass  SS     engine insertion 531.0 ps ... engine skew 86.0 ps (limit 100)
   pass  FF     engine insertion 383.1 ps ... engine skew 79.0 ps (limit 100)
   pass  func   SS  setup  worst       6.2 ps     hold worst 18.2 ps
   pass  func   FF  setup  worst     245.2 ps     hold worst  5.0 ps
   pass  shift  SS  hold   worst      18.2 ps     shift FF hold worst 5.0 ps
   pass  slice  41718 cells  SLVT 2405 (5.8%); engine 394641 cells, SLVT 26486 (6.7%)
   chain 0..3: 3401, 3403, 3404, 3421 flops, 256 of 256 bits out, 0 flipped, 0 unknown  (slice and top)
   pass  check-reset-slice, check-reset-engine, check-reset-random

Port traces
-----------

``make eco-trace`` on this slice in the base top, over the sustained workload, against the RTL
frozen at ``ef5b8f5`` (engine ports, then the ports of the eight slices):

.. code-block:: text

   netlists build/swag/6_final.odb and build/eco/slice/6_final.odb against the RTL at ef5b8f5
   TRACE MATCH 8768 cycles, 102 ports of 3561 bits, 16510 transfers on 19 handshakes compared
   TRACE MATCH 8768 cycles, 119 ports of 3633 bits, 16510 transfers on 19 handshakes compared

``make eco-trace-saturate`` passes on these netlists against the ECO model (BENCH PASS), and
``make eco-trace-saturate-bad`` sees the base netlists fail the same case (BENCH FAIL: 20 errors,
run stopped).

Misses and what was not checked
-------------------------------

- The goal is met with one cell to spare: 299 against 300.
- The two new clock gates still move 19 base registers off the free clock, as in ECO layout 1.
- The e4_mask flops are clocked from the memory's own clock net, which the frozen clock tree's
  exceptions already list as changed sinks (the flops are new).
- The slice faults were not planted in the ECO revision.
