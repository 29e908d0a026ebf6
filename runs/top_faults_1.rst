Top flow stopped on planted faults
==================================

Each of the top flow's own stops was run once on a copy with one fault planted, on the frozen engine netlist and the slice's views of its placed database. Each run stopped where it should, with these lines:

A north-row slice turned MX in a copy of the floorplan script::

   Error: floorplan_fault.tcl, 88 floorplan: g_slice\[0\].u_slice is turned MX, not R0

A constraint naming a port that does not exist (m_axis_emit_ready)::

   Error: floorplan.tcl, 11 constraints: 3 warnings while reading build/swag/fault_sdc/bad.sdc, such as [WARNING STA-0366] port 'm_axis_emit_ready' not found.

The spill output budget left out, so that 129 endpoints have no constraint::

   Warning: There are 129 unconstrained endpoints.
   Error: place.tcl, 45 constraints: check_setup found unconstrained endpoints, unclocked registers or loops

=========================  ====================
Fault                      Stopped in
=========================  ====================
north slice turned MX      2_floorplan
unknown port in the SDC    2_floorplan
spill budget left out      3_place
=========================  ====================

A supply pin left off its net was not planted at the top; the same check stops the slice flow. The floorplan check's own bad cases run in check-floorplan-test, and it also caught a central channel of 12.15 um in a real run (top_place_2).
