# ============================================================================
# vre_tile_g1200_common.sdc  Tile margins, drivers and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set period  [get_property [get_clocks clk_core] period]

set lane_inputs      [get_ports {lane_valid lane_pos[*] lane_force[*] lane_group[*]}]
set broadcast_inputs [get_ports {bcast_valid bcast_eos bcast_pos[*] stall}]
set control_inputs   [get_ports {group_en[*] rst_core}]
set spine_outputs    [get_ports {drain_valid drain_data[*] drain_ovf drop_pulse}]

# The budgets are read from flat timing of release 1.1 at 833 ps, where
# scripts/tile_budgets.py set each tile port's flat slack against the tile's
# own slack at that port. The worst port of each group needed 584 ps (lanes),
# 605 ps (broadcast and stall), 637 ps (the reset at the farthest tile) and
# 668 ps (drain outputs into the spine's adder tree).
set_input_delay {*}$outside -max 590 $lane_inputs
set_input_delay {*}$outside -min 0   $lane_inputs

set_input_delay {*}$outside -max 610 $broadcast_inputs
set_input_delay {*}$outside -min 0   $broadcast_inputs

set_input_delay {*}$outside -max 640 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

set_output_delay {*}$outside -max 670 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Scan ports keep 40% of the period each way for the route to the top's test
# pins. Flat timing read 658 ps at the scan inputs, but a budget that large
# leaves no setup slack for the hold cells that the tile needs on them
# against the zero minimum (hold -6.9 ps at FF in the routed trial), so the
# top meets the scan inputs' setup through the tile's timing views instead.
set_input_delay  {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0                       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                       [get_ports {scan_out[*]}]
