# ============================================================================
# report_timing.tcl  Stage timing and clock tree at one corner
# ============================================================================

# One corner is loaded, as sign-off does, because with several in one
# session the clock latencies and the fast corner's hold mix corners.
set ::env(CORNERS) $::env(REPORT_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics [file tail $::env(REPORT_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block  [ord::get_db_block]
set report $::env(REPORT_FILE).partial
sta::redirect_file_begin $report

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

sta::report_line "design [$block getName], [file tail $::env(REPORT_ODB)], $::env(REPORT_CORNER),\
  [file tail $::env(REPORT_SDC)], $parasitics"
sta::report_line ""
sta::report_line "setup_wns_ps      [slack_ps [sta::worst_slack_cmd max]]"
sta::report_line "setup_tns_ps      [slack_ps [sta::total_negative_slack_cmd max]]"
sta::report_line "setup_failing     [sta::endpoint_violation_count max]"
sta::report_line "hold_wns_ps       [slack_ps [sta::worst_slack_cmd min]]"
sta::report_line "hold_tns_ps       [slack_ps [sta::total_negative_slack_cmd min]]"
sta::report_line "hold_failing      [sta::endpoint_violation_count min]"
sta::report_line "slew_failing      [sta::max_slew_violation_count]"
sta::report_line "cap_failing       [sta::max_capacitance_violation_count]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path == "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Insertion runs from the clock pin to the flops' clock pins. Skew is the
# spread of the flops' arrivals midway between early and late, as sign-off
# measures it. OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so in scan shift only the ungated flops are counted here.
set flops [all_registers -clock_pins]
set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
if {[llength $flops] == 0} {
  error "report_timing: no flop clock pins"
}
set earliest 1e9
set latest   -1e9
set middles  {}
set slew     {0 none}
set unclocked 0
foreach pin $flops {
  set early [clock_arrival $pin min]
  set late  [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    incr unclocked
    continue
  }
  set earliest [expr {min($earliest, $early)}]
  set latest   [expr {max($latest, $late)}]
  lappend middles [expr {($early + $late) / 2}]
  set pin_slew [sta::time_sta_ui [[lindex [$pin vertices] 0] slew rise max]]
  if {$pin_slew > [lindex $slew 0]} {
    set slew [list $pin_slew [get_full_name $pin]]
  }
}
if {[llength $middles] == 0} {
  error "report_timing: no clock reaches a flop"
}
set middles [lsort -real $middles]
sta::report_line ""
sta::report_line "flops             [llength $flops]"
sta::report_line "flops_unclocked   $unclocked"
sta::report_line "clock_gates       $gates"
sta::report_line [format "insertion_min_ps  %.1f" $earliest]
sta::report_line [format "insertion_max_ps  %.1f" $latest]
sta::report_line [format "skew_ps           %.1f" [expr {[lindex $middles end] - [lindex $middles 0]}]]
sta::report_line [format "clock_slew_ps     %.1f %s" {*}$slew]
sta::report_line ""

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

sta::redirect_file_end
file rename -force $report $::env(REPORT_FILE)

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

# Every endpoint that fails setup or hold, with its worst path's startpoint,
# for sorting by class.
if {[info exists ::env(REPORT_ENDPOINTS)]} {
  sta::redirect_file_begin $::env(REPORT_ENDPOINTS).partial
  sta::report_line "failing endpoints, setup"
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -format summary -digits 1
  sta::report_line "failing endpoints, hold"
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -format summary -digits 1
  sta::report_line "end of failing endpoints"
  sta::redirect_file_end
  file rename -force $::env(REPORT_ENDPOINTS).partial $::env(REPORT_ENDPOINTS)
}

# ----------------------------------------------------------------------------
# Worst slack at each port
# ----------------------------------------------------------------------------

# The worst setup slack of the paths from each input and to each output,
# to set the tile's budgets against flat timing.
if {[info exists ::env(REPORT_PORT_SLACK)]} {
  set handle [open $::env(REPORT_PORT_SLACK).partial w]
  puts $handle "port slack, setup"
  foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      puts $handle [format "%-24s input  %9.1f" $port [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      puts $handle [format "%-24s output %9.1f" $port [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
  puts $handle "end of port slack"
  close $handle
  file rename -force $::env(REPORT_PORT_SLACK).partial $::env(REPORT_PORT_SLACK)
}
