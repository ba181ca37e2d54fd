# ----------------------------------------------------------------------------
# clock_root.tcl  Clock gates and test muxes beside the clk pad
# ----------------------------------------------------------------------------

# The three gates and the host branch's test mux take the clock straight
# from the east clk pad, so they stand just inside the core edge facing it
# and each gated tree starts at the root. Detailed placement legalizes them.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set pad    [[$block findInst u_pad_clk] getBBox]
set x      [expr {[$core xMax] - 20 * $dbu}]
set y      [expr {([$pad yMin] + [$pad yMax]) / 2}]

foreach name {u_clock_reset/u_search_gate/u_cell u_clock_reset/u_capture_gate/u_cell
              u_clock_reset/u_pn_gate/u_cell u_clock_reset/u_host_clock_mux/u_cell} {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
        error "clock root: no cell $name"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set y [expr {$y - 8 * $dbu}]
}
