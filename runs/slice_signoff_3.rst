Slice sign-off 3: the frozen RTL
================================

The slice was rebuilt from synthesis to GDS on the RTL frozen at commit ef5b8f5 (the same slice RTL as Slice sign-off 2 but for the gating of its assertions), and run through the whole sign-off (both modes, SS, TT and FF). The floorplan first moved the two inner macro columns one M5 track to give a full 5.0 um pin channel, and the router then left 22 markers at the east inner column's pins::

   [WARNING DRT-9910] 22 violations are left after 4 rounds; this layout does not close.
   violation type: Lef58SpacingEndOfLine  srcs: net:_14152_ inst:g_pane\[7\].u_pane_bank.u_macro

The pin channel setting is now 4.95 um, which with the 48 nm column snap keeps the macro positions of Slice route 1 and builds a channel of 4.98 um. The router then finished with no marker, and the run passed::

   SIGNOFF PASS swag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 Slice sign-off 2    Slice sign-off 3
=====================================  ==================  ==================
synthesized cells                      32,249              32,249
setup slack, SS (ps)                   51.2                82.1
hold slack, FF (ps)                    5.5                 5.7
clock latency, mean at SS (ps)         203                 198
clock skew (ps)                        46                  38
port-register skew (ps)                21.8                17.8
static drop (%)                        0.34                0.22
power (mW), 85.7 of it the macros      93.9                94.0
utilization (%)                        58.0                57.2
=====================================  ==================  ==================

Power, drop and every path through an SRAM rest on the macros' typical-only views with a 10% derate and a fixed 3 mW each, so they are estimates. Hold at FF has 5.7 ps of margin, and flat timing at the top reads hold inside a block a few ps worse than the block alone, so the top's flat run must confirm it. The report's main lines are in the file of the same name ending in .txt, and the figures in runs/signoff.csv.
