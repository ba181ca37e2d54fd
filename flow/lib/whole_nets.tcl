# ----------------------------------------------------------------------------
# whole_nets.tcl  Routes again every net that extraction reads in parts
# ----------------------------------------------------------------------------

# Run by the flow's ORFS run target after the last ECO session, on
# RESULTS_DIR/5_route.odb, with WHOLE_NETS_CHECK set to the command that
# reads a SPEF file (scripts/spef_whole.py).
#
# Extraction orders each net's wire into trees from its pins before it reads
# it. In run S1 the ordered wire of the spare tie net spare_48_low_2 held two
# trees: the second, from the delay cell's pin, ended on a point of the first
# (a Metal2 point where four wire ends and a pin's via meet) without joining
# it. The net was extracted in two parts, and sign-off's parasitics check
# failed on it, while its drawn wires join and LVS read it whole.
#
# This stage extracts the routed chip as sign-off does (in a session of its
# own, since extraction rewrites the wires that it reads), lists each net
# whose resistors leave a connection apart, and routes those nets again
# from their global-route guides. It repeats that up to three times and
# stops with an error if a net is still in parts, or if routing leaves a
# violation.

foreach name {RESULTS_DIR OBJECTS_DIR REPORTS_DIR RCX_RULES WHOLE_NETS_CHECK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "whole_nets: $name is not set"
    }
}
set ::whole_db   $::env(RESULTS_DIR)/5_route.odb
set ::whole_spef $::env(OBJECTS_DIR)/5_5_whole_nets.spef
set ::whole_list $::env(OBJECTS_DIR)/5_5_whole_nets.txt

# Extracts the written database in a session of its own and returns the
# names of the nets in parts. The check's own failure (an unread SPEF line,
# no nets) stops the stage.
proc nets_in_parts {} {
    file delete -force $::whole_spef $::whole_list
    set script $::env(OBJECTS_DIR)/5_5_whole_nets_extract.tcl
    set channel [open $script w]
    puts $channel "read_db $::whole_db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $channel "write_spef $::whole_spef"
    close $channel
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
    set status 0
    if {[catch {exec {*}$::env(WHOLE_NETS_CHECK) $::whole_spef --list $::whole_list} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
            puts $output
            error "whole_nets: the check of $::whole_spef did not run to its end"
        }
        set status 1
    }
    puts $output
    set channel [open $::whole_list]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    if {$status == 1 && [llength $names] == 0} {
        error "whole_nets: the check failed and listed no net"
    }
    if {$status == 0 && [llength $names] > 0} {
        error "whole_nets: the check passed and listed nets"
    }
    return $names
}

set split [nets_in_parts]
if {[llength $split] == 0} {
    puts "whole_nets: every net is extracted whole, the database is unchanged"
    exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::whole_db
set block [ord::get_db_block]
remove_fillers

set drc_report $::env(REPORTS_DIR)/5_5_whole_nets_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
    foreach name $split {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "whole_nets: net $name is not in the database"
        }
        if {[llength [$net getGuides]] == 0} {
            error "whole_nets: net $name has no global-route guides"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "whole_nets: round $round routes $name again"
    }
    if {[file exists $::env(BLOCK_DIR)/revision_route.tcl]} {
        source $::env(BLOCK_DIR)/revision_route.tcl
    }
    detailed_route {*}$route_args
    set antenna_round 0
    while {[check_antennas] > 0} {
        if {[incr antenna_round] > 3} {
            error "whole_nets: antenna violations left after three repairs"
        }
        repair_antennas
        detailed_route {*}$route_args
    }
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$markers > 0} {
        error "whole_nets: $markers routing violations, see $drc_report"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    write_db $::whole_db

    set split [nets_in_parts]
    if {[llength $split] == 0} {
        puts "whole_nets: every net is extracted whole after round $round"
        exit
    }
    remove_fillers
}
error "whole_nets: [llength $split] nets still extracted in parts after three rounds: [join $split {, }]"
