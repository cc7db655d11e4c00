# BUCKIE-TXEQ top level, 34 Gbps grade, scan shift mode (ps, fF)
# Shift runs at the same 5 ns in both grades, so these are the 32 Gbps grade's shift constraints.

# Clocks at the shift rate
create_clock -name clk -period 5000 [get_ports clk]

# AXI clock
set aclk_gate [get_pins -hierarchical -filter "full_name =~ *aclk_gate*" */GCLK]
# scan_en holds the clock gate in u_aclk_gate open, so aclk follows every clk pulse
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 $aclk_gate

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAMs have only a typical view, so their delays carry twice the usual derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift mode is defined by scan_en high
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 1.5 [get_ports {code_data[*]}]
set_load 4 [get_ports {bc_ready scan_out[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# The tester drives and samples every port through the chip's scan network, which runs on the same
# 5 ns clock. Half the period is left to each side.
set_input_delay {*}$core_clock -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 2500 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
