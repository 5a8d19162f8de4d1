# ============================================================================
# eco_apb_route.tcl  Detailed routing of the acknowledge ECO
# ============================================================================

# The router routes the touched nets, and those that crossed a new cell
# (eco_apb_drop.tcl). After each round, the nets that a marker names lose
# their wires again, with every net of the standard cells under the
# marker. With ECO_FREE_UM above zero, every signal net with a pin within
# that distance of a new cell loses its wires first, and so does every one
# near a marker after each round; in the west spine that made things worse
# (2 um: 336 nets freed, 100 markers after 20 iterations, against 24 with
# the touched nets alone), so the stage runs with it at zero. An open net
# or a marker left after the last round stops the stage, with the database
# written beside it for a look.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_FREE_UM) * $dbu)}]

proc is_free_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

# Signal nets with a pin of a cell that overlaps the box grown by reach
proc nets_near {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [expr {$x0 - $::reach}]
  set y0 [expr {$y0 - $::reach}]
  set x1 [expr {$x1 + $::reach}]
  set y1 [expr {$y1 + $::reach}]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_free_net $net]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Every signal and clock net of the standard cells under a box: a marker at
# a pin is left where the router reaches that pin anew while the wires of
# the cell's other pins stay, so those lose their wires with it.
proc cell_nets {x0 y0 x1 y1} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc free_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Nets around the new cells
# ----------------------------------------------------------------------------

set nets {}
set new_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(eco_apb_|u_apb_slave\.owner)} [$inst getName]]} {
    set box [$inst getBBox]
    if {$reach > 0} {
      lappend nets {*}[nets_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr new_cells
  }
}
if {$new_cells == 0} {
  error "eco_apb_route: no cell of the ECO in the database"
}
puts "eco_apb_route: wires of [free_wires $nets] nets near $new_cells new cells destroyed"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Markers as lists of the nets that they name and their box
proc read_markers {markers} {
  if {![file exists $markers]} {
    return {}
  }
  set handle [open $markers]
  set text [read $handle]
  close $handle
  set found {}
  foreach {- names x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend found [list $nets [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]]
  }
  return $found
}

set markers $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
eco_detailed_route -output_drc $markers -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
  set found [read_markers $markers]
  if {![llength $found]} {
    break
  }
  set nets {}
  foreach marker $found {
    lassign $marker named box
    lappend nets {*}$named
    lappend nets {*}[cell_nets {*}$box]
    if {$reach > 0} {
      lappend nets {*}[nets_near {*}$box]
    }
  }
  puts "eco_apb_route: marker round $round, [llength $found] markers, wires of [free_wires $nets] nets destroyed"
  eco_detailed_route -output_drc $markers -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}

set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "open nets"
}
if {[file exists $markers] && [file size $markers] > 0} {
  lappend failures "router markers in $markers"
}
if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_failed.odb
  error "eco_apb_route: [join $failures {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
