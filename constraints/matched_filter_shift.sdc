# ----------------------------------------------------------------------------
# matched_filter_shift.sdc  Matched filter partition, scan shift mode
# ----------------------------------------------------------------------------

# Shift differs from the functional mode only in its period and scan_en.
set ::sdc_mode shift
source [file join [file dirname [file normalize [info script]]] matched_filter_func.sdc]
