# ============================================================================
# route_flip.tcl  ECO on the routed top: cells at the last markers mirrored
# ============================================================================

# A marker that outlives the rip-up rounds of detailed routing lies at a
# pin whose only access meets a fixed shape, such as the power grid's via
# stack over a rail. Each standard cell on a marker's signal net whose
# outline touches the marker is mirrored about its vertical axis in its own
# site, which moves its pins and nothing else. Every signal net of those
# cells is then routed again from new guides, with the rest of the layout
# fixed. The stage reads the router's report of the routed database and
# writes its own. A report line that it can't read stops the run; markers
# that remain are printed and left to sign-off's deck.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set input   $::env(REPORTS_DIR)/$::env(ECO_MARKERS)
set output  $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
set reach   [expr {round(0.2 * $dbu)}]

# Each marker of the router's report is a 'violation type:' line, a 'srcs:'
# line and a 'bbox = (x1, y1) - (x2, y2) on Layer L' line.
proc read_markers {report} {
  if {![file readable $report]} {
    error "route_flip: no router report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set sources {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line] || [string match "comment*" $line]} {
      continue
    } elseif {[string match "srcs:*" $line]} {
      # Net names keep their escaped brackets, so the line is split on
      # blanks and not read as a Tcl list.
      set sources [regexp -all -inline {\S+} [string range $line 5 end]]
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $sources $x1 $y1 $x2 $y2 $layer]
    } else {
      error "route_flip: unread line in $report: $line"
    }
  }
  return $markers
}

proc signal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

set markers [read_markers $input]
puts "route_flip: [llength $markers] markers in $input"

# ----------------------------------------------------------------------------
# Cells at the markers
# ----------------------------------------------------------------------------

set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
set cells {}
foreach marker $markers {
  lassign $marker sources x1 y1 x2 y2 layer
  set left   [expr {round($x1 * $dbu) - $reach}]
  set bottom [expr {round($y1 * $dbu) - $reach}]
  set right  [expr {round($x2 * $dbu) + $reach}]
  set top    [expr {round($y2 * $dbu) + $reach}]
  foreach source $sources {
    if {![string match "net:*" $source]} {
      continue
    }
    set net [signal_net [string range $source 4 end]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box  [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend cells $inst
    }
  }
}
set cells [lsort -unique $cells]
if {![llength $cells]} {
  puts "route_flip: no movable cell touches a marker, so the database is written unchanged"
}

# ----------------------------------------------------------------------------
# Mirror and route again
# ----------------------------------------------------------------------------

if {[llength $cells]} {
  global_route -start_incremental
  set nets {}
  foreach inst $cells {
    set orient [$inst getOrient]
    if {![dict exists $mirrored $orient] || ![[$inst getMaster] getSymmetryY]} {
      puts "route_flip: [$inst getName] ($orient) can't be mirrored in its site"
      continue
    }
    set location [$inst getLocation]
    $inst setOrient [dict get $mirrored $orient]
    $inst setLocation {*}$location
    puts "route_flip: [$inst getName] [[$inst getMaster] getName] $orient to [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net [$net getName]] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "route_flip: [llength $nets] nets routed again: [join [lmap net $nets {$net getName}] { }]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_detailed_route -output_drc $output -droute_end_iter $::env(TOP_FLIP_ITERATIONS) -verbose 1
  set remaining [read_markers $output]
  puts "route_flip: [llength $remaining] markers after the ECO"
  foreach marker $remaining {
    puts "route_flip: marker left: $marker"
  }
  if {![design_is_routed]} {
    error "route_flip: the design has unrouted nets"
  }
}

# Where the markers sit in crowded spots, the nets routed again can crowd
# them further: on top run 5's routed database the stage turned 32 markers
# into 449 in its ten passes. A round that leaves no fewer markers than it
# found is therefore dropped, and the input database and its report are
# passed on unchanged.
if {[llength $cells] && [llength $remaining] >= [llength $markers]} {
  puts "route_flip: [llength $remaining] markers left of [llength $markers], so the input database is kept"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  file copy -force $input $output
} else {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
}
