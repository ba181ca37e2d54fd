# ----------------------------------------------------------------------------
# procs.tcl  Procedures shared by both levels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints after the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the block's own SDC is read again here.
proc constrain_after_tree {} {
    set ::clock_tree_built 1
    source $::env(BLOCK_SDC)
}

# ----------------------------------------------------------------------------
# Keep-out boxes
# ----------------------------------------------------------------------------

# A hard placement blockage and a routing obstruction on each named layer, in
# microns of die coordinates
proc keep_out {llx lly urx ury layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    foreach name {llx lly urx ury} {
        set $name [expr {round([set $name] * $dbu)}]
    }

    odb::dbBlockage_create $block $llx $lly $urx $ury
    foreach layer $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] $llx $lly $urx $ury
    }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst setup and hold slack at one corner, printed in a fixed form that the
# run tables take their figures from
proc report_slack_summary {stage corner} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    set tns   [sta::total_negative_slack -max -scene $corner]
    puts [format "SLACK %-10s %-6s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" \
        $stage $corner $setup $tns $hold]
}
