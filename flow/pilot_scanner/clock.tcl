# ----------------------------------------------------------------------------
# clock.tcl  Chip after the clock tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree is built, so the spare flops are held from repair too. The tree
# builder itself never meets them, since their clock pins sit on tie nets.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc new_buffer {master name x y input output} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    return $cell
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Each memory clock pin gets a buffer of its own, a sibling of the leaf buffer
# that clocks the nearest registers at its pins, placed at the pin. The memory
# then arrives with those registers, and no leaf carries the memory's wire.
set count 0
foreach entry $::memory_clock_pins {
    lassign $entry memory pin neighbours
    set leaf ""
    foreach name $neighbours {
        set driver [driver_of [[[$block findInst $name] findITerm CLK] getNet]]
        if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set leaf [$driver getInst]
            break
        }
    }
    if {$leaf eq ""} {
        error "clock: no buffered leaf near $memory/$pin"
    }
    set iterm [[$block findInst $memory] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set output [new_clock_net clock_memory_$count]
    new_buffer sg13g2_buf_8 clock_memory_buffer_$count $pin_x $pin_y [[$leaf findITerm A] getNet] $output
    $iterm connect $output
    puts "clock: $memory/$pin beside [$leaf getName]"
    incr count
}

# ----------------------------------------------------------------------------
# Distant registers
# ----------------------------------------------------------------------------

# Placement can pull a register far from its leaf's group: the divider's
# register sits 180 um from its leaf, towards the converter that its output
# clocks, and its clock pin saw a 246 ps edge. Every register more than 100 um
# from its leaf gets a buf_4 sibling of that leaf beside it.
set far 0
foreach cell [$block getInsts] {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        set iterm [$cell findITerm CLK]
    } elseif {[string match sg13g2_dllrq* $master]} {
        set iterm [$cell findITerm GATE_N]
    } else {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu} {
        continue
    }
    set output [new_clock_net clock_far_$far]
    $iterm disconnect
    new_buffer sg13g2_buf_4 clock_far_buffer_$far $x $y [[[$driver getInst] findITerm A] getNet] $output
    $iterm connect $output
    puts "clock: [$cell getName] beside its own sibling of [[$driver getInst] getName]"
    incr far
}

# ----------------------------------------------------------------------------
# Partition feed
# ----------------------------------------------------------------------------

# The partition's clock pin is fed from the search gate by a line of buf_16
# repeaters about 250 um apart, along x and then y.
set partition_pin [[$block findInst u_matched_filter] findITerm clk]
set search_net    [$block findNet $::partition_clock_net]
lassign [[driver_of $search_net] getAvgXY] found start_x start_y
lassign [$partition_pin getAvgXY] found end_x end_y

set step  [expr {250 * $dbu}]
set steps [expr {max(1, int(ceil((abs($end_x - $start_x) + abs($end_y - $start_y)) / double($step))))}]
set input $search_net
for {set index 0} {$index < $steps} {incr index} {
    set travel [expr {($index + 0.5) * (abs($end_x - $start_x) + abs($end_y - $start_y)) / $steps}]
    if {$travel <= abs($end_x - $start_x)} {
        set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $travel}]
        set y $start_y
    } else {
        set x $end_x
        set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($travel - abs($end_x - $start_x))}]
    }
    set output [new_clock_net clock_partition_$index]
    new_buffer sg13g2_buf_16 clock_partition_buffer_$index [expr {round($x)}] [expr {round($y)}] $input $output
    set input $output
}
$partition_pin connect $input

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# The tree builder left nodes near the root of some tap trees with up to 32
# loads, over the kit's fanout limit of 8, which binds clocks too. Every load
# of such a net moves behind a buf_8 of its own group, grouped by position, so
# that each load gains the same stage and the tree stays balanced.
set split 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
        || ![regexp {^(clkbuf|clock)_} [[$driver getInst] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set output [new_clock_net clock_split_$split]
        new_buffer sg13g2_buf_8 clock_split_buffer_$split [expr {$sum_x / [llength $members]}] \
            [expr {$sum_y / [llength $members]}] $net $output
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
        incr split
    }
}
puts "clock: $split buffers split nets over the fanout limit"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Each group of registers is measured by its mean late arrival at the slow
# corner. The partition counts with the mean arrival at its registers behind
# its clock pin, 0.99 ns in its own sign-off run at the slow corner. Groups
# that arrive early get buf_2 stages ahead of their root, rounded down so
# that no group passes the latest, in rounds until each is within 50 ps.
set ::partition_inner 0.99
constrain_after_tree
estimate_parasitics -placement

