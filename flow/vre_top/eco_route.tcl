# ============================================================================
# eco_route.tcl  Detailed routing of an ECO, again past pins without access
# ============================================================================

# On a routed database the router computes access points only for the pins
# of nets without wires. When it rips up a wired net near the changes, it
# can stop on one of that net's pins (DRT-1231, "does not have access
# point"): top run 5 stopped so on the SE pin of a flop that no ECO had
# touched, in both ECO stages. The router writes nothing to the database
# before it ends, so each named pin's net loses its wires too and the
# router runs again, for at most TOP_ECO_ACCESS_ROUNDS rounds. Any other
# error, a pin that can't be found, or a pin named twice stops the stage.

proc eco_pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 1} {
    error "eco_route: can't split pin name $name"
  }
  set term [string range $name [expr {$slash + 1}] end]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  # The router's messages escape the brackets of instance names.
  foreach candidate [list $inst_name [string map {\\\[ \[ \\\] \]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL"} {
        error "eco_route: $candidate has no pin $term"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco_route: pin $name is on no net"
      }
      return $net
    }
  }
  error "eco_route: no instance $inst_name for pin $name"
}

proc eco_detailed_route {args} {
  set rounds $::env(TOP_ECO_ACCESS_ROUNDS)
  set named {}
  for {set round 1} {$round <= $rounds} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      if {[llength $named]} {
        puts "eco_route: routed in round $round after freeing the nets of [llength $named] pins"
      }
      return
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error "eco_route: detailed routing stopped in round $round: $message"
    }
    foreach {- pin} $pins {
      if {$pin in $named} {
        error "eco_route: pin $pin has no access point again in round $round"
      }
      lappend named $pin
      set net [eco_pin_net $pin]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco_route: round $round stopped at $pin without access, so net [$net getName] loses its wires"
    }
  }
  error "eco_route: pins without access points after $rounds rounds: $named"
}
