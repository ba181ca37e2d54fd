# ----------------------------------------------------------------------------
# revision_place.tcl  Revision tie pairs fixed beside their loads
# ----------------------------------------------------------------------------

# Sourced after global placement. The cell that each bit's net feeds is put
# on the row grid where it stands and locked. The bit's tiehi and tielo abut
# in one row (tiehi west, tielo east) in a row next to the load's, placed so
# that the driving tie's output lies on the Metal2 track of the load's input
# pin, and are fixed. The bit's net is then one upright Metal2 wire between
# two Via1 cuts, and the open tie's output is 1.92 um along the row, so the
# bit is switched by a change of Metal1, Via1 and Metal2 alone.
#
# The load is locked and the wire kept straight because the detailed router
# takes any horizontal run here up to Metal3, even a jog of about 1 um, and
# legalization would otherwise move the load by a few sites. Repair may still
# resize the load.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridPatternX 0] track_origin tracks track_pitch
set pattern {(^|/)u_revision_id/g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$}
set output_pin {high L_HI low L_LO}

# ----------------------------------------------------------------------------
# Pairs and loads
# ----------------------------------------------------------------------------

set ties {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> prefix bit side]} {
        dict set ties $bit $side $inst
    }
}
if {[dict size $ties] != 8} {
    error "revision: [dict size $ties] bits found, 8 expected"
}

# Driving tie and load pins of each bit
set revision_bits {}
dict for {bit pair} $ties {
    if {![dict exists $pair high] || ![dict exists $pair low]} {
        error "revision: bit $bit has no complete pair"
    }
    set pins {}
    set driver ""
    dict for {side inst} $pair {
        if {![$inst isDoNotTouch]} {
            error "revision: [$inst getName] is not dont_touch"
        }
        set net [[$inst findITerm [dict get $output_pin $side]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
                set driver $side
            }
        }
    }
    if {[llength $pins] == 0} {
        error "revision: bit $bit drives no load"
    }
    dict set revision_bits $bit [list [dict get $pair high] [dict get $pair low] $driver $pins]
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Fixed cells, pads and macros, and hard placement blockages. Movable cells
# are left to legalization.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc revision_free {box obstacles} {
    lassign $box x0 y0 x1 y1
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    return 1
}

# Centre of a tie's output pin from the west edge of the cell, which every
# row orientation (R0, MX) keeps
proc revision_pin_offset {inst pin} {
    set master [$inst getMaster]
    set mterm  [$master findMTerm $pin]
    set box    [$mterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The load goes to the nearest free spot on the grid of its own row or the
# next. Pair candidates lie one to three rows above or below it, from the
# aligned spot out to 30 sites either way, nearest first.
proc revision_spot {x y width obstacles reach} {
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set height  [expr {[$row_box yMax] - [$row_box yMin]}]
        set rows_away [expr {round(double([$row_box yMin] - $y) / $height)}]
        if {[lsearch -exact $reach $rows_away] < 0} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set start [$row_box xMin]
        set centre [expr {$start + round(double($x - $start) / $site) * $site}]
        for {set step -30} {$step <= 30} {incr step} {
            set spot_x [expr {$centre + $step * $site}]
            if {$spot_x < $start || $spot_x + $width > [$row_box xMax]} {
                continue
            }
            set cost [expr {abs($spot_x - $x) + abs([$row_box yMin] - $y)}]
            lappend candidates [list $cost $row [list $spot_x [$row_box yMin] [expr {$spot_x + $width}] [$row_box yMax]]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {[revision_free [lindex $candidate 2] $obstacles]} {
            return [lrange $candidate 1 2]
        }
    }
    return ""
}

foreach bit [lsort -integer [dict keys $revision_bits]] {
    lassign [dict get $revision_bits $bit] high low driver pins

    # Load pin nearest the middle of the bit's load pins
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle_x [expr {$sum_x / [llength $pins]}]
    set middle_y [expr {$sum_y / [llength $pins]}]
    set anchor ""
    foreach iterm $pins {
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x)
                            + abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
        if {$anchor eq "" || $distance < $best} {
            set best $distance
            set anchor $iterm
        }
    }

    # Load on the grid, locked
    set load [$anchor getInst]
    lassign [$load getLocation] load_x load_y
    set spot [revision_spot $load_x $load_y [[$load getMaster] getWidth] $obstacles {0 1 -1}]
    if {$spot eq ""} {
        error "revision: no free place for [$load getName]"
    }
    lassign $spot row box
    $load setOrient [$row getOrient]
    $load setLocation [lindex $box 0] [lindex $box 1]
    $load setPlacementStatus LOCKED
    lappend obstacles $box
    set load_y  [lindex $box 1]
    set pin_box [$anchor getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set track_x [expr {$track_origin + round(double($pin_x - $track_origin) / $track_pitch) * $track_pitch}]

    # Pair with the driving tie's output on the load pin's track
    set high_width [[$high getMaster] getWidth]
    set pair_width [expr {$high_width + [[$low getMaster] getWidth]}]
    if {$driver eq "high"} {
        set offset [revision_pin_offset $high L_HI]
    } else {
        set offset [expr {$high_width + [revision_pin_offset $low L_LO]}]
    }
    set spot [revision_spot [expr {$track_x - $offset}] $load_y $pair_width $obstacles {1 -1 2 -2 3 -3}]
    if {$spot eq ""} {
        error "revision: no free place for bit $bit beside [$load getName]"
    }
    lassign $spot row box
    set x [lindex $box 0]
    set row_y  [lindex $box 1]
    set orient [$row getOrient]

    # FIRM is the database's name for DEF's FIXED
    foreach {inst inst_x} [list $high $x $low [expr {$x + $high_width}]] {
        $inst setOrient $orient
        $inst setLocation $inst_x $row_y
        $inst setPlacementStatus FIRM
    }
    lappend obstacles $box
    puts [format "revision: bit %s pair at (%.2f, %.2f) %s, u_%s over %s/%s on the track at x %.2f" $bit \
        [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] $orient $driver [$load getName] \
        [[$anchor getMTerm] getName] [expr {double($track_x) / $dbu}]]
}
