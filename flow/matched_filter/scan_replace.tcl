# ----------------------------------------------------------------------------
# scan_replace.tcl  Matched filter flops swapped for scan flops
# ----------------------------------------------------------------------------

# The swap runs before the power grid, because scan_replace crashes on this
# kit once the grid exists.
scan_replace
