# ============================================================================
# route_eco.tcl  Rip-up and reroute of the nets at the router's last markers
# ============================================================================

# Detailed routing of the top stops after a fixed number of passes (see
# route.mk). Where markers remain, this stage reads them from the router's
# report, destroys the wires of every signal net that a marker names, and
# routes those nets again from their global-route guides with the rest of
# the layout fixed. It repeats up to TOP_ECO_ROUNDS times and stops early
# once the report is clean. A report line that it can't read stops the run.

set report    $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds    $::env(TOP_ECO_ROUNDS)
set eco_args  [concat [lrange $::all_args 0 3] -droute_end_iter $::env(TOP_ECO_ITERATIONS) -verbose 1]
set block     [ord::get_db_block]

# Each marker of the report is a 'violation type:' line, a 'srcs:' line and
# a 'bbox' line. The sources are nets, instances' pins ('inst/pin') or
# obstructions; only signal nets can be routed again.
proc marker_nets {report} {
  if {![file readable $report]} {
    error "route_eco: no router report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers 0
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        set name [regsub {^net:} $source {}]
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $name
        }
      }
    } elseif {[string match "bbox*" $line] || [string match "*comment*" $line]} {
      continue
    } else {
      error "route_eco: unread line in $report: $line"
    }
  }
  return [list $markers [lsort -unique $nets]]
}

lassign [marker_nets $report] markers nets
puts "route_eco: $markers markers after detailed routing"
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  if {![llength $nets]} {
    puts "route_eco: the markers name no signal net, so none is routed again"
    break
  }
  puts "route_eco: round $round destroys the wires of [llength $nets] nets: [join $nets { }]"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$eco_args
  lassign [marker_nets $report] markers nets
  puts "route_eco: $markers markers after round $round"
}
