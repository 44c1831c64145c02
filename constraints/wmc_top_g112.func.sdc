# ==============================================================
# wmc_top_g112.func.sdc  Functional constraints, 1.12 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

set core_period     892
set register_period 5000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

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

# Scan shift and the clock-gate test enable are off in this mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

# Left out when the block's timing views are written, because the view
# would count the driver into every arc
if {![info exists ::env(FLOW_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# --------------------------------------------------------------
# SM ports (clk)
# --------------------------------------------------------------

set sm_inputs  [get_ports -filter "direction == input"  sm*]
set sm_outputs [get_ports -filter "direction == output" sm*]

set_input_delay  {*}$core_edge -max 380 $sm_inputs
set_input_delay  {*}$core_edge -min 0   $sm_inputs
set_output_delay {*}$core_edge -max 380 $sm_outputs
set_output_delay {*}$core_edge -min 0   $sm_outputs

# --------------------------------------------------------------
# Cache ports (clk)
# --------------------------------------------------------------

set cache_inputs  [get_ports -filter "direction == input"  cache*]
set cache_outputs [get_ports -filter "direction == output" cache*]

set cache_budget 470
set_input_delay  {*}$core_edge -max $cache_budget $cache_inputs
set_input_delay  {*}$core_edge -min 0   $cache_inputs
set_output_delay {*}$core_edge -max $cache_budget $cache_outputs
set_output_delay {*}$core_edge -min 0   $cache_outputs

# --------------------------------------------------------------
# Register port (reg_clk)
# --------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_edge -max 2500 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 2500 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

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

set_input_delay  {*}$core_edge     -max 380  $core_scan_in
set_input_delay  {*}$core_edge     -min 0    $core_scan_in
set_output_delay {*}$core_edge     -max 380  $core_scan_out
set_output_delay {*}$core_edge     -min 0    $core_scan_out
set_input_delay  {*}$register_edge -max 2500 $register_scan_in
set_input_delay  {*}$register_edge -min 0    $register_scan_in
set_output_delay {*}$register_edge -max 2500 $register_scan_out
set_output_delay {*}$register_edge -min 0    $register_scan_out

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and reach only the first stage of
# their two-flop synchronizers here. Each takes an input delay on its own
# clock so that its synchronizer is an endpoint, and the bound of one core
# period, with no hold check, then governs the path.
set_input_delay {*}$core_edge     0 [get_ports rst_n]
set_input_delay {*}$register_edge 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $core_period
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# --------------------------------------------------------------
# Register handshake (reg_clk and clk)
# --------------------------------------------------------------

# The captured request enters the core through its synchronizer, and the
# captured address and write data are read only after the synchronized
# request rises. One core period, with no hold check, keeps the data settled
# ahead of the second synchronizer stage.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The core acknowledge returns through its synchronizer, and the held read
# data is loaded only after the synchronized acknowledge rises. The same
# bound applies.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
