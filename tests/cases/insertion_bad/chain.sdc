# ----------------------------------------------------------------------------
# chain.sdc  Bad case: main clock and derates for the delay chain
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.4771 [get_ports clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_input_delay  -clock clk 1.0 [get_ports {data_in reset_n}]
set_output_delay -clock clk 1.0 [get_ports data_out]
