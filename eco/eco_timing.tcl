# ----------------------------------------------------------------------------
# eco_timing.tcl  Slack of the paths through a change's nets
# ----------------------------------------------------------------------------

# Run in openroad with, in the environment:
#   DATABASE, SPEF     the changed chip and its extracted parasitics
#   TOUCHED            file of the nets that the change routed
#   LIBS, SDC, MODE    Liberty files of one corner, and one mode's constraints
#   CORNER             corner name for the report
#   RESULT             file for one line per path: mode corner kind slack endpoint
# Sign-off times every path; this session only finds misses that the change
# brought, so that hold can be met with a spare delay cell before sign-off.

proc fail {text} {
    puts "FAIL eco_timing: $text"
    exit 1
}

foreach name {DATABASE SPEF TOUCHED LIBS SDC MODE CORNER RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(DATABASE) $::env(SPEF) $::env(TOUCHED) $::env(LIBS) $::env(SDC)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE)   $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The specification's margins, as sign-off applies them
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Paths through the touched nets
# ----------------------------------------------------------------------------

set names [split [string trim [read [open $::env(TOUCHED)]]] "\n"]
set nets {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        fail "touched net $name is not in the design"
    }
    lappend nets $net
}

set result [open $::env(RESULT) w]
set worst {setup {} hold {}}
foreach {kind delay} {setup max hold min} {
    foreach net $nets {
        foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $result [format "%-8s %-18s %-6s %8.3f  %s  (through %s)" $::env(MODE) $::env(CORNER) $kind \
                              $slack $endpoint [get_full_name $net]]
            set old [dict get $worst $kind]
            if {$old eq "" || $slack < $old} {
                dict set worst $kind $slack
            }
        }
    }
}
close $result

foreach kind {setup hold} {
    set slack [dict get $worst $kind]
    puts [format "eco_timing %s %s %s worst %s" $::env(MODE) $::env(CORNER) $kind \
              [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
}
