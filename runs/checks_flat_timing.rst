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

Drivers without loads
---------------------

On the first routed top (run record Top route 2) the check failed on 466 drivers without
parasitics. ``report_parasitic_annotation -report_unannotated`` named them: 218 unused carry
outputs (``CON``) of full adders at the top and in the slices, and 248 unread data bits of the
slices' SRAMs (``rd_out`` and ``rdata_out``). Their nets reach no load, so the extractor writes no
wire for them. The script now counts the leaf loads of each listed driver's net (``report_net``)
and writes two counts: drivers with loads and no or partial parasitics, which fail the check,
and drivers without loads, which the report prints as a note. Fed a top SPEF cut to its first two
nets, the script counts 59,984 loaded drivers without parasitics and the report fails::

   FAIL  flat_report: build/checks/flat_probe/bad_spef/func_SS.txt: 59984 drivers with loads have no or partial parasitics

``tests/cases/checks/flat_unannotated/`` holds a folder of results with 3 such drivers at SS in
functional mode, which ``make check-flat-timing-bad`` now also runs.

After the timing ECO
--------------------

On the final databases of Top ECO 1 (its second run) and the slice of Slice sign-off 3, all eight
figures pass, with all 466 drivers without parasitics having no load::

   pass  func   SS  setup  worst      10.5 ps  total         0.0 ps
   pass  func   SS  hold   worst      19.3 ps  total         0.0 ps
   pass  func   FF  setup  worst     246.9 ps  total         0.0 ps
   pass  func   FF  hold   worst       6.1 ps  total         0.0 ps
   pass  shift  SS  setup  worst    6904.3 ps  total         0.0 ps
   pass  shift  SS  hold   worst      19.3 ps  total         0.0 ps
   pass  shift  FF  setup  worst    7100.9 ps  total         0.0 ps
   pass  shift  FF  hold   worst       6.1 ps  total         0.0 ps
   flat_report: PASS

The worst flat hold paths at FF start at the scan inputs, whose budget follows the mean clock
arrival of all registers read (run record Top ECO 1).
