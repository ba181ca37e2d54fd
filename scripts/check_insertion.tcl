# ----------------------------------------------------------------------------
# check_insertion.tcl  Main-clock insertion delay and port-register spread
# ----------------------------------------------------------------------------

# Run in OpenROAD with, in the environment:
#   DATABASE       odb after the clock tree, or a DEF read with LEFS
#   LEFS           technology and cell LEFs, for a DEF only
#   SDC            the functional constraints
#   LIBS           slow-corner Liberty files
#   SPEF           optional; parasitics are estimated from placement without it
#   LIMIT_NS       insertion limit from the pad
#   BLOCK_LATENCY  optional pairs "PIN NS": a hardened block's clock pin and
#                  the insertion delay measured inside that block
#   FIGURE         optional file that the insertion figure is written to

proc fail {text} {
    puts "FAIL check_insertion: $text"
    exit 1
}

foreach name {DATABASE SDC LIBS LIMIT_NS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set clock_name clk
set limit $::env(LIMIT_NS)

# ----------------------------------------------------------------------------
# Design, corner and parasitics
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
    if {![file exists $lib]} {
        fail "missing $lib"
    }
    read_liberty $lib
}
if {![file exists $::env(DATABASE)]} {
    fail "missing $::env(DATABASE)"
}
if {[string match *.def $::env(DATABASE)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}

# Port budgets in the SDC count from the tree's mean arrival
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        fail "no parasitics at $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "from [file tail $::env(SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Insertion delay at every sink
# ----------------------------------------------------------------------------

# Late arrivals, so the SDC's 5% derate is included
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# all_registers follows the clock through test muxes and dividers, so a
# register is kept only when the main clock is the one clock at its pin: the
# host branch and the divided converter clock are clocks of their own.
set sinks {}
set others 0
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[info exists ::env(BLOCK_LATENCY)] && [get_full_name $pin] in [dict keys $::env(BLOCK_LATENCY)]} {
        continue
    }
    if {$names eq [list $clock_name]} {
        lappend sinks $pin
    } else {
        incr others
    }
}
if {[llength $sinks] == 0} {
    fail "no register on $clock_name"
}

set worst_value -1.0
set worst_pin ""
set least_value 1e9
foreach pin $sinks {
    set value [arrival $pin]
    if {$value > $worst_value} {
        set worst_value $value
        set worst_pin [get_full_name $pin]
    }
    set least_value [expr {min($least_value, $value)}]
}
puts [format "sinks       %d register clock pins on %s alone, parasitics %s; %d on other clocks left out" \
    [llength $sinks] $clock_name $parasitics $others]
puts [format "registers   %.3f to %.3f ns, latest %s" $least_value $worst_value $worst_pin]

# A hardened block adds its own insertion behind its clock pin
if {[info exists ::env(BLOCK_LATENCY)]} {
    foreach {name inner} $::env(BLOCK_LATENCY) {
        if {![string is double -strict $inner]} {
            fail "no insertion figure inside $name (given '$inner')"
        }
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            fail "no pin $name"
        }
        set value [expr {[arrival $pin] + $inner}]
        puts [format "block       %s %.3f ns at its pin plus %.3f ns inside, %.3f ns" $name [arrival $pin] $inner $value]
        if {$value > $worst_value} {
            set worst_value $value
            set worst_pin "$name (inside)"
        }
    }
}

# ----------------------------------------------------------------------------
# Spread at the port registers
# ----------------------------------------------------------------------------

# Registers that a data port reaches, or that drive one. This spread is
# printed for the integrator, since sign-off judges port skew itself.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
# Walks through buffers and gates for a few levels until it meets registers
set register_cells {}
foreach pin $sinks {
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}

proc port_registers {ports direction depth} {
    global register_cells
    set found {}
    set other [expr {$direction eq "input" ? "output" : "input"}]
    set nets {}
    foreach port $ports {
        lappend nets {*}[get_nets -quiet [get_full_name $port]]
    }
    while {$depth > 0 && [llength $nets]} {
        set pins {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==$direction"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $register_cells $name]} {
                    # Resets and scan enables reach every register and carry no port data
                    if {[get_name $pin] ni {RESET_B SET_B SCE}} {
                        lappend found $name
                    }
                } else {
                    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction==$other"]
                }
            }
        }
        set nets [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : {}}]
        incr depth -1
    }
    return $found
}

set port_cells {}
foreach name [concat [port_registers $data_inputs input 8] [port_registers [all_outputs] output 8]] {
    dict set port_cells $name 1
}
set port_values {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $port_cells [get_full_name $cell]]} {
        lappend port_values [arrival $pin]
    }
}
if {[llength $port_values]} {
    set total 0.0
    foreach value $port_values {
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $port_values]}]
    set low [tcl::mathfunc::min {*}$port_values]
    set high [tcl::mathfunc::max {*}$port_values]
    puts [format "port regs   %d, %.3f to %.3f ns, mean %.3f, spread %.3f ns, %.3f ns from the mean at most" \
        [llength $port_values] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
} else {
    puts "port regs   none on $clock_name"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "insertion   %.3f ns at the slow corner with derates (limit %.3f ns)" $worst_value $limit]
if {[info exists ::env(FIGURE)]} {
    set stream [open $::env(FIGURE) w]
    puts $stream [format %.3f $worst_value]
    close $stream
}
if {$worst_value > $limit} {
    fail [format "insertion %.3f ns at %s is over %.3f ns" $worst_value $worst_pin $limit]
}
puts [format "PASS check_insertion: %.3f ns within %.3f ns" $worst_value $limit]
