# ----------------------------------------------------------------------------
# route_repair.tcl  Slew and load repair on the global routes
# ----------------------------------------------------------------------------

# The flow's repair after global routing estimates each net that it buffers
# from a straight-line tree. A net that leaves the sample path channel for the
# north detours around sample buffer 1, since no signal layer crosses a memory
# north to south, and its new segments can carry three times the estimate. A
# second pass reads those nets through their own incremental routes, so that
# the detailed router gets nets that meet their limits.
proc report_electrical {stage} {
    puts [format "ELECTRICAL %-12s slew %5d  capacitance %5d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
report_electrical grt_repaired

# test_mode is held at 0 in the flow's mode, so its net is repaired with the
# case lifted, as in placement.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

estimate_parasitics -global_routing
report_electrical grt_second
report_slack_summary grt slow
report_slack_summary grt fast
global_connect
