set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# clock crossings
# clk and cfg_clk are asynchronous and meet only through the bridge's synchronizers, so each
# direction is bounded to one core period without clock latency and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# asynchronous crossing into the bridge, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# bounded like the crossing above, in the other direction
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# asynchronous crossing into the core, no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and cfg_rst_n assert without a clock and release through synchronizers, and rst_n also
# drops si_ready and so_valid at once, so they are bounded to one core period without hold.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the resets have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram views
# The fakeram views are typical only. The design budgets 300 ps clock to output at the slow
# corner against their 218 ps, so their delays are derated by 1.38 late and 0.90 early, and
# their setup and hold checks grow by 1.38 and 1.10.
set_timing_derate -late 1.38 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.38 -cell_check [get_lib_cells */fakeram_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_*]

# scan shift and test mode are off in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# state in
set_input_delay {*}$core -max 424 [get_ports {si_valid si_data*}]
set_input_delay {*}$core -min 0 [get_ports {si_valid si_data*}]
set_output_delay {*}$core -max 424 [get_ports si_ready]
set_output_delay {*}$core -min 0 [get_ports si_ready]

# state out
set_input_delay {*}$core -max 424 [get_ports so_ready]
set_input_delay {*}$core -min 0 [get_ports so_ready]
set_output_delay {*}$core -max 424 [get_ports {so_valid so_data*}]
set_output_delay {*}$core -min 0 [get_ports {so_valid so_data*}]

# register port
set_input_delay {*}$config -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
# The chip holds scan_en and test_mode low in this mode and keeps scan_in still, so these ports
# carry no data. They are timed because a scan flop's SI input keeps its checks whatever scan_en
# is, and they get the tiles' scan port budget of 40% of the period. The flow stitches the cfg_clk
# flops last among the top's own chains, on chain 7, so its ports count from cfg_clk like the
# register port. Chains 8 to 15 run through the tiles.
set core_chains {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15}
set scan_inputs [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set scan_outputs [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]
set_input_delay {*}$core -max 377 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 377 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$config -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]
