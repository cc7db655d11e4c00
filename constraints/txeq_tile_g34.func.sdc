# txeq_tile, 34 Gbps grade, functional mode (ps, fF)
# The port budgets are those of the 32 Gbps grade where they stand for delays outside the tile, and
# follow the period where they share the cycle with the next tile.

source /opt/signoff/sdc.tcl

# Core clock, 1.1333 GHz
create_clock -name clk -period 882 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is idle in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The top drives every tile input from a buffer or flop no stronger than BUFx4. Outputs see a few um
# of wire and one gate in the top or the next tile.
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Symbols and coefficient rows
# F3 and the coefficient relay sit in the feeder strip a few um above the north pins. Their clock to
# output at SS is under 100 ps, so 300 ps leaves the top 200 ps for buffering and skew. The fastest
# scan flop's clock to output at FF is above 30 ps, hence 20 ps early.
set north_inputs [get_ports {sym_data[*] coef_valid coef_pin[*] coef_data[*]}]
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min 20 $north_inputs

# Reset from the top's single relay, which reaches all eight tiles across the foot
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Neighbour windows
# A window leaves T2 flops up to one pin group (13 um) from the side edge and must be at the side
# pin 150 ps after the clock (882 - 28 - 704), about a flop's clock to output at SS and that wire.
# The next tile takes it at 170 ps, after a channel of about 2 um. Its stage A logic then has as
# long as for the T2 flops of its own far pin group. Both figures are the 32 Gbps grade's arrival
# times, so the output delay is 59 ps shorter than there.
set neighbour_inputs [get_ports {nbr_west_in[*] nbr_east_in[*]}]
set neighbour_outputs [get_ports {nbr_west_out[*] nbr_east_out[*]}]
set_input_delay {*}$outside -max 170 $neighbour_inputs
set_input_delay {*}$outside -min 0 $neighbour_inputs
set_output_delay {*}$outside -max 704 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs

# Driver codes
# The serializers need the codes 360 ps before the edge, and the top adds up to 10 ps of wire
# between the tile's south pins and its own.
set_output_delay {*}$outside -max 370 [get_ports {code_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {code_data[*]}]

# Scan ports
# Only shift mode uses them. They keep a budget here so that no endpoint is left unconstrained: the
# 32 Gbps grade's 470 ps less the 59 ps of the shorter period.
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 411 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
