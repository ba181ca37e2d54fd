# ----------------------------------------------------------------------------
# layout_picture.tcl  Small layout picture of a database for runs/
# ----------------------------------------------------------------------------
# openroad -no_splash -no_init scripts/layout_picture.tcl with ODB, OUT and
# optionally PIXELS (picture height, default 600) in the environment.

read_db $::env(ODB)

set pixels 600
if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
}

# Cells, macros, pads and supply wiring; signal wires would hide the floorplan
proc draw_picture {pixels} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / double($pixels)}] $::env(OUT)
}

gui::show "draw_picture $pixels" false
exit