# Root instance of a clock sink: the cell behind the chain of buffers
proc branch_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match clock_tap_* [$cell getName]] || [string match clock_*_root [$cell getName]]
            || ![string match sg13g2_buf* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

proc branch_arrivals {} {
    set found {}
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        dict lappend found [branch_root $iterm] [get_property $pin arrival_max_rise]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc branch_means {} {
    set means {}
    dict for {root values} [branch_arrivals] {
        dict set means $root [mean $values]
    }
    set partition [get_property [get_pins u_matched_filter/clk] arrival_max_rise]
    dict set means partition [expr {$partition + $::partition_inner}]
    return $means
}

# Each group's delay goes in front of its tap or root buffer, or behind the
# gate of a gated branch that has no taps
proc delay_pin {name} {
    set cell [[ord::get_db_block] findInst $name]
    if {$name eq "partition"} {
        return [[[ord::get_db_block] findInst clock_partition_buffer_0] findITerm A]
    }
    return [$cell findITerm A]
}

# A gated branch takes its stages behind the gate, so that they stop with it.
proc add_delay {name stages} {
    if {[string match *_gate/u_cell $name]} {
        set gate_output [[[ord::get_db_block] findInst $name] findITerm GCLK]
        lassign [$gate_output getAvgXY] found x y
        set branch [$gate_output getNet]
        set input  [new_clock_net clock_delay_[incr ::delay_count]]
        $gate_output disconnect
        $gate_output connect $input
        for {set index 1} {$index <= $stages} {incr index} {
            set serial [incr ::delay_count]
            set master [expr {$index == $stages ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
            set output [expr {$index == $stages ? $branch : [new_clock_net clock_delay_$serial]}]
            new_buffer $master clock_delay_buffer_$serial $x $y $input $output
            set input $output
        }
        return
    }
    set iterm [delay_pin $name]
    lassign [$iterm getAvgXY] found x y
    set input [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $stages} {incr index} {
        set serial [incr ::delay_count]
        set output [new_clock_net clock_delay_$serial]
        new_buffer sg13g2_buf_2 clock_delay_buffer_$serial $x $y $input $output
        set input $output
    }
    $iterm connect $input
}

# The host clock's two branches and the converter's branch run on clocks of
# their own in the functional mode and meet the others only in test mode.
set ::other_clock_roots {clock_host_root u_clock_reset/u_host_gate/u_cell u_clock_reset/u_host_clock_mux/u_cell
                         u_clock_reset/u_adc_clock_mux/u_cell}

set ::delay_count 0
set stage_ns 0.12
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means [branch_means]
    set target 0.0
    dict for {name value} $means {
        if {$name ni $::other_clock_roots} {
            set target [expr {max($target, $value)}]
        }
    }
    puts [format "clock: round %d, latest group %.3f ns" $round $target]
    set changed 0
    dict for {name value} $means {
        if {$name in $::other_clock_roots} {
            continue
        }
        set stages [expr {int(($target - $value) / $stage_ns)}]
        puts [format "clock:   %-44s %.3f ns, %d stages" $name $value $stages]
        if {$target - $value > 0.05 && $stages > 0} {
            add_delay $name $stages
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}

# ----------------------------------------------------------------------------
# Test-mode branches
# ----------------------------------------------------------------------------

# In both test modes the host and converter branches run from clk through
# their test muxes, whose clk input the functional constraints leave
# untimed. Each such branch arrives at its mean functional latency behind the
# mux, moved by the difference between the clk input and the functional
# input, and gets buf_2 stages ahead of the clk input to meet the others.
# The host mux drives both host branches, whose registers count together.
estimate_parasitics -placement
set arrivals [branch_arrivals]
foreach {mux roots} {
    u_clock_reset/u_host_clock_mux/u_cell {clock_host_root u_clock_reset/u_host_gate/u_cell}
    u_clock_reset/u_adc_clock_mux/u_cell  {u_clock_reset/u_adc_clock_mux/u_cell}
} {
    set values {}
    foreach root $roots {
        if {[dict exists $arrivals $root]} {
            lappend values {*}[dict get $arrivals $root]
        }
    }
    if {[llength $values] == 0} {
        error "clock: no register behind $mux"
    }
    set functional [get_property [get_pins $mux/A0] arrival_max_rise]
    set test       [get_property [get_pins $mux/A1] arrival_max_rise]
    set arrival    [expr {[mean $values] - $functional + $test}]
    set stages     [expr {int(round(($target - $arrival) / $stage_ns))}]
    puts [format "clock: test mode %-40s %.3f ns, %d stages" $mux $arrival $stages]
    if {$stages > 0} {
        set iterm [[$block findInst $mux] findITerm A1]
        lassign [$iterm getAvgXY] found x y
        set input [$iterm getNet]
        $iterm disconnect
        for {set index 0} {$index < $stages} {incr index} {
            set serial [incr ::delay_count]
            set output [new_clock_net clock_delay_$serial]
            new_buffer sg13g2_buf_2 clock_delay_buffer_$serial $x $y $input $output
            set input $output
        }
        $iterm connect $input
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, then setup and hold are repaired.
constrain_after_tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_slack_summary cts slow
report_slack_summary cts fast
