set_units -time ps -capacitance fF

# scan clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# clock crossings
# The tester drives clk and cfg_clk from one scan clock in this mode, but each chain stays within
# one clock domain (chain 7 holds the cfg_clk flops alone), so shifting moves no data between
# them. The paths between the domains are the bridge's crossings into its synchronizers, and
# keep the functional bound of one core period without clock latency and without hold.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# no chain crosses into the bridge, so no shifted bit has a hold relation here
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# bounded like the crossing above, in the other direction
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# no chain crosses into the core, so no shifted bit has a hold relation here
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and cfg_rst_n assert without a clock and release through synchronizers, and rst_n also
# drops si_ready and so_valid at once, so they keep the functional bound of 943 ps without hold,
# the largest bound that the limits allow in any mode.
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

# scan shift holds scan_en and test_mode high, which opens every clock gate and disables the srams
set_case_analysis 1 [get_ports {scan_en test_mode}]

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# scan chains
# Chain 7 holds the cfg_clk flops, so its ports count from cfg_clk like the register port.
set core_chains {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15}
set scan_inputs [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set scan_outputs [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]
set_input_delay {*}$tester -max 2000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 2000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs
set_input_delay {*}$config -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]

# streams
# The stream ports face the fabric neighbour in this mode too, so they keep its 424 ps.
set_input_delay {*}$tester -max 424 [get_ports {si_valid si_data* so_ready}]
set_input_delay {*}$tester -min 0 [get_ports {si_valid si_data* so_ready}]
set_output_delay {*}$tester -max 424 [get_ports {si_ready so_valid so_data*}]
set_output_delay {*}$tester -min 0 [get_ports {si_ready so_valid so_data*}]

# register port
set_input_delay {*}$config -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata*}]
