# ==============================================================
# wmc_tile.func.sdc  Functional constraints of the coalescing tile
# ==============================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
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

# Shift enable held off, because shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

# Left out when the tile's timing views are written, because the view
# would count the driver into every arc
if {![info exists ::env(FLOW_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

set outside [at_mean_arrival clk]

# SM request and return ports
# 380 ps at the die edge plus 20 ps for the top's port buffer and its
# few microns of wire to the tile pin
set sm_inputs  [get_ports {sm_req_valid sm_req_beat* sm_req_addr* sm_req_mask* sm_req_write sm_req_tag*}]
set sm_outputs [get_ports {sm_req_ready sm_rsp_*}]
# Hold at the SM inputs keeps 10 ps in the tile: timed flat across the
# hierarchy these paths read 4 ps worse than through the tile's view
set_input_delay  {*}$outside -max 400 $sm_inputs
set_input_delay  {*}$outside -min -10 $sm_inputs
set_output_delay {*}$outside -max 400 $sm_outputs
set_output_delay {*}$outside -min 0   $sm_outputs

# Spine inputs: reset, enable, credits and replies
# Every spine-edge signal runs flop to flop. A reply is written straight
# into its buffer entry, so the tile keeps 315 ps behind its pin for the
# write decode, and the spine 600 ps for its flop and the reply bus.
set spine_inputs [get_ports {rst_n enable issue*_credit reply*}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

# Spine outputs: issue requests, events and busy
# The tile keeps 250 ps from its clock to the pin, the spine the rest
set spine_outputs [get_ports {issue*_valid issue*_line* issue*_sectors* issue*_write issue*_tag* event_* busy}]
set_output_delay {*}$outside -max 665 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Scan ports
# scan_en is held at 0 in this mode and only reaches the flops through
# its buffer tree, so it keeps the 400 ps of the SM ports. Chain ends are
# timed as spine ports.
set_input_delay  {*}$outside -max 400 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set scan_ports_in  [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set_input_delay  {*}$outside -max 600 $scan_ports_in
set_input_delay  {*}$outside -min 0   $scan_ports_in
set_output_delay {*}$outside -max 665 $scan_ports_out
set_output_delay {*}$outside -min 0   $scan_ports_out
