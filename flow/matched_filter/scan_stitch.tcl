# ----------------------------------------------------------------------------
# scan_stitch.tcl  Matched filter chains after global placement
# ----------------------------------------------------------------------------

# Two chains, one a row of slices. No synchronizer sits in the partition, so
# no flop is kept out of them.
source $::env(FLOW)/lib/scan.tcl
scan_stitch scan_en {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} sg13g2_buf_1
global_connect
estimate_parasitics -placement

# Spare groups, outside every chain
source $::env(FLOW)/lib/spares.tcl
