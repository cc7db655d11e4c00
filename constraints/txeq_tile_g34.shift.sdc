# txeq_tile, 34 Gbps grade, scan shift mode (ps, fF)
# The shift clock, scan budgets and drivers are those of the 32 Gbps grade; the functional ports
# keep the grade's functional budgets.

source /opt/signoff/sdc.tcl

# Shift clock at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every flop loads its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains
# The top's scan ports are on its west edge, up to about 450 um of buffered wire from a tile. Each
# side gets 2 ns of the 5 ns period.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They keep the functional budgets, which the slower clock covers with room to spare.
set functional_inputs [get_ports {sym_data[*] coef_valid coef_pin[*] coef_data[*] rst_n nbr_west_in[*] nbr_east_in[*]}]
set functional_outputs [get_ports {code_data[*] nbr_west_out[*] nbr_east_out[*]}]
set_input_delay {*}$outside -max 500 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 704 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
