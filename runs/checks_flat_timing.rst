Flat timing across the hierarchy
================================

``make check-flat-timing`` links the top's netlist over the slice's, both written from their
final databases, reads the top's ``6_final.spef`` and the slice's ``6_final.spef`` at each of the
eight slice instances (``read_spef -path``), then the top's constraints, and reports the worst
setup and hold slack and their totals in ``func`` and ``shift`` at SS and FF, eight figures in
all. Any negative slack fails, and so does any driver that the parasitics leave out, in whole
or in part. The design is linked from Liberty alone, with no LEF, so that the
slices stay instances for their parasitics. The parasitics are read again after the constraints,
which set the port loads.

First run
---------

It could not run, because the top is not routed:

.. code-block:: text

   FAIL  flat: no current build/swag/6_final.odb, so that level is not routed and extracted

The slice was routed and extracted (``build/swag_slice/6_final.odb`` and ``6_final.spef``). The
row stands in signoff/pending until the top is routed.

The scripts were tried on the routed slice with the placed top's netlist and a top SPEF of one
net, to see the link, the eight ``read_spef -path`` reads and the report through. That took 17 s
for one mode and corner. The report then failed on the top's 53,406 drivers without parasitics,
as it must, and its slacks were not judged.

The report fails on ``tests/cases/checks/flat_hold_miss/``, whose functional hold at FF is
-3.2 ps, and on a folder without results (``make check-flat-timing-bad``):

.. code-block:: text

   MISS  func   FF  hold   worst      -3.2 ps  total       -41.6 ps
   flat_report: FAIL
