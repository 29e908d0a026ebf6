Slice placement 2: committed RTL
================================

The flow through placement on the slice RTL as first committed, with the denser M5 straps over
the macros. It is the state that the worst paths below are read from.

Synthesis gave 31,207 cells, 13,094 of them registers, and 279 inferred clock gates. The
floorplan sized the core to 140.94 um square for 6,758 um2 of cells after the scan swap and
3,612 um2 of macros. Placement stitched four chains of 3,273 and 3,274 flops.

====================  =============  =============
Figure                Placement 1    Placement 2
====================  =============  =============
cells, synthesis      31,986         31,207
registers             13,023         13,094
core, um              141.5          140.9
utilization, %        54.0           53.8
setup WNS, ps         +84.7          +123.5
setup TNS, ps         0.0            0.0
overflow              0              0
SLVT cells, %         2.9            3.9
====================  =============  =============

The worst setup path of each pair of register families at SS, with ideal clocks, scan flops,
clock gates, 5 % derates and 35 ps of uncertainty:

=========  =================================================  =================================================
Slack, ps  Start                                              End
=========  =================================================  =================================================
123.5      ``u_front_rebuild.e4_maximum``                     ``u_front_rebuild.e5_maximum``
127.1      ``e3_pane``                                        ``e4_record``
130.7      ``e3_pane``                                        ``e4_totals``
139.4      ``e3_key_state``                                   ``e4_record``
150.4      ``e4_pane_write``                                  ``e4_pane``
174.8      ``u_issue.last_step_slot``                         ``u_command_buffer.head_data``
184.2      ``result_ready`` (port)                            ``u_record_buffer.count``
185.6      ``u_issue.last_step_slot``                         ``e0_sequence``
=========  =================================================  =================================================

The front-stack rebuild's suffix maxima now bind, ahead of the record and totals adders of the
sweep step and the pane-combine loop (``e4_pane_write`` to ``e4_pane``), which has 150 ps. All
meet the target at placement (no worse than -59 ps) with more than 180 ps to spare. The placed
netlist was proved equal to the RTL, and sign-off's early run passed, on this database.

Not checked: hold, which needs the clock tree, and timing with extracted wires.
