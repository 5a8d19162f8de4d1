# ============================================================================
# tile_budgets.tcl  Flat slack at every tile port
# ============================================================================

# Sourced by flat_timing.tcl once the design is timed. For each port of
# the tile, the worst setup slack over all tiles of the paths through the
# port's first loads (inputs) or its driver (outputs) inside the tile.
# tile_budgets.py sets it against the tile's own slack at the same port,
# and the difference is the error of the tile's budget there.

# The pin's slack property is the worst slack of the paths through it,
# with its required times found on demand.
proc budget_pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set budget_slack {}
foreach tile $tiles {
  foreach net [get_nets -quiet "$tile/*"] {
    set port [string range [get_full_name $net] [string length "$tile/"] end]
    if {[string first / $port] >= 0} {
      continue
    }
    if {[get_pins -quiet "$tile/$port"] eq ""} {
      continue
    }
    set direction [get_property [get_pins "$tile/$port"] direction]
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[string first "$tile/" [get_full_name $leaf]] != 0 || [get_property $leaf direction] ne $wanted} {
        continue
      }
      set slack [budget_pin_slack $leaf]
      if {$slack eq ""} {
        continue
      }
      if {![dict exists $budget_slack $port] || $slack < [lindex [dict get $budget_slack $port] 1]} {
        dict set budget_slack $port [list $direction $slack $tile]
      }
    }
  }
}

set handle [open $::env(FLAT_BUDGET_REPORT).partial w]
puts $handle "port slack, setup"
foreach port [lsort -dictionary [dict keys $budget_slack]] {
  lassign [dict get $budget_slack $port] direction slack tile
  puts $handle [format "%-24s %-6s %9.1f  %s" $port $direction $slack $tile]
}
puts $handle "end of port slack"
close $handle
file rename -force $::env(FLAT_BUDGET_REPORT).partial $::env(FLAT_BUDGET_REPORT)
