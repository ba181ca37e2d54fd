# ----------------------------------------------------------------------------
# matched_filter_func.sdc  Matched filter partition, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off names the mode, and the shift file names it before reading this
# one. The flow names none, so scan_en stays free and the shift paths get hold
# repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}

# ----------------------------------------------------------------------------
# Main clock
# ----------------------------------------------------------------------------

set period [expr {$mode eq "shift" ? 40.0 : 8.4771}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off, so only capture paths are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode: every flip-flop takes its scan input at the 40 ns test clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Flow mode leaves scan_en free so that the shift paths get hold repair. The
# enable only changes between shift and capture, far inside the 40 ns test
# period, so its setup gets a second functional cycle; repair would otherwise
# size the enable tree of every flop for a change that never comes at speed.
if {$mode eq "flow"} {
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold  -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set data_inputs [get_ports {rst_n sample_* pn_* scan_en scan_in[*]}]
set data_outputs [get_ports {corr_* scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.02 $data_outputs

# The flow leaves the clock port undriven, because the timing views written
# from its database would otherwise count the driver into every arc.
if {$mode ne "flow"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides, so the period is split evenly
# between the top's wiring and the partition's own. The hold bound is the
# clock-to-output of the top's launching flip-flop at the fast corner.
set outside [at_mean_arrival clk]
set budget  [expr {0.5 * $period}]

set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0.3     $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0.0     $data_outputs
