Slice sign-off 2: SIGNOFF PASS
==============================

The second whole sign-off run of the slice, with the constant record and spill bits allowed and
the stale pending rows removed (Slice sign-off 1), and with ``--record``, which wrote the slice's
figures to ``runs/signoff.csv``. Before it the flow ran again from synthesis on the RTL with the
16-command input buffer, so the slice grew by about 900 cells and its core by 2.7 %. The verdict
lines are in ``slice_signoff_2.txt``, cut from the run's log:

.. code-block:: text

   SIGNOFF PASS swag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Antenna is not applicable because the kit has no antenna rules, and record because this run wrote
the figures rather than comparing them.

==============================  ===================  ============  ============
Figure                          Limit                Sign-off 1    Sign-off 2
==============================  ===================  ============  ============
cells, without fill and taps    none                 39,968        43,058
core, um2                       none                 19,864        20,408
utilization, %                  54 at placement      57.3          58.0
setup slack, SS, func, ps       0 or more            +63.7         +51.2
hold slack, FF, ps              0 or more            +5.0          +5.5
clock latency, mean at SS, ps   none at this level   197.5         202.8
clock latency, mean at FF, ps   none at this level   122.9         125.9
clock skew, ps                  none at this level   39.8          46.0
port register skew, ps          30 from the mean     17.4          21.8
clock slew at TT, ps            60                   44.1          41.6
static IR drop, %               0.5                  0.42          0.34
power, mW                       none                 93.7          93.9
router markers                  0                    0             0
==============================  ===================  ============  ============

The flow's own report of the same database (``reports/6_final.insertion.rpt``, late arrivals with
derates) gives 199 to 250 ps at SS with 50.8 ps of spread and 122 to 160 ps at FF. The port
register skew is the check with least room, 8 ps under its window.

Not checked: power and IR drop rest on the macros' 3 mW each, and every path through a macro on
its typical-only timing, so these figures are estimates.
