Top sign-off 2: SIGNOFF PASS
============================

The whole sign-off run (both modes, SS, TT and FF, the slice as a hardened block timed by its
own views) on the same layout as Top sign-off 1, the final database of Top ECO 1, with the RTL
of commit a5b9f98, in which every assertion arms once its reset has held for eight edges, and
the slice report of Slice sign-off 4's second run. 10 threads, ``--record``; it took 95 minutes,
the routing check last at 5,526 s::

   PASS  gatesim      24 of 24 items passed, 371 s
   PASS  slack        36 of 36 items passed, 3475 s
   PASS  routing      6 of 6 items passed, 5526 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS swag: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of Top sign-off 1 (setup +19.2 ps at SS, hold +11.4 ps at FF, 76,554
timed endpoints, 41,516 synthesized cells of the top's own, 781.1 mW), since the layout and the
synthesized netlist are the same. The record check wrote the 15 figures into runs/signoff.csv
and compared none, as a first record of the top does. The main lines are in the file of the
same name ending in .txt.

The static drop check read, from its report::

   drop/VDD  2.35 % (at most 2.5), 16.4 mV at g_slice[1].u_slice (284.346, 258.024)
   drop/VSS  1.872 % (at most 2.5), 13.1 mV at g_slice[3].u_slice (594.378, 257.64)

These equal the figures of Top route 2 on the layout before the ECO, since the ECO's hold
buffers draw too little current to move the drop at the second decimal.
