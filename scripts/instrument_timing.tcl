# ----------------------------------------------------------------------------
# instrument_timing.tcl  Host link and converter slack at one corner
# ----------------------------------------------------------------------------

# Run in sta with, in the environment:
#   TOP, NETLIST, SPEF       the chip's module, final netlist and parasitics
#   CELLS                    empty modules of the physical-only cells
#   LIBS                     Liberty files of the corner
#   SDC, MODE, CORNER        the mode's constraints and the names it reads
#   RESULT                   table written by this session

proc fail {text} {
    puts "FAIL instrument_timing: $text"
    exit 1
}

foreach name {TOP NETLIST SPEF CELLS LIBS SDC MODE CORNER RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(CELLS) $::env(SDC)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}
set result [open $::env(RESULT).part w]

proc record {args} {
    puts $::result [join $args \t]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(CELLS)
read_verilog $::env(NETLIST)
link_design -no_black_boxes $::env(TOP)

set ::env(SIGNOFF_MODE)   $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# Parasitics go last, after the board loads of the SDC, in the order of
# sign-off's own sessions.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Worst path of each pin
# ----------------------------------------------------------------------------

# One search for each pin and side, so that a pin whose paths all share an
# endpoint with a worse pin still gets its own figure.
proc worst {group side direction pin} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
                  -sort_by_slack $direction $pin]
    set name [get_full_name $pin]
    if {![llength $ends]} {
        record path $group $side $name none
        return
    }
    set end [lindex $ends 0]
    record path $group $side $name [format %.6f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set groups {
    host_rx_inputs  -from  9  {host_rx_data[*] host_rx_valid}
    host_rx_ready   -to    1  {host_rx_ready}
    host_tx_outputs -to    9  {host_tx_data[*] host_tx_valid}
    gps_strobe      -from  1  {gps_strobe}
}
foreach {group direction count names} $groups {
    set ports [get_ports -quiet $names]
    if {[llength $ports] != $count} {
        fail "expected $count ports of $group, found [llength $ports]"
    }
    foreach port $ports {
        foreach side {max min} {
            worst $group $side $direction $port
        }
    }
}

# The converter's outputs are timed through its pins, whose paths start at
# its clock pin by the clock-to-output arcs of its view.
set converter_pins [get_pins -quiet {u_dual_adc/i_data[*] u_dual_adc/q_data[*]}]
if {[llength $converter_pins] != 20} {
    fail "expected 20 converter data pins, found [llength $converter_pins]"
}
foreach pin $converter_pins {
    foreach side {max min} {
        worst converter $side -through $pin
    }
}

record done $::env(MODE) $::env(CORNER)
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
