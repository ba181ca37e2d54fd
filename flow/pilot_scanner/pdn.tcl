# ----------------------------------------------------------------------------
# pdn.tcl  Chip grid, ring, memory and partition connections
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Two 10 um rings fit the 30 um between core and pads with 4 um to the core.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
    -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Its supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells {matched_filter} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
