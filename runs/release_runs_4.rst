Release runs 4: the ECO top of release 1.2 under the release bars
==================================================================

The ECO top's release run of Release runs 3 did not end within its session. It was made again
whole, alone on the machine, in the same clone and on the same build folder, whose layouts are
the ones that Release runs 3 built from an empty folder (top DEF md5 ``b2cfb187``, ECO slice DEF
md5 ``97d3a119``). The clone was moved from ``60b064c`` to ``31399bd`` first. The commits between
them change documents, run records and the record of figures (``runs/signoff.csv``, whose
``swag_eco`` rows the slack-only run of Release runs 3 had renewed), and no file that the layouts
are built from.

.. code-block:: text

   make signoff-eco-top ECO_TOP_SIGNOFF_FLAGS=--release   04:42 to 07:36   31399bd   SIGNOFF PASS swag_eco: 31 passed; not applicable: antenna, rebuilt, faults

Before the run, make synthesized the base slice again, because that stage's content stamp had
changed in the clone. The netlist was the same, since the floorplan's stamp, which holds the
netlist's content, was unchanged, and nothing after synthesis ran again. The report gives
``release: true`` and lists no check that did not run. Its main lines are kept beside this record
(``runs/release_runs_4.txt``).

===================================  =========================  =========================
Figure                               ECO top, release 1.2       Base top, Release runs 3
===================================  =========================  =========================
setup at SS                          +16.4 ps                   +16.4 ps
hold at FF                           +12.6 ps                   +12.6 ps
static IR drop                       2.26% VDD, 1.88% VSS       2.26% VDD, 1.88% VSS
power                                790.2 mW                   789.4 mW
frozen against release 1.0           0 changes of pins, pin     0 changes of pins, pin
                                     order, outline             order, outline
mutants, all and control             29 of 30, 18 of 20         29 of 30, 19 of 20
levels                               the ECO slice's release    the base slice's release
                                     report, PASS               report, PASS
===================================  =========================  =========================

The surviving mutants are the slice's settle reset (survivor 2) and pane-read enable (survivor
91), as in the base top's run, and the cursor's wait for an earlier step to its slot (survivor
106, ``cursor_busy``), which moves records in time within their close and changes no record
(survivor 105 of run record Engine mutants 1). The record group compared every figure with ``runs/signoff.csv``
within its tolerance (power 790.22 mW against 789.02 mW recorded).

With this run all four configurations of release 1.2 give ``SIGNOFF PASS`` under the release
bars. Not run here: one uninterrupted ``make signoff`` of release 1.2, which would take about six
hours on this machine because its two top runs must run one after the other for memory.
