# ----------------------------------------------------------------------------
# config.mk  Pilot scanner chip settings by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

export PLATFORM          = ihp-sg13g2
export DESIGN_NAME       = pilot_scanner
export DESIGN_NICKNAME   = pilot_scanner
export FLOW              = $(PROJECT_ROOT)/flow
export BLOCK_DIR         = $(FLOW)/pilot_scanner
export PARTITION         = $(PROJECT_ROOT)/build/matched_filter
export SRAM              = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PADS              = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

export VERILOG_FILES     = $(filter-out %/matched_filter.sv %/filter_slice.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/pilot_scanner_func.sdc
export BLOCK_SDC         = $(SDC_FILE)
export PLATFORM_TCL      = $(BLOCK_DIR)/setup.tcl

MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The kit's pad Liberty holds the analog pad, which the platform's copy lacks,
# so the platform's own pad files stay unloaded and are named here.
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_GDS    = $(foreach name,$(MEMORIES),$(SRAM)/gds/$(name).gds) \
                           $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                           $(PARTITION)/results/ihp-sg13g2/matched_filter/base/6_final.gds
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                           $(foreach name,$(MEMORIES),$(SRAM)/lef/$(name).lef) \
                           $(PROJECT_ROOT)/views/dual_adc.lef \
                           $(PARTITION)/results/ihp-sg13g2/matched_filter/base/matched_filter.lef
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(MEMORIES),$(SRAM)/lib/$(name)_slow_1p08V_125C.lib) \
                           $(PROJECT_ROOT)/views/dual_adc_slow.lib \
                           $(PARTITION)/abstract/slow/matched_filter.lib \
                           $(PADS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach name,$(MEMORIES),$(SRAM)/lib/$(name)_fast_1p32V_m55C.lib) \
                           $(PROJECT_ROOT)/views/dual_adc_fast.lib \
                           $(PARTITION)/abstract/fast/matched_filter.lib \
                           $(PADS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach name,$(MEMORIES),$(SRAM)/lib/$(name)_typ_1p20V_25C.lib) \
                           $(PROJECT_ROOT)/views/dual_adc_typ.lib \
                           $(PARTITION)/abstract/typ/matched_filter.lib \
                           $(PADS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Repair sees both corners; synthesis maps against the slow one, with the
# macros and pads as black boxes from their Liberty.
export CORNERS           = slow fast
export ADDITIONAL_LIBS   = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# Pads are never logic: ABC would take input pads for buffers.
export DONT_USE_CELLS    += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND  = slang
export SYNTH_ARGS          = -noabc
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA            = 1
export ABC_CLOCK_PERIOD_IN_PS = 8477
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# At RTL freeze the placed chip holds 486,335 um2 of cells with scan and
# repair, beside 1,555,973 um2 of memories, converter and partition, 2.042 mm2
# in all, so a 52% core is 1,982 um square: 4,129 tracks of 0.48 um by 524
# rows of 3.78 um. The die adds 350 um a side for the gap, ring, pads, bond
# pads and seal ring, so a pad row starts 30 um outside the core edge.
export DIE_AREA          = 0 0 2683.68 2683.68
export CORE_AREA         = 350.40 351.54 2332.32 2332.26
export MAKE_TRACKS       = $(FLOW)/lib/tracks.tcl
export FASTROUTE_TCL     = $(FLOW)/lib/routing.tcl
export FOOTPRINT_TCL     = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_cells.tcl

# The revision's tie pairs are held before the floorplan removes dead logic
# and repairs tie fanout, either of which would take a pair apart.
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/revision_keep.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export DONT_BUFFER_PORTS = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.06
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Spare groups are fixed where they were planned (flow/lib/spares.tcl).
export SPARE_FIXED       = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clock_prepare.tcl adds the list of branch and tap nets that get a tree,
# whose sinks are its own buf_4 leaves. The trees under the taps span 400 um
# at most, so buf_8 drives them, and no dummy loads are added: the ungated
# core branch's clock power counts against the specification's idle limit.
export CTS_ARGS          = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
                           -repair_clock_nets -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL       = $(BLOCK_DIR)/clock_prepare.tcl
export POST_CTS_TCL      = $(BLOCK_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/revision_route.tcl

# Plain fill only: the kit's decap cells break Metal1 spacing once routed.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The converter is an abstract: its layout is dropped in by its own team.
# The platform sets this list after the design, so it is kept by override
# with the platform's memory cells beside the converter.
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|dual_adc
