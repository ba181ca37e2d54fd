read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty views/dual_adc_typ.lib
read_verilog build/own_checks/idle_power/netlist_0.v
read_verilog build/own_checks/idle_power/netlist_1.v
link_design pilot_scanner
create_clock -name clk -period 8.4771 [get_ports clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_propagated_clock [all_clocks]
read_spef build/own_checks/idle_power/chip.spef
read_spef -path u_matched_filter build/own_checks/idle_power/u_matched_filter.spef
report_parasitic_annotation
read_saif -scope pilot_scanner_tb/dut build/own_checks/idle_power/idle.saif
report_power -digits 6 > build/own_checks/idle_power/idle.power
