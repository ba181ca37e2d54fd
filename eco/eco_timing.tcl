# ----------------------------------------------------------------------------
# eco_timing.tcl  Slack of the paths through a change's nets
# ----------------------------------------------------------------------------

# Run in openroad with, in the environment:
#   DATABASE, SPEF     the changed chip and its extracted parasitics, or
#   RCX_RULES          in place of SPEF, the rules to extract them with here
#   TOUCHED            file of the nets that the change routed
#   LIBS, SDC, MODE    Liberty files of one corner, and one mode's constraints
#   CORNER             corner name for the report
#   RESULT             file for one line per path: mode corner kind slack endpoint
#   ENDPOINTS          optional file for every endpoint of a hold path through
#                      the nets: pin, hold slack, setup slack, slew, net
#   HOLD_MARGIN,       optional extra uncertainty in ns, for bad cases
#   SETUP_MARGIN
# Sign-off times every path; this session only finds misses that the change
# brought, so that hold can be met with a spare delay cell before sign-off.

proc fail {text} {
    puts "FAIL eco_timing: $text"
    exit 1
}

foreach name {DATABASE TOUCHED LIBS SDC MODE CORNER RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set extract [expr {![info exists ::env(SPEF)] || $::env(SPEF) eq ""}]
if {$extract && (![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq "")} {
    fail "neither SPEF nor RCX_RULES is set"
}
set parasitics [expr {$extract ? $::env(RCX_RULES) : $::env(SPEF)}]
foreach kind {hold setup} {
    set margin($kind) 0.0
    set name [string toupper $kind]_MARGIN
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set margin($kind) $::env($name)
        if {![string is double -strict $margin($kind)] || $margin($kind) < 0} {
            fail "$name $margin($kind) is no margin in ns"
        }
    }
}
foreach path [concat $::env(DATABASE) $parasitics $::env(TOUCHED) $::env(LIBS) $::env(SDC)] {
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

# Extraction as the flow's final report runs it
if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_file [file rootname $::env(RESULT)].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} else {
    read_spef $::env(SPEF)
}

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
set_clock_uncertainty -setup [expr {0.25 + $margin(setup)}] [all_clocks]
set_clock_uncertainty -hold  [expr {0.05 + $margin(hold)}] [all_clocks]
foreach kind {setup hold} {
    if {$margin($kind) > 0} {
        puts [format "eco_timing: %s uncertainty raised by %.3f ns above the specification's" $kind $margin($kind)]
    }
}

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

# Every endpoint of a hold path through the nets, with its worst setup slack
# over all paths, since a delay cell ahead of the pin delays them all.
# Endpoints are named as the database names them, and a port as port NAME.
# A search frees the paths of the one before it, so the hold paths are read
# out before any setup search.
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set found {}
    foreach net $nets {
        foreach path [find_timing_paths -through $net -path_delay min -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set hold [get_property $path slack]
            set pin [get_property $path endpoint]
            if {$hold eq "" || $hold eq "INF"} {
                continue
            }
            set name [get_full_name $pin]
            if {![dict exists $found $name] || $hold < [lindex [dict get $found $name] 1]} {
                dict set found $name [list $pin $hold [get_full_name $net]]
            }
        }
    }
    set lines {}
    dict for {name entry} $found {
        lassign $entry pin hold net_name
        set setup INF
        foreach setup_path [find_timing_paths -to $pin -path_delay max] {
            set setup [get_property $setup_path slack]
        }
        if {$setup eq "" || $setup eq "INF"} {
            set setup INF
        } else {
            set setup [format %.4f $setup]
        }
        if {[get_property $pin is_port]} {
            set where [list port $name]
        } else {
            set iterm [sta::sta_to_db_pin $pin]
            set where [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        lappend lines [format "%s %s %.4f %s %.4f %s" {*}$where $hold $setup [get_property $pin slew_max] $net_name]
    }
    set channel [open $::env(ENDPOINTS) w]
    puts $channel [join $lines \n]
    close $channel
    puts "eco_timing: [llength $lines] endpoints of hold paths through the nets written to $::env(ENDPOINTS)"
}

foreach kind {setup hold} {
    set slack [dict get $worst $kind]
    puts [format "eco_timing %s %s %s worst %s" $::env(MODE) $::env(CORNER) $kind \
              [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
}
