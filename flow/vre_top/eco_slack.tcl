# ============================================================================
# eco_slack.tcl  Slack of the released paths that the ECO loads
# ============================================================================

# One corner a session, with the final parasitics, as report_timing.tcl.
# The same script runs on release 1.0's top and on the ECO top, so that the
# record compares the paths whose nets gained a load.
set ::env(CORNERS) $::env(REPORT_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups [list \
  lane_valid_tiles   [list -from [get_ports lane_valid*] -to [get_pins -of_objects [get_cells g_lane*] -filter "name == lane_valid"]] \
  busy_output        [list -to [get_ports busy]] \
  frozen_register    [list -through [get_pins {u_port_registers.frozen$_DFF_P_/QN}]] \
  broadcast_gate     [list -to [get_pins u_port_registers.u_position_gate.icg/ENA]] \
  busy_register      [list -through [get_pins {u_busy.busy$_SDFF_PN1_/QN}]] \
  tile_reset_register [list -through [get_pins {u_busy.tile_reset$_DFF_P_/QN}]] \
  read_response      [list -to [get_pins {u_apb_core_port.response_*/D}]]]

set report [open $::env(REPORT_FILE) w]
puts $report "design [file tail $::env(REPORT_ODB)], $::env(REPORT_CORNER), [file tail $::env(REPORT_SDC)]"
puts $report [format "%-20s %10s %10s" group setup_ps hold_ps]
foreach {name selection} $groups {
  puts $report [format "%-20s %10s %10s" $name [worst max {*}$selection] [worst min {*}$selection]]
}
set new_flops [get_cells -quiet {u_status.late_pair*}]
if {[llength $new_flops]} {
  set pins [get_pins -of_objects $new_flops -filter "direction == input"]
  puts $report [format "%-20s %10s %10s" late_pair_flops [worst max -to $pins] [worst min -to $pins]]
}
close $report
