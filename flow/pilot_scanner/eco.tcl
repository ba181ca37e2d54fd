# ----------------------------------------------------------------------------
# eco.tcl  Slew, load and timing repair on the routed chip
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# extract_parasitics strips the router's patch shapes from every wire it
# reads, so the routed database is extracted in a session of its own and only
# the SPEF comes back.
set spef       $::env(OBJECTS_DIR)/5_route_eco.spef
set extraction $::env(OBJECTS_DIR)/5_route_eco_extract.tcl
file delete -force $spef
set channel [open $extraction w]
puts $channel "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $extraction >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Fillers go before any estimate. An earlier ECO session joined its fillers
# to the supplies, and removing them afterwards left the supply nets'
# parasitics invalid, so that the next repair stopped with EST-0104 (run
# P11, shift mode).
remove_fillers

# One session a mode: the flow's own constraints repair everything, each
# test mode's constraints then repair that mode's hold alone, and a last
# session, load, repairs slew and load again with the flow's constraints,
# since a test mode's hold buffers load nets that the first session left
# within their limits.
set mode $::env(ECO_MODE)
if {$mode in {flow load}} {
    constrain_after_tree
} else {
    set ::clock_tree_built 1
    set ::sdc_mode $mode
    read_sdc $::env(PROJECT_ROOT)/constraints/pilot_scanner_$mode.sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_DIR)/wire_rc.tcl

