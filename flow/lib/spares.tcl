# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups placed after global placement
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the figures that the
# procedures below share are global.
set ::spare_block [ord::get_db_block]
set ::spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Sourced again after detailed placement with ::spare_topup set, the script
# keeps the groups that exist and adds one beside each register that
# legalization took farther than planned.
if {![info exists ::spare_topup]} {
    set ::spare_topup 0
}

# With SPARE_FIXED set to 1 the groups are fixed where they were planned
# (below). The partition leaves it unset, so that its placement stays the
# one of its last release.
set ::spare_fixed [expr {[info exists ::env(SPARE_FIXED)] && $::env(SPARE_FIXED)}]

# A register is farthest from its group at a tile's corner. Groups are planned
# 140 um from every register, so that legalization and repair keep each one
# within the 150 um that a metal-only change relies on.
set ::spare_radius   140.0
set ::spare_fanout   8
set ::spare_lines    3
set ::spare_register {^sg13g2_(s?df|dl[hl])}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# The flops are scan flops, so that one taken into use can join a chain by a
# metal change.
set spare_contents {
    nand2_0 sg13g2_nand2_1        nand2_1 sg13g2_nand2_1
    nor2_0  sg13g2_nor2_1         nor2_1  sg13g2_nor2_1
    inv_0   sg13g2_inv_2          inv_1   sg13g2_inv_2
    mux2    sg13g2_mux2_1         xor2    sg13g2_xor2_1
    a21oi   sg13g2_a21oi_1        o21ai   sg13g2_o21ai_1
    buf     sg13g2_buf_2          delay   sg13g2_dlygate4sd3_1
    diode   sg13g2_antennanp
    flop_0  sg13g2_sdfrbp_1       flop_1  sg13g2_sdfrbp_1
}

# Every input is tied low except the flops' resets, which are tied high, so
# the flops hold their state with the clock low and add no clock load.
# A tie cell takes at most the kit's fanout limit of inputs. Clock pins are
# typed CLOCK once the Liberty is read, so inputs are found by supply type.
set ::spare_loads {}
set low  0
set high 0
foreach {function name} $spare_contents {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] eq "RESET_B"} {
            lappend ::spare_loads [list $function [$mterm getName] high [expr {$high / $::spare_fanout}]]
            incr high
        } else {
            lappend ::spare_loads [list $function [$mterm getName] low [expr {$low / $::spare_fanout}]]
            incr low
        }
    }
}
for {set index 0} {$index < ceil($low / double($::spare_fanout))} {incr index} {
    lappend spare_contents tielo_$index sg13g2_tielo
}
for {set index 0} {$index < ceil($high / double($::spare_fanout))} {incr index} {
    lappend spare_contents tiehi_$index sg13g2_tiehi
}

# A group stands on three adjacent rows. Its cells are packed widest first
# into the shortest line, so that a group is about 27 um wide.
set widths {}
foreach {function name} $spare_contents {
    lappend widths [list $function $name [[[ord::get_db] findMaster $name] getWidth]]
}
set ::spare_layout [lrepeat $::spare_lines {}]
set line_width     [lrepeat $::spare_lines 0]
foreach cell [lsort -integer -decreasing -index 2 $widths] {
    set shortest [lsearch -exact $line_width [tcl::mathfunc::min {*}$line_width]]
    lset ::spare_layout $shortest [concat [lindex $::spare_layout $shortest] [list [lrange $cell 0 1]]]
    lset line_width $shortest [expr {[lindex $line_width $shortest] + [lindex $cell 2]}]
}
set ::spare_width [tcl::mathfunc::max {*}$line_width]

# ----------------------------------------------------------------------------
# Standard-cell rows
# ----------------------------------------------------------------------------

# Free intervals of every row, less the macros with their halos and the
# placement blockages, and with fixed groups also the standard cells that
# legalization may not move (fixed groups of an earlier pass among them).
# Rows of one height are keyed by their bottom edge.
set blocked {}
foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || !([$master isBlock] || [$master isPad] || ($::spare_fixed && [$inst isFixed]))} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend result $interval
            continue
        }
        if {$low > $start} {
            lappend result [list $start $low]
        }
        if {$high < $end} {
            lappend result [list $high $end]
        }
    }
    return $result
}

