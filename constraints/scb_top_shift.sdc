create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan mode: the clock mux puts the ring node on clk, so ring_clk reaches no register.
# scan_en stays free so that shift and capture paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets, 40% of the period on every port, the ring ports included
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {obs_* exp_valid* exp_header* exp_signature* trace_ready ring_in_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n and ring_rst_n are asynchronous at the pins and each enters a two-stage
# synchronizer, which runs on clk in this mode. the input delays only give the paths a start,
# and the first stage needs the level within a core period.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
