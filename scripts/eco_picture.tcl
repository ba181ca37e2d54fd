# ----------------------------------------------------------------------------
# eco_picture.tcl  Close-up of a metal-only change's wires for runs/
# ----------------------------------------------------------------------------
# openroad -no_splash -no_init scripts/eco_picture.tcl with, in the
# environment, ODB (the changed chip), TOUCHED (its touched nets, one a
# line), SPARES (the spares used, name first on each line), OUT (the
# picture) and optionally PIXELS (picture height, default 800) and MARGIN
# (um around the spares used, default 60). QT_QPA_PLATFORM=offscreen
# serves a machine without a display.
#
# The touched nets are highlighted over the cells; other nets are not
# drawn.

foreach name {ODB TOUCHED SPARES OUT} {
    if {![info exists ::env($name)]} {
        puts "eco_picture: $name is not set"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]

set pixels 800
if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
}
set margin 60.0
if {[info exists ::env(MARGIN)]} {
    set margin $::env(MARGIN)
}

# The picture frames the spare cells that the change used, with a margin;
# the touched nets' own pins reach across the chip.
set channel [open $::env(TOUCHED)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    if {[$block findNet [string trim $name]] eq "NULL"} {
        puts "eco_picture: touched net $name is not in $::env(ODB)"
        exit 1
    }
}
set channel [open $::env(SPARES)]
set box {}
foreach line [split [string trim [read $channel]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        puts "eco_picture: spare [lindex $line 0] is not in $::env(ODB)"
        exit 1
    }
    set rect [$inst getBBox]
    if {$box eq ""} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
        lassign $box a0 b0 a1 b1
        set box [list [expr {min($a0, [$rect xMin])}] [expr {min($b0, [$rect yMin])}] \
                     [expr {max($a1, [$rect xMax])}] [expr {max($b1, [$rect yMax])}]]
    }
}
close $channel
if {$box eq ""} {
    puts "eco_picture: $::env(SPARES) names no spare"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
              [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
puts "eco_picture: [llength $names] nets, view ([join $area {, }]) um"

proc draw_picture {pixels area names} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $names {
        select -type Net -name [string trim $name] -highlight 0
    }
    lassign $area x0 y0 x1 y1
    save_image -area $area -resolution [expr {($y1 - $y0) / double($pixels)}] $::env(OUT)
}

gui::show [list draw_picture $pixels $area $names] false
exit