set rows [dict create]
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach box_blocked $blocked {
        lassign $box_blocked x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            set intervals [spare_subtract $intervals $x0 $x1]
        }
    }
    dict lappend rows [$box yMin] [list [$box dy] [$row getOrient] [[$row getSite] getWidth] \
        [lindex [$row getOrigin] 0] $intervals]
}
set ::spare_rows {}
foreach y [lsort -integer [dict keys $rows]] {
    set entries [dict get $rows $y]
    set intervals {}
    foreach entry $entries {
        lappend intervals {*}[lindex $entry 4]
    }
    lassign [lindex $entries 0] height orient site origin
    lappend ::spare_rows [list $y $height $orient $site $origin [lsort -integer -index 0 $intervals]]
}

# Lowest row index and left edge of the free spot nearest to (x, y) that has
# room for a group on three rows, optionally kept inside a box
proc spare_spot {x y {limit {}}} {
    set width [expr {round($::spare_width)}]
    set best {}
    set best_distance Inf
    set count [llength $::spare_rows]
    for {set index 0} {$index + $::spare_lines <= $count} {incr index} {
        lassign [lindex $::spare_rows $index] bottom height orient site origin
        set centre_y [expr {$bottom + $::spare_lines * $height / 2.0}]
        if {abs($centre_y - $y) >= $best_distance} {
            continue
        }

        # Free intervals common to the three rows, which must abut
        set common [lindex $::spare_rows $index 5]
        for {set line 1} {$line < $::spare_lines} {incr line} {
            set next [lindex $::spare_rows [expr {$index + $line}]]
            if {[lindex $next 0] != $bottom + $line * $height} {
                set common {}
                break
            }
            set overlap {}
            foreach a $common {
                foreach b [lindex $next 5] {
                    set start [expr {max([lindex $a 0], [lindex $b 0])}]
                    set end   [expr {min([lindex $a 1], [lindex $b 1])}]
                    if {$end > $start} {
                        lappend overlap [list $start $end]
                    }
                }
            }
            set common $overlap
        }

        foreach interval $common {
            lassign $interval start end
            if {$limit ne ""} {
                lassign $limit x0 y0 x1 y1
                if {$centre_y < $y0 || $centre_y > $y1} {
                    continue
                }
                set start [expr {max($start, $x0 - $width / 2)}]
                set end   [expr {min($end, $x1 + $width / 2)}]
            }
            set left  [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
            set right [expr {$origin + int(floor(($end - $width - $origin) / double($site))) * $site}]
            if {$right < $left} {
                continue
            }
            set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
            set spot   [expr {min(max($wanted, $left), $right)}]
            set distance [expr {hypot($spot + $width / 2.0 - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $spot]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Global placement leaves some registers over a macro, and legalization moves
# them to its edge, so such a register counts at the nearest free row.
proc spare_free_point {x y} {
    set best {}
    set best_distance Inf
    foreach row $::spare_rows {
        lassign $row bottom height orient site origin intervals
        set centre_y [expr {$bottom + $height / 2.0}]
        if {abs($centre_y - $y) >= $best_distance} {
            continue
        }
        foreach interval $intervals {
            lassign $interval start end
            set free_x   [expr {min(max($x, $start), $end)}]
            set distance [expr {hypot($free_x - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $free_x $centre_y]
            }
        }
    }
    return $best
}

set ::spare_registers {}
set moved 0
foreach inst [$::spare_block getInsts] {
    if {![regexp $::spare_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [spare_free_point $x $y] free_x free_y
    if {hypot($free_x - $x, $free_y - $y) > [$box getDY]} {
        set x $free_x
        set y $free_y
        incr moved
    }
    lappend ::spare_registers [list $x $y Inf]
}
if {![llength $::spare_registers]} {
    error "spares: no register found"
}

# ----------------------------------------------------------------------------
# Group plan
# ----------------------------------------------------------------------------

# A spot is taken out of the free rows, and every register keeps its distance
# to the nearest group in um.
set ::spare_groups {}
proc spare_count {centre_x centre_y} {
    set updated {}
    foreach register $::spare_registers {
        lassign $register x y nearest
        set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $::spare_dbu}]
        lappend updated [list $x $y [expr {min($nearest, $distance)}]]
    }
    set ::spare_registers $updated
}

proc spare_reserve {spot} {
    lassign $spot index left
    set width [expr {round($::spare_width)}]
    for {set line 0} {$line < $::spare_lines} {incr line} {
        set row [lindex $::spare_rows [expr {$index + $line}]]
        lset ::spare_rows [expr {$index + $line}] 5 \
            [spare_subtract [lindex $row 5] $left [expr {$left + $width}]]
    }

    lassign [lindex $::spare_rows $index] bottom height
    set centre_x [expr {$left + $width / 2.0}]
    set centre_y [expr {$bottom + $::spare_lines * $height / 2.0}]
    lappend ::spare_groups [list $index $left $centre_x $centre_y]
    spare_count $centre_x $centre_y
}

# Existing groups count at the mean of their cells
set first_group 0
if {$::spare_topup} {
    set existing [dict create]
    foreach inst [$::spare_block getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
            set box [$inst getBBox]
            dict lappend existing $number [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                               [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    if {![dict size $existing]} {
        error "spares: no group to add to"
    }
    dict for {number points} $existing {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre_x [expr {$sum_x / [llength $points]}]
        set centre_y [expr {$sum_y / [llength $points]}]
        lappend ::spare_groups [list -1 -1 $centre_x $centre_y]
        spare_count $centre_x $centre_y
        set first_group [expr {max($first_group, $number + 1)}]
    }
}

# Grid: the core is cut into equal tiles, as few as a half diagonal of at
# most the planned distance allows, and each tile gets a group at its centre
# or, where a macro or blockage covers that, at the nearest free spot inside
# the tile. A tile with no free spot gets none.
set core   [$::spare_block getCoreArea]
set width  [expr {[$core dx] / double($::spare_dbu)}]
set height [expr {[$core dy] / double($::spare_dbu)}]
set tiles  Inf
for {set across 1} {$across <= ceil($width / $::spare_radius)} {incr across} {
    set tile_x [expr {$width / $across}]
    if {$tile_x >= 2 * $::spare_radius} {
        continue
    }
    set down [expr {int(ceil($height / sqrt(4 * $::spare_radius ** 2 - $tile_x ** 2)))}]
    if {$across * $down < $tiles} {
        set tiles        [expr {$across * $down}]
        set tile_columns $across
        set tile_rows    $down
    }
}
set tile_x [expr {[$core dx] / double($tile_columns)}]
set tile_y [expr {[$core dy] / double($tile_rows)}]
for {set tile_row 0} {!$::spare_topup && $tile_row < $tile_rows} {incr tile_row} {
    for {set tile_column 0} {$tile_column < $tile_columns} {incr tile_column} {
        set x0 [expr {[$core xMin] + $tile_column * $tile_x}]
        set y0 [expr {[$core yMin] + $tile_row * $tile_y}]
        set spot [spare_spot [expr {$x0 + $tile_x / 2}] [expr {$y0 + $tile_y / 2}] \
                      [list $x0 $y0 [expr {$x0 + $tile_x}] [expr {$y0 + $tile_y}]]]
        if {$spot ne ""} {
            spare_reserve $spot
        }
    }
}
set on_grid [llength $::spare_groups]

# A register still farther than planned, at a macro's edge or in a tile whose
# group moved, gets a group beside it, the farthest register first.
while {1} {
    lassign [lindex [lsort -real -decreasing -index 2 $::spare_registers] 0] x y distance
    if {$distance <= $::spare_radius} {
        break
    }
    set where [format "(%.1f, %.1f) um" [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]]
    set spot [spare_spot $x $y]
    if {$spot eq ""} {
        error "spares: no free spot near the register at $where"
    }
    spare_reserve $spot
    lassign [lindex $::spare_groups end] index left centre_x centre_y
    if {hypot($x - $centre_x, $y - $centre_y) / $::spare_dbu > $::spare_radius} {
        error "spares: the free spot nearest to the register at $where is farther than $::spare_radius um"
    }
}
set beside [expr {[llength $::spare_groups] - $on_grid}]

# A group moved to a tile's edge often serves only registers that others
# serve too. Such groups are dropped, those serving the fewest first.
set served [dict create]
set cover  [lrepeat [llength $::spare_registers] 0]
foreach group $::spare_groups {
    lassign $group index left centre_x centre_y
    set registers {}
    set number 0
    foreach register $::spare_registers {
        lassign $register x y
        if {hypot($x - $centre_x, $y - $centre_y) / $::spare_dbu <= $::spare_radius} {
            lappend registers $number
            lset cover $number [expr {[lindex $cover $number] + 1}]
        }
        incr number
    }
    dict set served $group $registers
}
set group_order {}
dict for {group registers} $served {
    lappend group_order [list [llength $registers] $group]
}
set kept {}
if {$::spare_topup} {
    set group_order {}
    set kept $::spare_groups
}
foreach entry [lsort -integer -index 0 $group_order] {
    set group [lindex $entry 1]
    set needed 0
    foreach number [dict get $served $group] {
        if {[lindex $cover $number] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $group
        continue
    }
    foreach number [dict get $served $group] {
        lset cover $number [expr {[lindex $cover $number] - 1}]
    }
}
set dropped [expr {[llength $::spare_groups] - [llength $kept]}]
if {!$::spare_topup} {
    set ::spare_groups [lsort -real -index 3 [lsort -real -index 2 $kept]]
}

# ----------------------------------------------------------------------------
# Group cells
# ----------------------------------------------------------------------------

# Cells are named spare_GROUP_FUNCTION and tie nets spare_GROUP_LEVEL_INDEX,
# so that checks and a metal-only change find them by name.
set kept_objects {}
set new_cells    {}
set group $first_group
foreach planned $::spare_groups {
    lassign $planned index left
    if {$index < 0} {
        continue
    }
    set prefix spare_$group
    set cells  [dict create]
    for {set line 0} {$line < $::spare_lines} {incr line} {
        lassign [lindex $::spare_rows [expr {$index + $line}]] bottom height orient
        set x $left
        foreach cell [lindex $::spare_layout $line] {
            lassign $cell function name
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $::spare_block $master ${prefix}_$function]
            $inst setOrient $orient
            $inst setLocation $x $bottom
            $inst setPlacementStatus [expr {$::spare_fixed ? "FIRM" : "PLACED"}]
            dict set cells $function $inst
            lappend new_cells $inst
            incr x [$master getWidth]
            if {![string match flop_* $function]} {
                lappend kept_objects $inst
            }
        }
    }

    foreach load $::spare_loads {
        lassign $load function pin level tie
        set net [$::spare_block findNet ${prefix}_${level}_$tie]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::spare_block ${prefix}_${level}_$tie]
            if {$level eq "low"} {
                [[dict get $cells tielo_$tie] findITerm L_LO] connect $net
            } else {
                [[dict get $cells tiehi_$tie] findITerm L_HI] connect $net
            }
            lappend kept_objects $net
        }
        [[dict get $cells $function] findITerm $pin] connect $net
    }
    incr group
}

# ----------------------------------------------------------------------------
# Supplies, dont_touch and summary
# ----------------------------------------------------------------------------

# Gates, tie cells and tie nets are dont_touch so that repair leaves them
# alone. The flops are left free through the clock tree, since the tree
# builder can stop on a dont_touch flop (ODB-0370). Supplies come first: odb
# neither connects a dont_touch cell's pins nor lets global_connect reach them.
global_connect
foreach object $kept_objects {
    $object setDoNotTouch 1
}

# With SPARE_FIXED, a group's cells stand where they were planned, on the
# sites of a spot that no macro, blockage or fixed cell covers, and are fixed
# there (FIRM is the database's name for DEF's FIXED), so that every later
# legalization moves the cells around them instead. Left free at the chip,
# the cells of one group were pushed apart a little by each of four
# legalizations, to 76 um across where the group was planned 27 um wide (run
# P24). A fixed group added after detailed placement is legalized here with
# every other cell free, so that only the cells that it covers move.
# Without SPARE_FIXED, only the new cells move: every other cell is locked
# while they are legalized.
if {$::spare_topup && [llength $new_cells] && $::spare_fixed} {
    detailed_placement
} elseif {$::spare_topup && [llength $new_cells]} {
    set held {}
    foreach inst [$::spare_block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

set count 0
set area  0.0
foreach inst [$::spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::spare_dbu) ** 2}]
    }
}
set worst 0.0
foreach register $::spare_registers {
    lassign $register x y
    set nearest Inf
    foreach planned $::spare_groups {
        lassign $planned index left centre_x centre_y
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y) / $::spare_dbu)}]
    }
    set worst [expr {max($worst, $nearest)}]
}
if {$::spare_topup} {
    puts [format "spares: %s %d groups added beside registers after legalization, %d groups, %d cells, %.0f um2" \
        [$::spare_block getName] $beside [llength $::spare_groups] $count $area]
} else {
puts [format "spares: %s %d groups on a %d x %d grid of %.1f x %.1f um tiles (%d on the grid, %d beside\
    registers, %d dropped), %d cells, %.0f um2" [$::spare_block getName] [llength $::spare_groups] \
    $tile_columns $tile_rows [expr {$tile_x / $::spare_dbu}] [expr {$tile_y / $::spare_dbu}] \
    $on_grid $beside $dropped $count $area]
}
puts [format "spares: %d registers (%d counted at the nearest free row), the farthest %.1f um from a group" \
    [llength $::spare_registers] $moved $worst]
