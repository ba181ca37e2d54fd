# ----------------------------------------------------------------------------
# config.mk  Matched filter partition settings by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

export PLATFORM          = ihp-sg13g2
export DESIGN_NAME       = matched_filter
export DESIGN_NICKNAME   = matched_filter
export FLOW              = $(PROJECT_ROOT)/flow
export BLOCK_DIR         = $(FLOW)/matched_filter

export VERILOG_FILES     = $(PROJECT_ROOT)/rtl/filter_slice.sv \
                           $(PROJECT_ROOT)/rtl/matched_filter.sv
export SDC_FILE          = $(PROJECT_ROOT)/constraints/matched_filter_func.sdc
export BLOCK_SDC         = $(SDC_FILE)
export PLATFORM_TCL      = $(BLOCK_DIR)/setup.tcl

# Repair sees both corners; synthesis maps against the slow one.
export CORNERS           = slow fast
export LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LOAD_ADDITIONAL_FILES = 0
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND  = slang
# Yosys's own generic ABC pass took minutes a slice on the despreading
# trees, and the kit mapping below does that work again in a second.
export SYNTH_ARGS          = -noabc
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA            = 1
export ABC_CLOCK_PERIOD_IN_PS = 8477
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four slices. A slice maps to about 39,500 um2 of cells, which
# at 57% takes 263 x 265 um, so the core is 4 x 263 = 1,051 um by
# 2 x 265 = 529 um, rounded to the 0.48 um track pitch and 3.78 um rows.
export DIE_AREA          = 0 0 1071.36 551.88
export CORE_AREA         = 10.08 11.34 1061.28 540.54
export MAKE_TRACKS       = $(FLOW)/lib/tracks.tcl
export FASTROUTE_TCL     = $(FLOW)/lib/routing.tcl
export FOOTPRINT_TCL     = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl

# Scan flops go in before the power grid, since scan_replace crashes on this
# kit once the grid exists. They add 14.5 um2 a flop, 37,000 um2 in all.
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.66
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.06
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# flops and the 2,553 sinks need an H-tree of six levels under a root at the
# core's centre. Its longest wires are the 526 um feed from the west clk pin
# and the 252 um first branch. A buf_16 carries 200 um of clock wire with a
# 60 ps edge at the slow corner, so repeaters every 200 um in place of 100
# take the deepest path from 9 buffers to 6 and the latest flop from 1.25 to
# 1.02 ns at placement.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(BLOCK_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/lib/global_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
