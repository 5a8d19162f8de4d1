# ============================================================================
# route_eco.tcl  Detailed routing of the nets that the timing ECO touched
# ============================================================================

# The router first routes only the nets without wires. It can stop on a pin
# of an untouched net that it rips up near the changes (run 3 trial:
# DRT-1231, no access point on a flop's SE pin in the fourth pass), since
# pins with wires get no access points: eco_route.tcl then frees that net
# too and routes again. With TOP_ECO_REROUTE_ALL set, every signal net
# loses its wires first and is routed again along its guides.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

if {$::env(TOP_ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route_eco: wires of $destroyed nets destroyed"
}

eco_detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -droute_end_iter $::env(TOP_ECO_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
