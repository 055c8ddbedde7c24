set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift and test mode are off in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# packet and broadcast
# The feeders launch these from registers in the spine, and the wires across it take
# up to 40% of the period before the tile's pins.
set_input_delay {*}$core -max 377 [get_ports {pkt_* bc_*}]
set_input_delay {*}$core -min 0 [get_ports {pkt_* bc_*}]

# stall enable and synchronized reset
# Both reach the entry clock gate, whose clock arrives ahead of the tile's registers.
# They come from registers beside the tile, so 30% of the period is left outside.
set_input_delay {*}$core -max 283 [get_ports {tile_en rst_n}]
set_input_delay {*}$core -min 0 [get_ports {tile_en rst_n}]

# results
set_output_delay {*}$core -max 377 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# scan chains
set_input_delay {*}$core -max 377 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 377 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
