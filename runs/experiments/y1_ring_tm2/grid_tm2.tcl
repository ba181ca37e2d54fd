# ----------------------------------------------------------------------------
# grid_tm2.tcl  TopMetal2 of the chip's supply grid, for run Y1
# ----------------------------------------------------------------------------

# PDN=pdn.tcl ODB=2_3_floorplan_tapcell.odb OUT=boxes.txt openroad -exit grid_tm2.tcl
# Builds the chip's grid with the given pdn.tcl on the database before the
# grid stage and writes each TopMetal2 box of the supply wires, in database
# units, one per line. tm2_gds.py turns the list into a GDS that
# scripts/check_recommended.py reads.
read_db $::env(ODB)
source $::env(PDN)
pdngen
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $out
