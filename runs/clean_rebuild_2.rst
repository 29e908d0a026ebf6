Clean rebuild 2: make signoff from an empty build folder at a229a55
===================================================================

A fresh clone of commit ``a229a55``, which holds the top's clock balance on extracted wires (run
record Top ECO 3), ran ``make signoff TOP_SIGNOFF_FLAGS=--record`` with an empty build folder, at
the pinned thread counts (8 for layout, 10 for the sign-off command, 3 for the project's checks, 4
for the simulator). No stage was run by hand. The make run ended with exit 0 after about 2 h 17
min:

.. code-block:: text

   slice, synthesis to GDS and its sign-off, faults included     23:42 to 23:54
   top, synthesis to GDS                                          23:54 to 00:05
   top sign-off (routing check last)                              00:05 to 01:56
   the project's checks                                           01:56 to 01:59

   SIGNOFF PASS swag_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS swag: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass  check-vt, check-reset-slice, check-reset-engine, check-scan-slice, check-scan-top,
         check-clock, check-flat-timing, check-reset-random

Every own check passes, the clock check among them, which missed by 0.1 ps on Clean rebuild 1. The
slice's sign-off ran its seven faults, each of which failed the bench as it must, and its record
group compared 17 figures with ``runs/signoff.csv`` within 2%. The top's figures were recorded anew.

================================  ===============  ===========================  ===============
Figure                            Clean rebuild 1  Top ECO 3 (scratch layout)   This run
================================  ===============  ===========================  ===============
slice setup at SS, hold at FF     +82.1, +5.7 ps   as Clean rebuild 1           +82.1, +5.7 ps
top setup at SS                   +7.5 ps          +18.0 ps (slack group)       +18.0 ps
top hold at FF                    +9.2 ps          +9.2 ps (slack group)        +9.2 ps
flat setup at SS, hold at FF      +7.3, +6.1 ps    +6.2, +6.1 ps                +6.2, +6.1 ps
flat skew at SS, at FF            100.1, 86.7 ps   85.4, 79.0 ps                85.4, 79.0 ps
flat insertion at SS              530.9 ps         531.0 ps                     531.0 ps
top power                         781.1 mW         not run                      781.1 mW
top cell area                     11,576.1 um2     11,573.4 um2                 11,573.4 um2
================================  ===============  ===========================  ===============

Every figure of the top equals that of the scratch layout of Top ECO 3, made from ``92573f1`` at
the same thread counts, so the clock balance on extracted wires repeats from a clean checkout. The
top's figures that differ from Clean rebuild 1 differ as run record Top ECO 3 explains them.

Not checked: the DEF and GDS of Clean rebuild 1 were on a machine that has since been replaced, so
this run's layouts were compared with the recorded figures and the earlier run record only, not byte
for byte.

``make trace-compare`` on this run's layouts, copied into the working build folder, matches the
RTL frozen at ``ef5b8f5``:

.. code-block:: text

   netlists build/swag/6_final.odb and build/swag_slice/6_final.odb against the RTL at ef5b8f5
   TRACE MATCH 8768 cycles, 102 ports of 3561 bits, 16510 transfers on 19 handshakes compared
