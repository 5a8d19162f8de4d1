# ============================================================================
# vre_top_g1200_common.sdc  Top margins, drivers, port budgets and crossings
# ============================================================================

set core_period [get_property [get_clocks clk_core] period]
set apb_period  [get_property [get_clocks clk_apb] period]

# ----------------------------------------------------------------------------
# Margins, both clocks
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_apb}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_apb}]
set_load 4 [all_outputs]

# The tile views carry no slew limit on their pins, so the kit's 320 ps is
# set on the whole design and repair buffers the wires into the tiles too.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# clk_core ports, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set lane_inputs [get_ports {lane_valid[*] lane_pos[*] lane_force[*] lane_group[*]}]
set_input_delay {*}$core -max 400 $lane_inputs
set_input_delay {*}$core -min 0   $lane_inputs

set bcast_inputs [get_ports {bcast_valid bcast_eos bcast_pos[*]}]
set_input_delay {*}$core -max 445 $bcast_inputs
set_input_delay {*}$core -min 0   $bcast_inputs

set_input_delay {*}$core -max 485 [get_ports stall]
set_input_delay {*}$core -min 0   [get_ports stall]

set_input_delay {*}$core -max 355 [get_ports res_ready]
set_input_delay {*}$core -min 0   [get_ports res_ready]

set result_outputs [get_ports {res_valid res_data[*] res_tag[*]}]
set_output_delay {*}$core -max 355 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs

set_output_delay {*}$core -max 445 [get_ports busy]
set_output_delay {*}$core -min 0   [get_ports busy]

# ----------------------------------------------------------------------------
# clk_apb ports, against the mean clock arrival
# ----------------------------------------------------------------------------

set apb [at_mean_arrival clk_apb]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The last chain is the only one in the clk_apb domain.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set_input_delay  {*}$apb -max [expr {0.4 * $apb_period}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set resets [get_ports {rst_core_n rst_apb_n}]

# A zero input delay only starts the search at each reset pin. The bound
# below takes the place of its clock check.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$apb  0 [get_ports rst_apb_n]

# Every path from a reset pin is bounded to one period of the core clock of
# the mode. In test mode the pins drive the resets directly, past their
# synchronizers (the scan bypass), and the shift mode bounds those paths at
# its own period; the functional mode blocks them by case analysis.
set_max_delay -ignore_clock_latency -from $resets $core_period

# The wire from each reset pin to the first stage of its synchronizers is
# bounded to the functional core period (833 ps) in every mode, since it
# is the same wire.
set reset_synchronizers [get_pins {u_core_reset.u_sync.first_stage*/D u_apb_reset.u_sync.first_stage*/D u_apb_core_reset.u_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency -from $resets -to $reset_synchronizers 833

# A synchronizer samples its reset pin at any time, so the pin has no hold check.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# clk_apb and clk_core crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. They are not put in asynchronous clock groups,
# because a group removes every bound between them, and each crossing keeps
# a bound of one core period instead.

# Toggles and held buses from clk_apb meet two-stage synchronizers, so the path is bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core] $core_period

# Toggles and held buses from clk_core meet two-stage synchronizers, so the path is bounded, not timed.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb] $core_period

# clk_core samples clk_apb data at any phase, so there is no hold check from clk_apb.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# clk_apb samples clk_core data at any phase, so there is no hold check from clk_core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
