set_units -time ps -capacitance fF

# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift holds scan_en and test_mode high, which opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# scan chains
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# other ports
set_input_delay {*}$tester -max 2000 [get_ports {tile_en rst_n pkt_* bc_*}]
set_input_delay {*}$tester -min 0 [get_ports {tile_en rst_n pkt_* bc_*}]
set_output_delay {*}$tester -max 2000 [get_ports res_*]
set_output_delay {*}$tester -min 0 [get_ports res_*]
