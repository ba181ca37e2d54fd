# ----------------------------------------------------------------------------
# scan_cells.tcl  Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

# The swap runs before the power grid, since scan_replace crashes on this kit
# once the grid exists. Scan inputs stay open until the chains are stitched
# after global placement.
scan_replace
