# ----------------------------------------------------------------------------
# floorplan.tcl  Matched filter pins on the west edge
# ----------------------------------------------------------------------------

# Slices 0 to 3 run west to east in the south row and 4 to 7 back west in the
# north row, so samples and code enter at the south end of the west edge and
# correlations leave at its north end. Clock, reset and scan sit between.
set core [[ord::get_db_block] getCoreArea]
set bottom [expr {[$core yMin] / 1000.0}]
set top    [expr {[$core yMax] / 1000.0}]
set height [expr {$top - $bottom}]

set inputs  [get_ports {sample_data[*] sample_valid sample_start pn_data[*] pn_shift}]
set control [get_ports {clk rst_n scan_en scan_in[*] scan_out[*]}]
set outputs [get_ports {corr_i[*] corr_q[*] corr_valid corr_start}]

# south row entry, middle, north row exit
set_io_pin_constraint -pin_names $inputs -region \
    left:[expr {$bottom + 0.05 * $height}]-[expr {$bottom + 0.40 * $height}]
set_io_pin_constraint -pin_names $control -region \
    left:[expr {$bottom + 0.44 * $height}]-[expr {$bottom + 0.56 * $height}]
set_io_pin_constraint -pin_names $outputs -region \
    left:[expr {$bottom + 0.60 * $height}]-[expr {$bottom + 0.95 * $height}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