# Both corners share this session, where the converter clock takes the slow
# corner's latency up to its divider at the fast corner too. The core reset's
# removal at the converter boundary registers then reads about 1.4 ns short at
# the fast corner, while sign-off, one corner at a time, finds it met. Hold
# repair leaves those pins alone. The test modes have no converter clock.
if {$mode in {flow load}} {
    set_false_path -hold -from [get_clocks clk] -to [get_pins u_capture/boundary_*/RESET_B]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, so each
# corner reads a copy with its capacitance unit scaled to match.
proc read_corner_parasitics {spef} {
    set channel [open $spef]
    set nominal [read $channel]
    close $channel
    if {![regexp {\n\*D_NET } $nominal]} {
        error "eco: no nets in $spef"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "eco: no capacitance unit in $spef"
        }
        set corner_spef [file rootname $spef]_$corner.spef
        set channel [open $corner_spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $corner_spef
    }
}

proc report_electrical {stage} {
    puts [format "ELECTRICAL %-10s slew %5d  capacitance %5d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Nets that the repairs change are estimated from their incremental global
# routes, and every other net keeps its extracted parasitics. An earlier ECO
# session writes some rerouted nets without global routes, on which the
# test-mode repair stopped (RSZ-0074, run P11), so every later session
# estimates from placement.
if {$mode eq "flow"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_corner_parasitics $spef

report_slack_summary eco_before_$mode slow
report_slack_summary eco_before_$mode fast
report_electrical eco_before_$mode

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

# Each signal net is known by the cells, pins and places it connects, so the
# nets whose wiring no longer fits can be found after the repairs.
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            lappend pins [list [$cell getName] [[$iterm getMTerm] getName] [[$cell getMaster] getName] \
                              {*}[$cell getLocation] [$cell getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

set block [ord::get_db_block]
set connections_before [net_connections]
set placed_before {}
foreach cell [$block getInsts] {
    if {[$cell getPlacementStatus] eq "PLACED"} {
        dict set placed_before [$cell getName] [list [[$cell getMaster] getName] {*}[$cell getLocation]]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# test_mode is held at 0 in the flow's mode, so its net from the pad carries
# no edge and repair would pass over it. The case is lifted for slew, load
# and fanout repair alone.
#
# repair_design sizes its buffers from straight-line trees, while routes
# around the memories and the partition carry three times that wire or more.
# The 30% margins and a second pass, which sees the first pass's nets through
# their own global routes, cover the difference.
#
# The repaired nets' new routes took up to 60 ps of hold from the estimate
# after extraction (run P10), so 120 ps of margin is asked for in every mode.
# The test modes repair slew and load under their own case analysis too,
# which also leaves the parasitics in the state that the hold repair needs.
set hold_margin 0.12

# The first session's repairs route the nets that they make through the
# global router, which estimates them. The later sessions estimate from
# placement, so the router learns of their new nets only if its incremental
# round is open before they are made: a round opened after the repairs gave
# the three nets of run P12's new hold buffers no guides, and the detailed
# router left them open.
if {$mode ne "flow"} {
    global_route -start_incremental
}
if {$mode in {flow load}} {
    unset_case_analysis [get_ports test_mode]
}
repair_design -slew_margin 30 -cap_margin 30 -verbose
repair_design -slew_margin 30 -cap_margin 30 -verbose
if {$mode in {flow load}} {
    set_case_analysis 0 [get_ports test_mode]
}
report_electrical eco_design_$mode

# Setup repair here resizes, buffers and clones but swaps no pins. In run C0
# one swap of an a21oi_2's inputs, on the worst path, was estimated to take
# it from -0.059 to +0.311 ns, and after routing and extraction the path had
# -0.074 ns, as sign-off found. On a copy of the same database, the repair
# without swaps upsized the path's buf_4 to a buf_8 instead, estimated at
# +0.397 ns and extracted at +0.392 ns.
#
# The margin is the routed chip's own. With the placement stages' 0.05 ns,
# run S1's repair found no path to mend at +0.072 ns by the estimate; its
# routed worst path, through an a21oi_2 into 175 fF and an o21ai_1 into
# 113 fF, then read +0.007 ns here and +0.004 ns at sign-off. Every path
# under 0.40 ns by the estimate is repaired, so that a loss of that size
# after routing leaves about 0.33 ns.
set setup_margin 0.40
if {$mode eq "flow"} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}
# The load session repairs no timing: each test mode's hold is repaired under
# its own constraints, which this session does not read.
if {$mode ne "load"} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}
report_slack_summary eco_repair_$mode slow
report_slack_summary eco_repair_$mode fast
report_electrical eco_repair_$mode

set changed 0
foreach cell [$block getInsts] {
    if {[$cell getPlacementStatus] eq "PLACED" && (![dict exists $placed_before [$cell getName]]
        || [dict get $placed_before [$cell getName]] ne [list [[$cell getMaster] getName] {*}[$cell getLocation]])} {
        incr changed
    }
}
if {$changed == 0} {
    puts "eco: $mode needs no change"
    exit
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The first session's repairs route their own nets incrementally, so its own
# incremental round opens only here; a later session opened it before its
# repairs. Cells that kept their master and place are locked while
# the new and resized ones are legalized, so that only their own nets need
# new wires.
if {$mode eq "flow"} {
    global_route -start_incremental
}

set locked {}
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[$cell getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [list [[$cell getMaster] getName] {*}[$cell getLocation]]} {
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
}
detailed_placement
foreach cell $locked {
    $cell setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The detailed router keeps a net's old wires, so every net whose pins
# changed or moved loses them and is routed afresh from its new guides.
set rerouted 0
dict for {name pins} [net_connections] {
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"

global_route -end_incremental

# Revision bit nets rerouted by the repairs keep to Metal1 and Metal2.
source $::env(BLOCK_DIR)/revision_route.tcl

set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
set round 0
while {[check_antennas] > 0} {
    if {[incr round] > 3} {
        error "eco: antenna violations left after three repairs"
    }
    repair_antennas
    detailed_route {*}$route_args
}

set channel [open $drc_report]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
    error "eco: $markers routing violations, see $drc_report"
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Extraction spoils only this session's copy now that the database is
# written, and gives the final figures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_parasitics $spef
report_slack_summary eco_after_$mode slow
report_slack_summary eco_after_$mode fast
report_electrical eco_after_$mode
