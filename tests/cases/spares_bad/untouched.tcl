# ----------------------------------------------------------------------------
# untouched.tcl  Bad case: a spare gate and its tie net free for repair
# ----------------------------------------------------------------------------

# Run on a copy of a level's final database:
#   DATABASE=6_final.odb OUT=untouched.odb openroad -no_init -exit untouched.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate  [$block findInst spare_0_nand2_0]
if {$gate eq "NULL"} {
    error "untouched: no spare_0_nand2_0 in $::env(DATABASE)"
}
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
write_db $::env(OUT)
