# ----------------------------------------------------------------------------
# pilot_scanner_capture.sdc  Pilot scanner chip, scan capture mode
# ----------------------------------------------------------------------------

# Capture differs from shift only in scan_en, which is 0, so that the
# functional paths between clock branches are timed at the test clock.
set ::sdc_mode capture
source [file join [file dirname [file normalize [info script]]] pilot_scanner_func.sdc]
