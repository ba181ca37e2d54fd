# ----------------------------------------------------------------------------
# pilot_scanner_shift.sdc  Pilot scanner chip, scan shift mode
# ----------------------------------------------------------------------------

# Shift differs from the functional mode in its clocks, case analysis and the
# ports that are timed.
set ::sdc_mode shift
source [file join [file dirname [file normalize [info script]]] pilot_scanner_func.sdc]
