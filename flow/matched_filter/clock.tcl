# ----------------------------------------------------------------------------
# clock.tcl  Matched filter after the clock tree
# ----------------------------------------------------------------------------

# The tree is built, so the spare flops are held from repair too. The tree
# builder itself never meets them, since their clock pins sit on tie nets.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets move to the built tree's mean arrival, then setup and hold are
# repaired against them.
constrain_after_tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_slack_summary cts slow
report_slack_summary cts fast
