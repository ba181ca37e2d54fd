# ----------------------------------------------------------------------------
# scan_chains.tcl  Four scan chains stitched by location
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the figures that the
# procedures below share are global.
global unit_flops unit_branch unit_place branch_units
set ::scan_block [ord::get_db_block]
set ::scan_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_net {instance pin} {
    set iterm [[$::scan_block findInst $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "scan: $instance/$pin has no net"
    }
    return [$iterm getNet]
}

proc new_cell {master name x y} {
    set cell [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc new_net {name} {
    return [odb::dbNet_create $::scan_block $name]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A flip-flop's branch is the cell that drives its clock: the clk pad, one
# of the five clock gates or one of the two test clock muxes.
set branch_of_source {
    u_pad_clk                               core
    u_clock_reset/u_control_gate/u_cell     control
    u_clock_reset/u_search_gate/u_cell      search
    u_clock_reset/u_pn_gate/u_cell          pn
    u_clock_reset/u_capture_gate/u_cell     capture
    u_clock_reset/u_host_clock_mux/u_cell   host
    u_clock_reset/u_host_gate/u_cell        link
    u_clock_reset/u_adc_clock_mux/u_cell    adc
}

proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "scan: the clock of [$flop getName] has no driver"
}

# ----------------------------------------------------------------------------
# Flip-flops in stitching units
# ----------------------------------------------------------------------------

# The stages of one synchronizer bit stay together and in order, so that a
# first stage feeds only its own second stage and never ends a chain.
set stage_pattern {^(.*_sync/g_bit\\\[[0-9]+\\\])\.g_stage\\\[([0-9]+)\\\]\.u_flop$}

array set unit_flops {}
array set unit_branch {}
array set unit_place {}
foreach flop [$::scan_block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$flop getMaster] getName]]} {
        continue
    }
    set source [clock_source $flop]
    if {![dict exists $branch_of_source $source]} {
        error "scan: [$flop getName] is clocked from $source, which is no known branch"
    }

    set name [$flop getName]
    set stage 0
    if {[regexp $stage_pattern $name -> unit stage]} {
    } else {
        set unit $name
    }
    lappend unit_flops($unit) [list $stage $flop]
    set unit_branch($unit) [dict get $branch_of_source $source]
    if {$stage == 0} {
        set unit_place($unit) [$flop getLocation]
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over strips 60 um tall: east along even strips, west along odd.
set strip [expr {60 * $::scan_dbu}]
array set branch_units {}
foreach unit [array names unit_flops] {
    lassign $unit_place($unit) x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend branch_units($unit_branch($unit)) [list $row $along $unit]
}

proc ordered {branch} {
    set sorted [lsort -integer -index 1 $::branch_units($branch)]
    set sorted [lsort -integer -index 0 $sorted]
    set flops {}
    foreach entry $sorted {
        foreach staged [lsort -integer -index 0 $::unit_flops([lindex $entry 2])] {
            lappend flops [lindex $staged 1]
        }
    }
    return $flops
}

foreach branch {core control search pn capture host link adc} {
    set order($branch) [ordered $branch]
    puts "scan: branch $branch [llength $order($branch)] flip-flops"
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Chains 0 and 1 start with the partition's two chains of about 1,286
# flip-flops each and continue on the search branch. Chain 2 takes the rest
# of the search branch and the PN branch, chain 3 the core, control, host,
# link, capture and converter branches, so the four chains come out nearly
# equal. Chain 3 goes through the two host branches between clk branches, so
# that every step of it is between clocks that the functional constraints
# relate.
set partition_chain 1286
set top_flops 0
foreach branch [array names order] {
    incr top_flops [llength $order($branch)]
}
set chain_length [expr {($top_flops + 2 * $partition_chain) / 4}]
set tail [expr {max(0, $chain_length - $partition_chain)}]

set search $order(search)
set search_count [llength $search]
set split [expr {$search_count - 2 * $tail}]

# A segment is a list of flip-flops on one branch; a lockup latch goes
# between segments.
set plan(0) [list [lrange $search $split [expr {$split + $tail - 1}]]]
set plan(1) [list [lrange $search [expr {$split + $tail}] end]]
set plan(2) [list [lrange $search 0 [expr {$split - 1}]] $order(pn)]
set plan(3) [list $order(core) $order(control) $order(host) $order(link) $order(capture) $order(adc)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [pin_net u_pad_scan_en p2c]
set test_mode   [pin_net u_pad_test_mode p2c]
set core        [$::scan_block getCoreArea]

for {set chain 0} {$chain < 4} {incr chain} {
    # Chain heads: the partition's scan output, or the scan_in pad
    set head_loads {}
    if {$chain < 2} {
        set current [pin_net u_matched_filter "scan_out\[$chain\]"]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal]} {
                lappend head_loads $iterm
                $iterm disconnect
            }
        }
    } else {
        set current [pin_net u_pad_scan_in_$chain p2c]
    }

    set segment_index 0
    set length 0
    foreach segment $plan($chain) {
        # Lockup latch, open while the launching branch's clock is low
        if {$segment_index > 0} {
            set last [lindex $previous end]
            lassign [$last getLocation] x y
            set name scan_lockup_${chain}_$segment_index
            set latch [new_cell sg13g2_dllrq_1 $name $x $y]
            set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
            set tie_net [new_net ${name}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $current
            set current [new_net ${name}_q]
            [$latch findITerm Q] connect $current
        }

        foreach flop $segment {
            [$flop findITerm SCE] connect $scan_enable
            [$flop findITerm SCD] connect $current
            set output [$flop findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [new_net scan_q_[$flop getName]]
            }
            set current [$output getNet]
            incr length
        }
        set previous $segment
        incr segment_index
    }

    if {[regexp $stage_pattern [[lindex $previous end] getName] -> unit stage] && $stage == 0} {
        error "scan: chain $chain ends on a synchronizer's first stage"
    }

    # Chain tails: the RTL's test-mode gate for chains 0 and 1, a new one
    # beside the scan_out pad for chains 2 and 3
    if {$chain < 2} {
        foreach iterm $head_loads {
            $iterm connect $current
        }
    } else {
        # The RTL ties these pads low; a tie cell left without a load goes.
        set pad_pin [[$::scan_block findInst u_pad_scan_out_$chain] findITerm c2p]
        set tie_net [$pad_pin getNet]
        $pad_pin disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        set pad_net [new_net scan_out_gate_${chain}_x]
        $pad_pin connect $pad_net
        set pad [[$::scan_block findInst u_pad_scan_out_$chain] getBBox]
        set margin [expr {10 * $::scan_dbu}]
        set x [expr {min(max(([$pad xMin] + [$pad xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
        set y [expr {min(max(([$pad yMin] + [$pad yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
        set gate [new_cell sg13g2_and2_1 scan_out_gate_$chain $x $y]
        [$gate findITerm A] connect $current
        [$gate findITerm B] connect $test_mode
        [$gate findITerm X] connect $pad_net
    }

    puts "scan: chain $chain [llength $plan($chain)] segments, $length top flip-flops"
}
