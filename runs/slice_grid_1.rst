Slice grid 1: denser M5 straps over the macros
==============================================

The first estimate of the slice's static drop, on the placed slice, with the grid fed at its M6
supply pins, every macro at 3 mW and the cells at the typical corner with a toggle rate of 0.1
(``make ir-slice``). The macros take three quarters of the slice's 67 mW, so most of the current
leaves the grid through the macros' own M4 stripes:

.. code-block:: text

   Macro                  4.81e-02   0.00e+00   1.55e-03   4.97e-02  74.1%
   Total                  5.83e-02   7.24e-03   1.57e-03   6.71e-02 100.0%
   Worstcase IR drop: 2.80e-03 V      (VDD, 0.40 %)
   Worstcase IR drop: 3.08e-03 V      (VSS, 0.44 %)

That left a tenth of the slice's 0.5 % share in hand. Halving the pitch of the M5 straps over the
macros, from 2.16 um to 1.08 um, doubles the vias into their stripes and lowered the drop; the
straps over the standard cells stay at 2.16 um.

=========================  ==========  ==========
M5 pitch over the macros   VDD drop    VSS drop
=========================  ==========  ==========
2.16 um                    0.40 %      0.44 %
1.08 um                    0.31 %      0.39 %
=========================  ==========  ==========

The placement after the change gave +65.8 ps of setup slack, no overflow and 53.7 % utilization,
on a slightly newer RTL than the first run (32,025 cells after synthesis).

The analysis warns that 7 to 11 % of the area of some macros' supply metal joins no wire; these
are the ends of the M4 stripes beyond the last M5 strap, which carry only their own current.
Not checked: the drop under the testbench's own activity with extracted wires, which the sign-off
run measures, and the share of the drop that the top adds.
