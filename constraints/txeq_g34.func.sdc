# BUCKIE-TXEQ top level, 34 Gbps grade, functional mode (ps, fF)
# The port delays are those of the 32 Gbps grade: they stand for wires and flops outside the block.

# Core clock, 1.1333 GHz
create_clock -name clk -period 882 [get_ports clk]

# AXI clock
set aclk_gate [get_pins -hierarchical -filter "full_name =~ *aclk_gate*" */GCLK]
# aclk_en opens the integrated clock gate in u_aclk_gate for one clk pulse in two, so aclk rises
# on clk edges 1, 3, 5 and keeps the high phase of clk.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $aclk_gate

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

# Scan enable
# Functional mode holds scan_en low. The scan paths get their hold repair in the shift scenes, and
# the ECO stage lifts this case analysis to repair the scan_en tree.
set_case_analysis 0 [get_ports scan_en]

# Port groups
set symbol_inputs [get_ports {sym_valid sym_data[*] rst_n}]
set report_inputs [get_ports {bc_valid bc_tag[*] bc_error[*]}]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Drivers and loads
# Every input comes from a register of a neighbouring block through a small buffer, and the clock
# from the clock generation block in the notch.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# The serializers abut the south edge, so a code pin sees one flop input and a few microns of wire
set_load 1.5 [get_ports {code_data[*]}]
set_load 4 [get_ports {bc_ready scan_out[*]}]
set_load 4 $axi_outputs

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Symbols and core reset
# rst_n is sent by the memory controller together with the symbols and marks its cycle 0, so it
# has the symbols' budget.
set_input_delay {*}$core_clock -max 425 $symbol_inputs
set_input_delay {*}$core_clock -min 0 $symbol_inputs

# AXI clock phase
# aclk_en leaves a clk register in the clock generation block, which abuts the band's east edge.
# That block keeps the 32 Gbps grade's half of the cycle, 470 ps; the gate's enable has the rest.
set_input_delay {*}$core_clock -max 470 [get_ports aclk_en]
set_input_delay {*}$core_clock -min 0 [get_ports aclk_en]

# Back-channel
# bc_ready runs back to the controller along the route of the back-channel inputs, so it gets
# their budget.
set_input_delay {*}$core_clock -max 380 $report_inputs
set_input_delay {*}$core_clock -min 0 $report_inputs
set_output_delay {*}$core_clock -max 380 [get_ports bc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports bc_ready]

# Driver codes
set_output_delay {*}$core_clock -max 360 [get_ports {code_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {code_data[*]}]

# AXI4-Lite
# The master samples the slave's outputs at the next aclk edge, over the same distance that its
# own outputs travel, so both directions get the same 940 ps, half the 32 Gbps grade's aclk period
# which leaves 824 ps of the grade's 1,764 ps.
set_input_delay {*}$axi_clock -max 940 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 940 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan
# The scan ports hold still in functional mode. scan_en changes only while the clocks are stopped
# between shift and capture, and the chains move only at the shift rate, so the tester's side gets
# only 50 ps and the chains the rest of the cycle. Their tile chains cross the L, up to 440 um.
set_input_delay {*}$core_clock -max 50 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
