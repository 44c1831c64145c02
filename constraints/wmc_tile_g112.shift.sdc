# ==============================================================
# wmc_tile_g112.shift.sdc  Tile scan shift constraints, 1.12 GHz grade
# ==============================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------
# Test
# --------------------------------------------------------------

# Shift enable held on: every flop takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

# The top gives its SM, cache and scan ports 3 ns of the 10 ns shift
# period, and reaches the tile pins up to 3.3 ns after the mean, so every
# port takes 3.4 ns. Hold follows the functional budgets.
set outside [at_mean_arrival clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 3400 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -min 10   [get_ports {rst_n enable issue*_credit reply*_valid}]
set_input_delay  {*}$outside -min 35   [get_ports {reply*_data* reply*_tag* reply*_sector*}]
set_input_delay  {*}$outside -min -5   [get_ports scan_in*]
set_input_delay  {*}$outside -min -30  [get_ports {sm_req_valid sm_req_beat* sm_req_addr* sm_req_mask* sm_req_write sm_req_tag*}]
set_output_delay {*}$outside -max 3400 $outputs
set_output_delay {*}$outside -min 0    $outputs
set_output_delay {*}$outside -min -25  [get_ports {sm_req_ready sm_rsp_*}]
set_output_delay {*}$outside -min -20  [get_ports {event_* busy}]
set_output_delay {*}$outside -min -50  [get_ports {issue*_valid issue*_line* issue*_sectors* issue*_write issue*_tag*}]
