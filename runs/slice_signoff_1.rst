Slice sign-off 1: first whole run of the routed slice
=====================================================

The first whole sign-off run of the routed slice of Slice route 1, every group in both modes at
SS, TT and FF (``make signoff-slice``). The verdict lines and the failing items are in
``slice_signoff_1.txt``, cut from the run's log.

The run took 11 minutes. Every check of the design itself passed. Eighteen checks failed only
because the pending list still held the rows written before the slice was routed, which the
command fails once nothing fails under them:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 216 s
           fail pending/*: nothing fails under the pending row swag_slice:slack: remove the row

Two items were open:

.. code-block:: text

   fail constant_output: 60 constant outputs not listed under [[allow]] what = "constant_output":
   result_data[122], result_data[123], result_data[124], result_data[125], result_data[126] and 55 more
   error run: runs/signoff.csv has no row for swag_slice: run once with --record, and commit it

The constant outputs are bits 122 to 126 of the record and bits 73 to 127 of the spill record,
which Interface, section Slice ports, gives as 0. The sign-off configuration now lists them under
``[[allow]]`` with that reason, and the slice's rows are gone from the pending list. The figures
are recorded by a run with ``--record`` (``make signoff-slice SIGNOFF_FLAGS=--record``).

Figures
-------

==============================  ===================  ==============================
Figure                          Limit                Sign-off 1
==============================  ===================  ==============================
setup slack, SS, func           0 ps or more         +63.7 ps
hold slack, FF, func and shift  0 ps or more         +5.0 ps
setup slack, SS, shift          0 ps or more         +6.67 ns
clock latency (mean, SS)        none at this level   197.5 ps (TT 147.8, FF 122.9)
clock skew                      none at this level   39.8 ps
port register skew              30 ps from the mean  17.4 ps
clock slew at TT                60 ps                44.1 ps
static IR drop                  0.5 %                0.42 % (3.0 mV)
power                           none                 93.7 mW, 85.6 mW of it macros
router markers                  0                    0
DRC markers outside stock       0                    0 (40,190 in rules stock blocks break)
utilization                     54 % at placement    57.3 %
==============================  ===================  ==============================

Not checked: the power and IR drop rest on the macros' 3 mW each and on typical-only macro timing,
so they and every path through a macro are estimates. The DRC deck ran on 45 of the die's 225
windows, as the command does for a die of this size.
