# ----------------------------------------------------------------------------
# eco_power.tcl  Supply straps between the last chip straps and partition
# ----------------------------------------------------------------------------

# The grid's TopMetal1 straps stop at the partition, so the Metal1 rails in
# the 55 um band west of it are fed from their west ends alone. The clock
# roots stand in that band, 40 um west of the partition's clock pin, and in
# release 1.1 three buf_16 roots and the search gate share one VDD rail at
# 91% of Metal1's DC limit. TopMetal1 straps of both supplies are added over
# the roots' rows, joined to the TopMetal2 straps and, where the signal wires
# leave room, to the rails by stacks of single vias. No cell or signal wire
# changes. Sourced on the routed chip; the router's check report goes to
# REPORTS_DIR, or to the working folder without it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Clearance of a stack's pads from other nets on Metal2 to Metal5. The kit
# asks 0.21 um, and 0.24 um only alongside a wide shape for 1 um or more,
# longer than any pad. Signal wires run along the rails on Metal3 just
# 0.215 um from a pad, so there is no margin to add.
set clearance [um 0.21]

# Pads of one stack around its cuts, by layer, from the kit's vias below
set stack_vias {Via1_YY_s Via2_YX_s Via3_XY_s Via4_YX_s TopVia1EWNS}
set pads {}
foreach name $stack_vias {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        error "eco_power: the technology has no via $name"
    }
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getType] ne "ROUTING" || $layer in {Metal1 TopMetal1}} {
            continue
        }
        set old [expr {[dict exists $pads $layer] ? [dict get $pads $layer] : {0 0 0 0}}]
        dict set pads $layer [list [expr {min([lindex $old 0], [$box xMin])}] [expr {min([lindex $old 1], [$box yMin])}] \
                                   [expr {max([lindex $old 2], [$box xMax])}] [expr {max([lindex $old 3], [$box yMax])}]]
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# ----------------------------------------------------------------------------
# Band and clock roots
# ----------------------------------------------------------------------------

set partition ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "matched_filter"} {
        set partition $inst
    }
}
if {$partition eq ""} {
    error "eco_power: no matched_filter instance"
}
set edge   [[$partition getBBox] xMin]
set bottom [[$partition getBBox] yMin]
set top    [[$partition getBBox] yMax]

# The last full-height TopMetal1 strap of each supply west of the partition
set west 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"
                && [$box xMax] < $edge && [$box yMin] < $bottom && [$box yMax] > $top} {
                set west [expr {max($west, [$box xMax])}]
            }
        }
    }
}

