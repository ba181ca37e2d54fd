# ----------------------------------------------------------------------------
# supply_straps.tcl  Supply straps of the change on the routed chip
# ----------------------------------------------------------------------------

# Run in openroad with IN and OUT, the routed database and the one to write.
read_db $::env(IN)
source [file join [file dirname [file normalize [info script]]] .. flow pilot_scanner eco_power.tcl]
write_db $::env(OUT)
