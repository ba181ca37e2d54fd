# ----------------------------------------------------------------------------
# clock.tcl  Chip after the clock tree
# ----------------------------------------------------------------------------

# Port budgets move to the built tree's mean arrival, then setup and hold are
# repaired against them.
constrain_after_tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_slack_summary cts slow
report_slack_summary cts fast
