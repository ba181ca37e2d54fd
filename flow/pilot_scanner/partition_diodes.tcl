# ----------------------------------------------------------------------------
# partition_diodes.tcl  Antenna diodes at the partition's inputs
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna values, so the chip's antenna
# check and repair cannot see the gates inside it that a top-level net feeds
# through one of its inputs. The kit's antenna deck counts the net's driver
# as a diode and passes them; a stricter reading that counts only diodes
# finds 16 gates of the replay and PN inputs, 10 to 18 um inside the
# partition's west edge, with Metal3 and Metal4 ratios of 330 to 700 against
# 200 (run P11's GDS). A diode of the kit beside each input pin, outside the
# partition, protects those gates whatever the top-level route.
#
# The clock input is left out: its net is the tree's, and a diode there would
# change the tree's balance. Cells placed before keep their places; only the
# diodes are legalized.

proc partition_input_diodes {instance} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "partition_diodes: no sg13g2_antennanp in the libraries"
    }
    set partition [$block findInst $instance]
    if {$partition eq "NULL"} {
        error "partition_diodes: no instance $instance"
    }
    set box    [$partition getBBox]
    set width  [$master getWidth]
    set height [$master getHeight]

    set diodes {}
    foreach iterm [$partition getITerms] {
        set mterm [$iterm getMTerm]
        set net   [$iterm getNet]
        if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getName] eq "clk"} {
            continue
        }
        # Outside the edge that the pin lies on, at the pin
        set pin [$iterm getBBox]
        set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list \
            [list west  [expr {$px - [$box xMin]}]] [list east  [expr {[$box xMax] - $px}]] \
            [list south [expr {$py - [$box yMin]}]] [list north [expr {[$box yMax] - $py}]]]
        set side [lindex [lsort -integer -index 1 $gaps] 0 0]
        switch $side {
            west  { set x [expr {[$box xMin] - $width}]; set y [expr {$py - $height / 2}] }
            east  { set x [$box xMax];                  set y [expr {$py - $height / 2}] }
            south { set x [expr {$px - $width / 2}];    set y [expr {[$box yMin] - $height}] }
            north { set x [expr {$px - $width / 2}];    set y [$box yMax] }
        }
        regsub -all {[^A-Za-z0-9_]} [$mterm getName] _ pin_name
        set diode [odb::dbInst_create $block $master partition_diode_$pin_name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
    }
    if {[llength $diodes] == 0} {
        error "partition_diodes: $instance has no input to protect"
    }

    # Only the diodes move into legal sites.
    set locked {}
    foreach cell [$block getInsts] {
        if {[$cell getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $cell] < 0} {
            $cell setPlacementStatus LOCKED
            lappend locked $cell
        }
    }
    detailed_placement
    foreach cell $locked {
        $cell setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose

    # Each diode must sit outside the partition and near its pin.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach diode $diodes {
        set net  [[$diode findITerm A] getNet]
        set cell [$diode getBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $partition} {
                set pin [$iterm getBBox]
            }
        }
        set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                             + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]
            && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            error "partition_diodes: [$diode getName] lies inside $instance"
        }
        if {$distance > 30.0} {
            error "partition_diodes: [$diode getName] lies [format %.1f $distance] um from its pin"
        }
        puts [format "partition_diodes: %-36s on %-24s %6.1f um from the pin" [$diode getName] [$net getName] $distance]
    }
    puts "partition_diodes: [llength $diodes] diodes at the inputs of $instance"
}

partition_input_diodes u_matched_filter
