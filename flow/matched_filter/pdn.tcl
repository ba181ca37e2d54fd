# ----------------------------------------------------------------------------
# pdn.tcl  Matched filter grid with supply pins on TopMetal1
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal1 rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# No Metal5 straps here: running parallel to the rails they blocked the
# rails' via stacks to TopMetal1 and left unconnected channels (PDN-0179).

# TopMetal1 straps are the supply pins the top's TopMetal2 crosses. At a
# 75.6 um pitch the Metal1 rails dropped 1.3% (flow estimate), above the
# partition's 1% share. Drop along a rail goes with the square of its span,
# so half the pitch, 37.8 um, brings it to about a quarter.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 37.8 -offset 9.0 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
