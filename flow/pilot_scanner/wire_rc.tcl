# ----------------------------------------------------------------------------
# wire_rc.tcl  Metal5 wire capacitance from the chip's own extraction
# ----------------------------------------------------------------------------

# The platform's Metal5 figure (0.086 fF/um) comes from designs that leave
# Metal5 nearly empty. Here the long nets around the memories run on Metal5
# beside its straps, and a fit of extracted capacitance to routed length over
# the 1,103 nets longer than 300 um of the routed chip (run P10) gives
# 0.178 fF/um. With the platform's figure the repair after global routing
# read those nets at about half their load and left them to the ECO.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.78E-04
