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

set lane_inputs   [get_ports {lane_valid lane_pos[*] lane_force[*] lane_group[*]}]
set spine_inputs  [get_ports {bcast_valid bcast_eos bcast_pos[*] stall group_en[*] rst_core}]
set spine_outputs [get_ports {drain_valid drain_data[*] drain_ovf drop_pulse}]

# The budgets are read from flat timing of release 1.1 at 833 ps, where
# scripts/tile_budgets.py set each tile port's flat slack against the tile's
# own slack at that port. The worst port of each group needed 584 ps (lanes),
# 637 ps (spine inputs, the reset at the farthest tile), 668 ps (drain
# outputs into the spine's adder tree) and 658 ps (scan inputs).
set_input_delay {*}$outside -max 590 $lane_inputs
set_input_delay {*}$outside -min 0   $lane_inputs

set_input_delay {*}$outside -max 640 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

set_output_delay {*}$outside -max 670 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Scan inputs keep 80% of the period for the route from the top's test pins,
# and scan outputs 40% for the route back.
set_input_delay  {*}$outside -max [expr {0.8 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0                       [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                       [get_ports {scan_out[*]}]
