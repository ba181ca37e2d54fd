# ----------------------------------------------------------------------------
# global_route.tcl  Chip routing capacity and repair margins
# ----------------------------------------------------------------------------

# The mouth of channel B meets the corner of sample buffer 1 with 17 um
# between the two macros, and the partition's flat figures (0.65, 0.5, 0.15)
# left 30 overflows there. Usage is 9% over the whole chip, so every layer
# gets more of its tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The flow's repair after global routing reads these margins. Sign-off takes
# 1.12 times the extraction rules' capacitance at the slow corner, and a
# detailed route runs a few percent longer than its guide.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
source $::env(BLOCK_DIR)/wire_rc.tcl

# Both corners share this session, where the converter clock takes the slow
# corner's latency up to its divider at the fast corner too. The core reset's
# removal at the converter boundary registers then reads about 1.4 ns short at
# the fast corner, while sign-off, one corner at a time, finds it met. Hold
# repair leaves those pins alone, as in the ECO.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_capture/boundary_*/RESET_B]

# The partition's inputs get antenna diodes before the routes exist, so that
# the router and repair see them.
source $::env(BLOCK_DIR)/partition_diodes.tcl