# The clock roots in the band: the trunk's end, the core root, the branches'
# fanout stages and the partition feed, by the names that the clock scripts
# give them
set low  ""
set high ""
foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set root 0
    foreach pattern {clock_trunk_buffer_* clock_core_root *_fanout_buffer_* clock_partition_buffer_*} {
        if {[string match $pattern [$inst getName]]} {
            set root 1
        }
    }
    if {$root && [$box xMin] >= $west && [$box xMax] <= $edge && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
}
if {$low eq ""} {
    error "eco_power: no clock root between the straps at [expr {$west / double($dbu)}] um and the partition"
}
puts [format "eco_power: band %.2f to %.2f um, clock roots from y %.2f to %.2f um" \
    [expr {$west / double($dbu)}] [expr {$edge / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

# Straps 8 um wide and 4 um apart across the band, VSS first, since the
# grid's last strap west of the band is VDD. TopMetal1 keeps 1.64 um apart.
set width   [um 8]
set gap     [um 4]
set straps  {}
set x       [expr {$west + [um 2]}]
set name    VSS
while {$x + $width <= $edge - [um 2]} {
    lappend straps [list $name $x [expr {$x + $width}]]
    set x    [expr {$x + $width + $gap}]
    set name [expr {$name eq "VSS" ? "VDD" : "VSS"}]
}

# ----------------------------------------------------------------------------
# Shapes of other nets in the band
# ----------------------------------------------------------------------------

set region [list [expr {$west - $clearance}] [expr {$low - [um 100]}] [expr {$edge + $clearance}] [expr {$high + [um 100]}]]
set obstacles {}

proc add_obstacle {layer box} {
    global obstacles region
    if {$layer in {Metal2 Metal3 Metal4 Metal5} && [overlaps $box $region]} {
        dict lappend obstacles $layer $box
    }
}

proc add_via_obstacles {via x y} {
    foreach box [$via getBoxes] {
        add_obstacle [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths  [odb::dbWirePathItr]
        set path   [odb::dbWirePath]
        set pshape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    add_via_obstacles $via {*}[$shape getViaXY]
                } else {
                    add_obstacle [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                add_via_obstacles $via {*}[$box getViaXY]
            } else {
                add_obstacle [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# A cell with pins or obstructions above Metal1 blocks those layers over its
# outline. Standard cells have none.
proc upper_layers {master} {
    set layers {}
    foreach box [$master getObstructions] {
        lappend layers [[$box getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    return [lsort -unique [lsearch -all -inline -not $layers Metal1]]
}

foreach inst [$block getInsts] {
    set box [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    if {[overlaps $box $region]} {
        foreach layer [upper_layers [$inst getMaster]] {
            add_obstacle $layer $box
        }
    }
}

proc stack_fits {x y} {
    global obstacles pads clearance
    dict for {layer pad} $pads {
        lassign $pad x0 y0 x1 y1
        set area [list [expr {$x + $x0 - $clearance}] [expr {$y + $y0 - $clearance}] \
                       [expr {$x + $x1 + $clearance}] [expr {$y + $y1 + $clearance}]]
        if {![dict exists $obstacles $layer]} {
            continue
        }
        foreach box [dict get $obstacles $layer] {
            if {[overlaps $area $box]} {
                return 0
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Straps and stacks
# ----------------------------------------------------------------------------

set top_via    [$tech findVia TopVia2EWNS]
set metal1     [$tech findLayer Metal1]
set topmetal1  [$tech findLayer TopMetal1]
set topmetal2  [$tech findLayer TopMetal2]
set grid       [um 0.005]
set spacing    [um 1.0]
set stacks     {}
set rail_stacks {}

foreach strap $straps {
    lassign $strap name x0 x1
    set net [$block findNet $name]

    # TopMetal2 straps of the net just below and just above the clock roots
    set below ""
    set above ""
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal2 || [$box xMin] > $x0 || [$box xMax] < $x1} {
                continue
            }
            if {[$box yMax] <= $low && ($below eq "" || [$box yMax] > [$below yMax])} {
                set below $box
            }
            if {[$box yMin] >= $high && ($above eq "" || [$box yMin] < [$above yMin])} {
                set above $box
            }
        }
    }
    if {$below eq "" || $above eq ""} {
        error "eco_power: no $name TopMetal2 strap below and above the clock roots"
    }
    set y0 [$below yMin]
    set y1 [$above yMax]

    # Rails of the net under the strap, far enough from its ends for the
    # 0.75 um of TopMetal1 round a TopVia1
    set rails {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"
                && [$box xMin] < $x0 && [$box xMax] > $x1 && $y - [um 0.75] >= $y0 && $y + [um 0.75] <= $y1} {
                lappend rails $y
            }
        }
    }

    # Strap, and two TopVia2 cuts at each TopMetal2 strap of the net it crosses
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $topmetal1 $x0 $y0 $x1 $y1 STRIPE
    set middle [expr {($x0 + $x1) / 2}]
    foreach other [$net getSWires] {
        foreach box [$other getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2 && [$box xMin] <= $x0 && [$box xMax] >= $x1
                && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach offset [list [um -0.98] [um 0.98]] {
                    odb::dbSBox_create $wire $top_via [expr {$middle + $offset}] $y STRIPE
                }
            }
        }
    }

    # As many stacks a rail as fit under the strap, 1 um apart. Each single-cut
    # stack has about 84 ohms, against a few ohms of rail to the next strap,
    # so one or two would carry little. A TopVia1 needs 0.75 um of TopMetal1
    # round its cut.
    foreach y $rails {
        dict set rail_stacks $name $y [expr {[dict exists $rail_stacks $name $y] ? [dict get $rail_stacks $name $y] : 0}]
        set found {}
        set reach [expr {($x1 - $x0) / 2 - [um 0.75]}]
        for {set step 0} {$step <= $reach} {incr step $grid} {
            foreach x [lsort -unique [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
                set apart 1
                foreach other $found {
                    if {abs($x - $other) < $spacing} {
                        set apart 0
                    }
                }
                if {$apart && [stack_fits $x $y]} {
                    lappend found $x
                }
            }
        }
        foreach x $found {
            set boxes {}
            foreach via $stack_vias {
                lappend boxes [odb::dbSBox_create $wire [$tech findVia $via] $x $y STRIPE]
            }
            foreach {layer pad} $pads {
                lassign $pad px0 py0 px1 py1
                add_obstacle $layer [list [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]]
            }
            lappend stacks [list $name $x $y $boxes]
        }
    }
    puts [format "eco_power: %s strap x %.2f to %.2f um, y %.2f to %.2f um, over %d rails" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [llength $rails]]
}

# ----------------------------------------------------------------------------
# Router's check
# ----------------------------------------------------------------------------

# The survey above reads each net's wire paths but not the router's patch
# shapes, so the router's own check runs over the band, and each stack in a
# violation with a supply net is taken out again. The check reads the design
# once a session, so a second check here would not see the change.
set report [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : [pwd]}] eco_power_drc.rpt]
set window [list $west [expr {$low - [um 100]}] $edge [expr {$high + [um 100]}]]
file delete -force $report
drt::check_drc -output_file $report -box $window

set violations {}
set nets {}
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[regexp {srcs: (.*)} $line -> sources]} {
        set nets [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> vx0 vy0 vx1 vy1]
        && ("VDD" in $nets || "VSS" in $nets)} {
        lappend violations [list [um $vx0] [um $vy0] [um $vx1] [um $vy1]]
    }
}
close $stream

set kept {}
set matched {}
set removed {VDD 0 VSS 0}
foreach stack $stacks {
    lassign $stack name x y boxes
    set hit 0
    foreach violation $violations {
        dict for {layer pad} $pads {
            lassign $pad px0 py0 px1 py1
            if {[overlaps [list [expr {$x + $px0 - 1}] [expr {$y + $py0 - 1}] [expr {$x + $px1 + 1}] [expr {$y + $py1 + 1}]] $violation]} {
                set hit 1
                lappend matched $violation
            }
        }
    }
    if {$hit} {
        foreach box $boxes {
            odb::dbSBox_destroy $box
        }
        dict incr removed $name
    } else {
        lappend kept $stack
    }
}
set stacks $kept
foreach violation $violations {
    if {$violation ni $matched} {
        error "eco_power: a violation with a supply net at $violation lies at no new stack; see $report"
    }
}

foreach stack $stacks {
    lassign $stack name x y boxes
    dict set rail_stacks $name $y [expr {[dict get $rail_stacks $name $y] + 1}]
}
dict for {name rails} $rail_stacks {
    set bare [lmap {y count} $rails {expr {$count ? [continue] : [format %.2f [expr {$y / double($dbu)}]]}}]
    puts [format "eco_power: %s %d stacks on %d rails, %d taken out by the router's check" $name \
        [llength [lsearch -all -index 0 $stacks $name]] [dict size $rails] [dict get $removed $name]]
    if {[llength $bare]} {
        puts "eco_power: $name rails left without a stack, no room among the signal wires: $bare"
    }
}
