# ----------------------------------------------------------------------------
# pdn.tcl  Chip grid, ring, memory and partition connections
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# global_connect passes over dont_touch cells, which here are the revision's
# tie pairs, held since before the floorplan. Their mark is lifted while the
# supplies are joined, and every supply pin of a held cell is checked.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
puts "pdn: supplies joined on [llength $held] held cells"

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Converter supplies
# ----------------------------------------------------------------------------

# The converter's supply comes only from its own analog pads and never meets
# the core grid. Like every cell's supply it is joined here and not in the
# netlist. Each pad's inner pin is joined to its port of the supply pin
# by a Metal3 strap in the gap between pad row and core: out of the pad, along
# the gap to the port's span, and into the port.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set metal3 [[ord::get_db_tech] findLayer Metal3]

# Port shapes of the converter's pin on one layer, in die coordinates. The
# converter stands unrotated in its corner.
proc port_boxes {iterm layer} {
    set cell [$iterm getInst]
    if {[$cell getOrient] ne "R0"} {
        error "converter supplies: [$cell getName] is not at R0"
    }
    lassign [$cell getLocation] origin_x origin_y
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            }
        }
    }
    return $boxes
}

set converter [$block findInst u_dual_adc]
foreach {supply kind pads} {
    pad_adc_avdd POWER  {u_pad_adc_avdd_0 u_pad_adc_avdd_1}
    pad_adc_avss GROUND {u_pad_adc_avss_0 u_pad_adc_avss_1}
} {
    set net [odb::dbNet_create $block $supply]
    $net setSpecial
    $net setSigType $kind
    set wire  [odb::dbSWire_create $net ROUTED]
    set pin   [$converter findITerm [string range $supply 8 end]]
    $pin connect $net
    foreach pad $pads {
        [[$block findInst $pad] findITerm padres] connect $net
    }
    set ports [port_boxes $pin $metal3]
    set half  [expr {1 * $dbu}]

    foreach pad $pads {
        # The pad's inner pin ends at the pad's inner edge
        set box [[[$block findInst $pad] findITerm padres] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1

        # nearest port
        set best ""
        foreach port $ports {
            lassign $port qx0 qy0 qx1 qy1
            set distance [expr {abs(($qx0 + $qx1) / 2 - ($px0 + $px1) / 2) + abs(($qy0 + $qy1) / 2 - ($py0 + $py1) / 2)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$port]
            }
        }
        lassign $best distance qx0 qy0 qx1 qy1

        if {[[[$block findInst $pad] getBBox] yMax] <= [[$converter getBBox] yMin]} {
            set centre [expr {($px0 + $px1) / 2}]
            set middle [expr {($py1 + $qy0) / 2}]
            set boxes [list \
                [list [expr {$centre - $half}] $py1 [expr {$centre + $half}] [expr {$middle + 2 * $half}]] \
                [list [expr {min($centre - $half, $qx0)}] [expr {$middle - 2 * $half}] \
                      [expr {max($centre + $half, $qx1)}] [expr {$middle + 2 * $half}]] \
                [list $qx0 [expr {$middle - 2 * $half}] $qx1 $qy1]]
        } else {
            set centre [expr {($py0 + $py1) / 2}]
            set middle [expr {($px1 + $qx0) / 2}]
            set boxes [list \
                [list $px1 [expr {$centre - $half}] [expr {$middle + 2 * $half}] [expr {$centre + $half}]] \
                [list [expr {$middle - 2 * $half}] [expr {min($centre - $half, $qy0)}] \
                      [expr {$middle + 2 * $half}] [expr {max($centre + $half, $qy1)}]] \
                [list [expr {$middle - 2 * $half}] $qy0 $qx1 $qy1]]
        }
        foreach box $boxes {
            odb::dbSBox_create $wire $metal3 {*}$box STRIPE
        }
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Two 9 um rings 5 um apart fill 27 of the 30 um between core and pads, with
# 4 um to the core. A ring is wider than 5 um and runs the core's length, so
# the kit's rule TM2.bR (layout rules, section 5.25) asks 5 um beside it on
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 9.0 -spacings 5.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Its supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells {matched_filter} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
