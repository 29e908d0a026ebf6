# clock tree
# The trunk, the slice branches and the register tree use the slice's own tree cell, so that the
# top's share of the insertion scales from corner to corner as the slice's does.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 30
set clock_cluster_diameter 40
# buffers of the register tree stand up to 120 um apart; the default spacing made it 14 to 20 deep
set clock_buffer_distance 120
set clock_repeater_distance 110
set clock_balance_corner SS
# half a tree buffer; the register branch is padded until it lands within this of its target
set clock_balance_tolerance 8
set clock_delay_limit 20
# the whole insertion from the top's clk port is held under this at SS
set clock_insertion_cap 595
set clock_insertion_margin 0
# Flat skew that the ECO stage aims for on extracted wires, against the 100 ps limit. Once met on
# the routed top, this estimate read 75.8 ps where the project's flat check, with the slice's own
# parasitics, read 85.4 ps.
set clock_skew_target 80

# repair
set setup_margin 0
# percent of the slew limit kept in hand by design repair on the global routes
set slew_margin 25
# Hold is repaired to 15 ps at every stage after the tree. The flow's own extraction read the
# routed top's worst hold 2.3 ps better than sign-off, and the flat read across both levels put
# the port paths about 11 ps below this view of the slices.
set hold_margin 15
# The port budgets count from the mean clock arrival of the registers that a session sees. With
# the slices as blocks that mean takes in the top's own registers alone; read flat, with the
# slices' registers too, it came 14 ps earlier at FF, and the inputs' hold 25 ps worse than in
# this view. Hold repair therefore takes the inputs' early arrival 25 ps sooner.
set port_hold_shift -25

# routing
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# iterations of each detailed route call; past about 30 the count no longer fell on the top
set route_iterations 30
