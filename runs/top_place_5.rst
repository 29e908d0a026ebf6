Top placement 5: the merge stage fix on release 1.1's floorplan
================================================================

The merge stages now register their slice ready from the upstream stage's item of the next cycle
(run record Merge stage rate), which adds two signals from each stage to the next in both merge
chains and no register. The top was laid out again from synthesis with the committed scripts, on
the floorplan of releases 1.0 and 1.1, with the same outline, pins, pin order and slice places and
the slices' views of release 1.0. ``make final-top`` ran at six threads in a clone of ``158ee67``
with an empty build folder, after ``make signoff-slice`` had rebuilt the slice (DEF md5
``3c24dc94``, release 1.0's).

Result
------

Synthesis gives 57,244 cells (57,272 for release 1.1). No stage's settings changed.

=================  ============  ============  ==============================================
Stage              Setup at SS   Hold          Other
=================  ============  ============  ==============================================
placement          +0.7 ps       +15.7 ps      70.6%, 14,648 um2 of cells
clock tree         +6.4 ps       +13.9 ps      71.0%
global route       +22.1 ps      +11.1 ps      71.4%, overflow 0
timing ECO         +7.4 ps       +15.0 ps FF   66 cells added, 0 router violations
final              +7.4 ps       +15.0 ps      71.4%, 87,706 cells, 16,681.4 um2
=================  ============  ============  ==============================================

Release 1.1's layout gained 22.7 ps from global route to the routed database, this one lost 14.7
ps. The worst path is the one that limited release 1.1, from a command queue's control register
in a bus strip to the pane control's credit counts beside the ingest strip, here
``u_crossbar.g_queue[1].u_queue.control_bank[0]`` to ``u_pane.enough[11]``, with six repeaters on
the wire across the die. The merge stages' new signals are not among the worst paths. The timing
ECO's setup rounds all gave a worse result than the routed database and were undone, so the ECO
added only hold buffers.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 7.298, total 0.000, hold slack 8.671, pins at or over limits 402.
   [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -94.506, ...
   [INFO RCX-0911] Round 2 kept: setup slack 7.298, total 0.000, hold slack 15.053, pins at or over limits 402.

The project's own checks (``make checks``) pass on this layout. Flat across both levels:

=================================  ======================  ======================
Figure                             Release 1.1             This layout
=================================  ======================  ======================
setup at SS, functional            +41.9 ps                +7.4 ps
hold at FF, functional             +6.1 ps                 +6.1 ps
hold at FF, shift                  +6.1 ps                 +6.1 ps
clock insertion and skew at SS     495.2 ps, 80.3 ps       483.2 ps, 77.7 ps
clock insertion and skew at FF     346.1 ps, 64.7 ps       335.4 ps, 60.8 ps
SLVT share, top and engine         not recorded            22.7% and 9.3%
=================================  ======================  ======================

The sign-off command's slack group, run alone with ``--record`` on this layout (``signoff run
signoff/swag.toml --only slack --record -j 10``), gave setup +16.4 ps at SS and hold +12.6 ps at
FF, against the +47.7 ps and +10.3 ps of release 1.1 in ``runs/signoff.csv``. The setup figure
moved by more than the record's tolerance of 2% of the period, so the record was renewed from that
run before the release runs.

The port traces of all eight slices in the routed netlist match the frozen slice RTL over the
sustained workload, and so do those of the current RTL (``make trace-compare``)::

   TRACE MATCH 8771 cycles, 102 ports of 3561 bits, 18624 transfers on 19 handshakes compared
   TRACE MATCH 8771 cycles, 119 ports of 3633 bits, 18624 transfers on 19 handshakes compared

Not tried: a layout that recovers release 1.1's setup margin. The margin of +7.4 ps in the flow
and +16.4 ps at sign-off meets the limit, and the path that binds is not the one that changed.
