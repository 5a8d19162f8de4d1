# ============================================================================
# eco_late_pair_repair.tcl  Timing repair of the late-pair cells
# ============================================================================

# Repair on extracted wires may insert cells on the new nets and size the
# new cells, and nothing else, with 20 ps of hold margin for sign-off's
# derates: every start cell and every released net is
# held by dont_touch, and start cells stay locked through legalization. A
# resized and legalized start cell would count as moved in the ECO's
# sign-off. The stage writes the number of cells that it added or changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_input.spef
}

# ----------------------------------------------------------------------------
# Start cells and released nets
# ----------------------------------------------------------------------------

# The start cells are those of the released top: every cell but the ECO's
# own (eco_late_*, the status flops) and the fill.
proc is_eco_cell {name} {
  return [regexp {^(eco_late_|u_status\.late_pair\\\[)} $name]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![is_eco_cell [$inst getName]]} {
    dict set start_cells [$inst getName] 1
    $inst setDoNotTouch 1
  }
}

proc is_new_cell {name} {
  return [expr {![dict exists $::start_cells $name]}]
}

# A net is released when a start cell drives it.
set held_nets 0
set free_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set released 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_eco_cell [[$iterm getInst] getName]]} {
      set released 0
    }
  }
  if {$released} {
    $net setDoNotTouch 1
    incr held_nets
  } else {
    incr free_nets
  }
}
puts "eco_late_pair_repair: [dict size $start_cells] start cells and $held_nets released nets held, $free_nets new nets free"

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

proc summary {label} {
  puts [format "eco_late_pair_repair: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set new_flops [get_cells -quiet {u_status.late_pair*}]
summary "before repair:"
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_late_*]] -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -to [get_pins -of_objects $new_flops -filter "direction == input"] -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_late_*]] -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Master, place and nets of each of the ECO's cells, so that the cells that
# repair adds, resizes or moves are found by comparison.
proc signatures {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller] || ![is_new_cell [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $result
}

remove_fillers
set before [llength [$block getInsts]]
set cells_before [signatures]
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
set added [expr {[llength [$block getInsts]] - $before}]

# ----------------------------------------------------------------------------
# Legalization and routing guides
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {![is_new_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the nets at cells that repair added, resized or moved are routed
# again, so that the routed wires of every other net stay. A second route
# of every net at the ECO's cells left 788 router markers.
set cells_after [signatures]
set touched {}
set changed 0
foreach name [dict keys $cells_after] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    continue
  }
  incr changed
  foreach table [list $cells_before $cells_after] {
    if {[dict exists $table $name]} {
      foreach {pin net} [lindex [dict get $table $name] 2] {
        if {$net ne ""} {
          lappend touched $net
        }
      }
    }
  }
}
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_late_pair_repair: $added cells added, $changed cells added or changed, wires of $destroyed nets destroyed"

global_route -end_incremental
global_connect

set handle [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).changed w]
puts $handle $changed
close $handle
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_unrouted.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_unrouted.sdc
