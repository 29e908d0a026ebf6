Slice flow checks on bad inputs
===============================

The slice flow stops, and make with it, on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro placement and a supply pin on no net. Each check was run once on an
input made bad on purpose, in its own folder under the build tree, to see it fail.

Constraint that matches nothing
-------------------------------

A copy of the functional constraints with ``cmd_valid`` misspelt, through
``make floorplan SLICE_BUILD=... SLICE_SDC=...``. Synthesis only warned (tools notes, section Log
excerpts), and the floorplan stopped while reading the constraints:

.. code-block:: text

   [WARNING STA-0366] port 'cmd_vaild' not found. Near it: cmd_valid.
   Error: floorplan.tcl, 7 constraints: 1 warnings while reading misspelt.sdc, such as [WARNING STA-0366] ...
   make: *** [Makefile:53: .../misspelt/2_floorplan.odb] Error 1

Unconstrained endpoint
----------------------

A copy without the ``-max`` output delay of the spill port, through ``make place``. The floorplan
passed, and placement stopped at its timing check:

.. code-block:: text

   Warning: There are 74 unconstrained endpoints.
     spill_data[0]
   Error: place.tcl, 37 constraints: check_setup found unconstrained endpoints, unclocked registers or loops

Illegal macro placement
-----------------------

With ``PIN_CHANNEL=-4.0`` the inner west column lands on the outer one, and the floorplan stops
where it places the macro:

.. code-block:: text

   [ERROR MPL-0041] Couldn't place u_key_state.u_macro. Found overlap with other macros: g_pane\[0\].u_pane_bank.u_macro.
   Error: floorplan.tcl, 95 MPL-0041

The flow's own macro check was run on copies of the placed database with one macro turned,
moved out of the core, or moved onto another one, and the legality check with a scan flop moved
onto a macro:

.. code-block:: text

   macros: g_pane\[0\].u_pane_bank.u_macro is turned R90; only R0 and MY keep its pins west or east and its stripes horizontal
   macros: g_pane\[0\].u_pane_bank.u_macro lies outside the core
   macros: g_pane\[1\].u_pane_bank.u_macro overlaps g_pane\[0\].u_pane_bank.u_macro
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Its grid test cannot fail here, because the manufacturing grid of the PDK is the database unit.

Supply pin on no net
--------------------

A copy of the placed database with the ``VSS`` pin of one scan flop disconnected:

.. code-block:: text

   power: 1 supply pins on no net, such as {e0_bank\[0\]$_DFF_P_/VSS}

In the flow the same check follows the power grid at the floorplan and the last global connection
at placement, and ``check_power_grid`` then runs on both supply nets.
