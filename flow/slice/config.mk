# settings of the slice flow, by stage

SLICE_TOP := swag_slice
SLICE_SDC := constraints/swag_slice_func.sdc
SLICE_MACROS := fakeregfile_128x64 fakeram7_128x64

# cells that no stage may use: tiny drives, flops without a scan twin, latches, and clock gates
# other than the RVT ones
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHLx* DLLx* ICG*_L ICG*_SL ICGx*DC*

# floorplan
CORE_UTILIZATION := 0.54
PLACE_GROWTH := 1.05
CORE_MARGIN := 1.08
MACRO_HALO := 1.0
# The columns snap to the 48 nm M5 tracks, so the channel comes out between this and one track more.
# A full 5.0 moves the east inner column one track west, where its pins left 22 router markers.
PIN_CHANNEL := 4.95
TAP_DISTANCE := 30
MACRO_STRAP_PITCH := 1.08
SIGNAL_LAYERS := M2-M6
CLOCK_LAYERS := M4-M6

# placement
PLACE_DENSITY := 0.65
SETUP_MARGIN := 0
SCAN_CHAINS := 4
SCAN_COLUMNS := 2

# clock tree: the SLVT BUFx12f is the tree's only cell, since it takes 30 ps off the insertion
# delay of the LVT one; clusters of up to 40 sinks over 40 um keep the tree at six levels
CTS_CORNERS := SS FF
CTS_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_MAX_SKEW := 40
CTS_MAX_SLEW := 70
CTS_CLUSTER_SIZE := 40
CTS_CLUSTER_DIAMETER := 40
# hold is repaired 10 ps past zero, since the slice's paths read 4 to 6 ps worse in flat timing
HOLD_MARGIN := 10

# routing
ROUTE_TOP_LAYER := M6
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# grid estimate: watts per macro and the slice's share of the drop limit
MACRO_POWER := 0.003
IR_LIMIT_PCT := 0.5
