# ----------------------------------------------------------------------------
# scan.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

# Chain k runs from the k-th input port to the k-th output port. Scan flops
# are those whose master has the scan data and enable pins. An instance that
# matches a pattern in exclude takes its scan data from its own D net, so that
# it joins no chain and behaves alike in both modes; a synchronizer's first
# stage must be kept out this way. The flops are cut by height into equal
# chains, the lowest chain going to the lowest input pin, and each chain
# snakes through horizontal bands starting at the end nearest its input pin.
# Every scan port gets a buffer at the core edge, as the functional ports do.
proc scan_stitch {enable inputs outputs buffer {exclude {}}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set core   [$block getCoreArea]

    # Scan flops and their centres
    set flops {}
    set kept {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell findMTerm SCD] eq "NULL" || [$cell findMTerm SCE] eq "NULL"} continue
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {$skip} {
            lappend kept $inst
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $flops]
    set chains [llength $inputs]
    if {$count < $chains || $chains != [llength $outputs]} {
        utl::error FLW 901 "scan_stitch: $count scan flops for $chains chains"
    }

    # Input pins from the lowest up, each with its output
    set pairs {}
    foreach input $inputs output $outputs {
        set box [[lindex [[$block findBTerm $input] getBPins] 0] getBBox]
        lappend pairs [list $input $output [$box xCenter] [$box yCenter]]
    }
    set pairs [lsort -integer -index 3 $pairs]

    # Shared enable through one buffer; repair_design builds its tree
    set enable_net [scan_port_buffer $block $master $core $enable input]
    foreach flop $flops {
        [[lindex $flop 0] findITerm SCE] connect $enable_net
    }
    foreach inst $kept {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    }

    set flops [lsort -integer -index 2 $flops]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $count / $chains}]
        set group [lrange $flops $first [expr {$last - 1}]]
        set first $last
        lassign [lindex $pairs $chain] input output pin_x pin_y

        # Bands about two flop pitches high
        set xs [lmap flop $group {lindex $flop 1}]
        set ys [lmap flop $group {lindex $flop 2}]
        set low    [tcl::mathfunc::min {*}$ys]
        set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low)}]
        set pitch  [expr {sqrt(double($width) * $height / [llength $group])}]
        set bands  [expr {max(1, int(round($height / (2.0 * $pitch))))}]
        set band_height [expr {double($height) / $bands + 1}]

        set rows [lrepeat $bands {}]
        foreach flop $group {
            set band [expr {int(([lindex $flop 2] - $low) / $band_height)}]
            lset rows $band [concat [lindex $rows $band] [list $flop]]
        }
        if {abs($pin_y - $low - $height) < abs($pin_y - $low)} {
            set rows [lreverse $rows]
        }
        set east_first [expr {abs($pin_x - [tcl::mathfunc::max {*}$xs]) < abs($pin_x - [tcl::mathfunc::min {*}$xs])}]

        # Snake order
        set order {}
        set index 0
        foreach row $rows {
            set row [lsort -integer -index 1 $row]
            if {($index % 2) != $east_first} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            incr index
        }

        # Stitch from the buffered input to the buffered output
        set net [scan_port_buffer $block $master $core $input input]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $net
            }
        }
        scan_port_buffer $block $master $core $output output $net
        puts "scan chain $chain: $input to $output, [llength $order] flops in $bands bands"
    }
}

# A buffer between a scan port and the logic, placed at the core edge next to
# the pin. An input returns the buffered net. An output takes the net to
# drive, and its tie cell from the RTL's constant is removed.
proc scan_port_buffer {block master core port direction {drive {}}} {
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    if {$outer eq "NULL"} {
        set outer [odb::dbNet_create $block $port]
        $bterm connect $outer
    }
    set name [string map {[ _ ] {}} $port]

    if {$direction eq "output"} {
        foreach iterm [$outer getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }

    set cell [odb::dbInst_create $block $master "${name}_buffer"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin([$mterm getIoType]) [$cell findITerm [$mterm getName]]
    }
    if {$direction eq "input"} {
        set inner [odb::dbNet_create $block "${name}_buffered"]
        $pin(INPUT) connect $outer
        $pin(OUTPUT) connect $inner
        return $inner
    }
    $pin(INPUT) connect $drive
    $pin(OUTPUT) connect $outer
    return $outer
}
