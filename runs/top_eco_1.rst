Top ECO 1: the last setup and hold misses, repaired on the routed top
=====================================================================

Top route 2 left setup -12.5 ps at SS on 2 endpoints (the spill merge's ``turn`` register into
the spill port's data register) and hold -15.9 ps at FF on 20 endpoints (``scan_in[0]`` into the
first scan flops of command queue 0) in sign-off, and the flat read across both levels setup
-22.2 ps and hold -24.7 ps. A new stage, ``5_2_eco`` (``flow/top/eco.tcl``, ``make eco-top``),
now stands between detailed routing and the final stage. It reads the routed database with the
functional constraints (``scan_en`` held at 0), repairs setup and hold on this flow's own
extraction with laypnr's ``repair_routed_timing``, which routes and extracts each round again and
undoes rounds that lose, and fails if the router leaves a marker. The final stage then fills,
extracts and writes the GDS from it. The clock tree, the global route and the routing before it
were not run again. Each ECO run took about 20 minutes with 8 threads.

Margins
-------

On the layout of Top route 2 this flow's extraction read setup 9.7 ps worse than sign-off
(-22.2 against -12.5 ps, the same path) and hold 2.3 ps better (-13.6 against -15.9 ps at FF).
The stage aims for +5 ps of setup and +15 ps of hold, and pads only the ends below that.

The first run, with those margins alone, added 2,274 cells (2.3% of the top's area) and ended
with no router marker. Its results on the same layout:

==========================  ==============  ==============  ==============
Figure                      this flow       flat check      sign-off
==========================  ==============  ==============  ==============
setup, SS, functional       +9.0 ps         +9.0 ps         +22.4 ps
hold, FF, both modes        +15.1 ps        -9.8 ps         -0.3 ps
==========================  ==============  ==============  ==============

Every hold miss left sat on an input port: ``scan_in[3]``, ``[0]``, ``[5]`` and ``[7]`` into the
first scan flops of their chains, and one ingest data bit, all in the flat read, and
``scan_in[5]`` alone in sign-off (``signoff run signoff/swag.toml --only slack``, 1 of 37,849
endpoints, 1,421 s). The port budgets count from the mean clock arrival of the registers that the
timer sees (the sign-off command's procedure ``at_mean_arrival``). With the slices as blocks that mean takes in
the top's own registers alone; read flat it takes in the slices' registers too, and the reference
arrival for the input ports came 14 ps earlier at FF (290.2 against 304.1 ps), which moves the
ports' hold by as much.

The second run takes the inputs' early arrival 25 ps sooner than the constraints give
(``set_input_delay -min -25`` against the same reference), so that the port paths are padded for
the flat read as well; the internal paths keep the 15 ps margin. It added 2,687 cells against the
routed database of Top route 2 (57,076 to 59,763 cells, utilization 69.4%) and ended with no
router marker::

   eco: before  SS setup -22.2 hold 23.6  FF setup 218.3 hold -23.5
   eco: after  SS setup 10.5 hold 38.9  FF setup 220.4 hold 15.1
   router_violations 0

(the before line of FF hold includes the 25 ps shift of the ports). The project's flat check on
both final databases then passed in both modes (``make check-flat-timing``)::

   pass  func   SS  setup  worst      10.5 ps  total         0.0 ps
   pass  func   FF  hold   worst       6.1 ps  total         0.0 ps
   pass  shift  FF  hold   worst       6.1 ps  total         0.0 ps
   flat_report: PASS

with the 466 drivers that have no load counted apart (run record Flat timing across the
hierarchy). Flat insertion stays at 536.5 ps at SS with 83.9 ps of skew and 383.5 ps at FF with
79.1 ps (``make check-clock``), since the ECO does not touch the clock tree. Sign-off's whole run
on this layout is in run record Top sign-off 1.
