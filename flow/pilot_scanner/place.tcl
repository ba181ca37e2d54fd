# ----------------------------------------------------------------------------
# place.tcl  Chip after detailed placement
# ----------------------------------------------------------------------------

# Buffers from port buffering and repair arrive without supply connections.
global_connect
report_slack_summary place slow
report_slack_summary place fast
