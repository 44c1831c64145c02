# ==============================================================
# wmc_tile_g112.func.sdc  Tile functional constraints, 1.12 GHz grade
# ==============================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

create_clock -name clk -period 892 [get_ports clk]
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
# Each budget is the time that the top delivers at the tile pins, flat at
# SS and FF (Specification, section 10.6), with at least 35 ps kept for
# setup and 10 ps for hold. sm_req_valid comes earliest of the SM inputs
# and has the longest path behind its pin. The SM inputs hold from -30 ps,
# because the tiles' clocks at FF moved by up to 14 ps between top builds
# and left 9.0 ps of margin against -25 ps, and the SM outputs from -25 ps,
# which the tile holds with no buffer in the top's port strips.
set sm_inputs  [get_ports {sm_req_beat* sm_req_addr* sm_req_mask* sm_req_write sm_req_tag*}]
set sm_valid   [get_ports sm_req_valid]
set sm_outputs [get_ports {sm_req_ready sm_rsp_*}]
set_input_delay  {*}$outside -max 490 $sm_inputs
set_input_delay  {*}$outside -max 485 $sm_valid
set_input_delay  {*}$outside -min -30 [list {*}$sm_inputs {*}$sm_valid]
set_output_delay {*}$outside -max 500 $sm_outputs
set_output_delay {*}$outside -min -25 $sm_outputs

# Spine inputs: reset, enable, credits and replies
# Every spine-edge signal runs flop to flop. A reply is written straight
# into its buffer entry behind a write decode. The reply bus must hold
# 35 ps after the tile's mean at FF, which the top delivers with hold
# delay on the drops to the tiles nearest the spine, so that no tile
# carries hold delay behind its reply pins. The valid bits leave their
# spine registers ahead of the bus, and their write decode ends at the
# buffer's clock gates. The reset comes through the top's reset tree.
set spine_inputs [get_ports {rst_n enable issue*_credit reply*_valid}]
set reply_inputs [get_ports {reply*_data* reply*_tag* reply*_sector*}]
set_input_delay {*}$outside -max 620 [get_ports {enable issue*_credit}]
set_input_delay {*}$outside -max 700 $reply_inputs
set_input_delay {*}$outside -max 495 [get_ports reply*_valid]
set_input_delay {*}$outside -max 720 [get_ports rst_n]
set_input_delay {*}$outside -min 10  $spine_inputs
set_input_delay {*}$outside -min 35  $reply_inputs

# Spine outputs: issue requests, events and busy
# The issue outputs are captured beside the tile by spine registers whose
# clock comes up to 39 ps after the tile's mean at FF, so they must hold
# that long and 10 ps more. Events and busy must hold 20 ps. The top takes
# up to 531 ps of these paths at SS (release 2.1), so 610 ps keeps their
# setup margin and gives the tile's own paths the rest of the cycle.
set issue_outputs [get_ports {issue*_valid issue*_line* issue*_sectors* issue*_write issue*_tag*}]
set spine_outputs [get_ports {event_* busy}]
set_output_delay {*}$outside -max 610 [list {*}$issue_outputs {*}$spine_outputs]
set_output_delay {*}$outside -min -50 $issue_outputs
set_output_delay {*}$outside -min -20 $spine_outputs

# Scan ports
# scan_en is held at 0 in this mode and only reaches the flops through
# its buffer tree, so it keeps 400 ps. Chain ends are timed as spine
# ports, at the times the top delivers (up to 651 ps at SS in release 2.1
# and 643 ps in the grade's builds). The scan inputs take 680 ps, since the
# reply buffer's first scan flops hold against clocks 25 ps after the mean
# at FF, which takes setup at SS.
set_input_delay  {*}$outside -max 400 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set scan_ports_in  [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set_input_delay  {*}$outside -max 680 $scan_ports_in
set_input_delay  {*}$outside -min -5  $scan_ports_in
set_output_delay {*}$outside -max 690 $scan_ports_out
set_output_delay {*}$outside -min 0   $scan_ports_out
