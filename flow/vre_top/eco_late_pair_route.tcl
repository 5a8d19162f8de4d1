# ============================================================================
# eco_late_pair_route.tcl  Detailed routing of the late-pair ECO
# ============================================================================

# The router routes the nets without wires along their new guides
# (eco_route.tcl frees a net whose pin has no access point). An open net
# or a marker left after the last round stops the stage, with the database
# written beside it for a look.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

# Signal nets named by the router's markers
proc marker_nets {markers} {
  if {![file exists $markers]} {
    return {}
  }
  set handle [open $markers]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Where markers are left, every signal net that they name loses its wires
# and the router runs again, for at most ECO_MARKER_ROUNDS more rounds. A
# route of 19 repaired nets once stuck at 128 markers, all shorts and end
# of line rules between new nets and released ones beside them.
set markers $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
eco_detailed_route -output_drc $markers -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
  set names [marker_nets $markers]
  if {![llength $names]} {
    break
  }
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_late_pair_route: marker round $round, wires of [llength $names] nets destroyed"
  eco_detailed_route -output_drc $markers -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}

set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "open nets"
}
if {[llength [marker_nets $markers]] || ([file exists $markers] && [file size $markers] > 0)} {
  lappend failures "router markers in $markers"
}
if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_failed.odb
  error "eco_late_pair_route: [join $failures {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
