# ----------------------------------------------------------------------------
# check_placed.tcl  Placed database against constraints, macros and supplies
# ----------------------------------------------------------------------------

set failures 0

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Names in the SDC that match nothing are reported by the timer as warnings,
# which the make target finds in this session's log.
read_db 3_place.odb
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------

set report [file join [pwd] check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream

# A spare flop's clock pin is tied low, so the timer lists it as unclocked.
# Such a pin is noted, and any other unclocked pin still fails.
proc tied_low {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {[llength $net] != 1} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    return [expr {[llength $drivers] == 1
                  && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"}]
}

set kept {}
set section ""
foreach line [split $findings "\n"] {
    if {![string match " *" $line]} {
        set section $line
    } elseif {[string match "*unclocked register/latch pins*" $section] && [tied_low [string trim $line]]} {
        puts "note: [string trim $line] is tied low (spare flop, never clocked)"
        continue
    }
    lappend kept $line
}

# A heading whose pins were all tied low goes with them
set filtered {}
foreach line $kept next [lrange $kept 1 end] {
    if {[string match "*unclocked register/latch pins*" $line] && ![string match " *" $next]} {
        continue
    }
    lappend filtered $line
}
set findings [string trim [join $filtered "\n"]]
if {$findings ne ""} {
    fail "timing setup:\n$findings"
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not on their nets"
}

foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "cells [llength [$block getInsts]] macros [llength $macros]"

if {$failures} {
    puts "CHECK FAIL $failures"
} else {
    puts "CHECK PASS"
}
