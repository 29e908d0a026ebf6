ECO layout 3: key-state bits 38 to 56 back on their base clock
================================================================

In ECO layout 2 the patched slice wrote ``e4_key_state`` as a select whose hit branch takes bits
56:38 from the word one ahead or from the word read. Synthesis turned the take-previous term into
a clock enable, and the ECO stage put the 19 base registers ``e4_key_state[38]`` to ``[56]`` behind
two new clock gates (``eco_clockgate$_200`` and ``$_201``). The frozen RTL loads those registers in
every cycle on the free clock, so the ECO slice's frozen clock tree check excepted them, 43 names
in all, against the requirement that the clock tree stays as it is.

Fix
---

The patch now writes the word bitwise: bit 57 from the count test, bits 56:38 as an AND-OR of
their three sources (the step's value, the word one ahead and the word read) and the tag bits
from the step or the tag. The function is unchanged. Synthesis infers no new clock gate (391, as
in the base), and the frozen check's except list names only the 22 flops that the ECO adds.

Four forms were tried on the same base slice:

=====================================================  ==========================================
Form                                                   Result
=====================================================  ==========================================
synthesis told not to gate ``e4_key_state``            no gate, but the netlist update changed 766
                                                       nets: 372 added and 2 moved, 374
each select grown into a three-way AND-OR in the       8 of 16 had no room beside them (a tap
ECO stage                                              column or a neighbour): 295 added and 13
                                                       moved, 308
hit branch written as an AND-OR inside the select      303 added and 2 moved, 305, no gate
whole word written bitwise                             293 added and 2 moved, 295, no gate (kept)
=====================================================  ==========================================

Result
------

The base slice was rebuilt from an empty folder and equals release 1.0's (synthesized netlist md5
``a41b97ff``, DEF ``3c24dc94``). ``make eco`` and ``make eco-layout`` then gave:

=====================================  ======================  ======================
Figure                                 ECO layout 2            This run
=====================================  ======================  ======================
cells added and moved (sign-off)       294 and 5, 299          293 and 2, 295
cells removed and resized              89, resized not kept    103 and 47
new clock gates                        2                       0
frozen except list                     43 names                22 names
setup at SS, slice sign-off            +29.3 ps                +21.0 ps
hold at FF, slice sign-off             +4.3 ps                 +4.2 ps
synthesized cells                      32,386                  32,316
=====================================  ======================  ======================

The worst setup path runs from ``e3_totals[36]`` to ``e4_record[121]`` in the record's overflow
logic, not through the key-state hold. The ECO slice's sign-off passed (``signoff run
signoff/swag_slice_eco.toml -j 4``, 22 min 47 s), its frozen group with 0 changes beyond the 22
excepted flops::

   PASS  frozen       5 of 5 items passed
   note: clock_tree: frozen.except allows 22 changes
   SIGNOFF PASS swag_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same 22-name list fails on ECO layout 2's DEF, so it binds::

   21 changes: e4_key_state[38]$_SDFF_PP0_ (was on clkbuf_leaf_41_clk.Y, is on eco_clockgate$_200.GCLK) ...

Equivalence of the synthesized ECO netlist with the patched RTL passes. ``make eco`` passes every
slice run in both simulators (1.00 events per cycle, 0.51 in a sweep, sweep 284 cycles), and each
revision fails the other's cases. On the top of Top placement 5, ``make eco-checks`` passes (flat
setup +6.3 ps at SS, hold +5.0 ps at FF, insertion 483.2 ps with 77.7 ps of skew at SS),
``make eco-trace`` matches over 8,771 cycles and 18,624 transfers, and ``make eco-trace-saturate``
passes, with the base netlists failing it as they must.

Weaknesses: nothing forces synthesis to leave these bits ungated but the form of the RTL, and the
frozen check is what would catch a change. The cell count moves with the form of equal logic (295
to 305 above), 5 under the goal. A separate equivalence proof of the routed ECO netlist against the
ECO synthesis ended undecided, because the layout's clock gates carry the base's names, which the
synthesis hints do not know; sign-off's equiv group proves the layout equal to the synthesized
netlist. The ECO stage's step for new clock gates stays in the script and has nothing to do in this
ECO.
