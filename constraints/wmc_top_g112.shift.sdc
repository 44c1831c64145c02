# ==============================================================
# wmc_top_g112.shift.sdc  Scan shift constraints, 1.12 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------

# Chains shift and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester owns both resets
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

# Chains 0 to 33 run on clk, chain 34 on reg_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
# The layout frees the shift enable, which is then timed with the core chains
lappend core_scan_in scan_en
set core_scan_in      [get_ports $core_scan_in]
set core_scan_out     [get_ports $core_scan_out]
set register_scan_in  [get_ports {scan_in[34]}]
set register_scan_out [get_ports {scan_out[34]}]

set_input_delay  {*}$core_edge     -max 3000 $core_scan_in
set_input_delay  {*}$core_edge     -min 0    $core_scan_in
set_output_delay {*}$core_edge     -max 3000 $core_scan_out
set_output_delay {*}$core_edge     -min 0    $core_scan_out
set_input_delay  {*}$register_edge -max 3000 $register_scan_in
set_input_delay  {*}$register_edge -min 0    $register_scan_in
set_output_delay {*}$register_edge -max 3000 $register_scan_out
set_output_delay {*}$register_edge -min 0    $register_scan_out

# --------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------

set core_inputs      [get_ports -filter "direction == input"  {sm* cache*}]
set core_outputs     [get_ports -filter "direction == output" {sm* cache*}]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$core_edge     -max 3000 $core_inputs
set_input_delay  {*}$core_edge     -min 0    $core_inputs
set_output_delay {*}$core_edge     -max 3000 $core_outputs
set_output_delay {*}$core_edge     -min 0    $core_outputs
set_input_delay  {*}$register_edge -max 3000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 3000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

# With the synchronizers bypassed, rst_n and reg_rst_n reach the reset logic
# of every register straight from the tester, which holds them still while
# the chains shift. Each takes an input delay on its own clock so that its
# loads are endpoints, and the bound of one shift period, with no hold
# check, then governs the path.
set_input_delay {*}$core_edge     0 [get_ports rst_n]
set_input_delay {*}$register_edge 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $shift_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# --------------------------------------------------------------
# Register handshake (reg_clk and clk)
# --------------------------------------------------------------

# The two clocks stay asynchronous while shifting, and no chain mixes them.
# The handshake synchronizers and the data they qualify are bounded to one
# shift period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
