# ============================================================================
# eco_slew.tcl  Delay cells over the slew limit replaced by buffers, and routed
# ============================================================================

# The repair on extracted wires (route_repair.tcl) may put a delay cell
# (HB*) on a long wire to mend its slew, and only estimates the new wires.
# Routed, such a cell can miss the slew limit by far: in release 2.2's run
# HB1xp67 wire9007 drove 23 fF at 434 ps against 320 ps, and the path
# through it missed the 833 ps reset budget by 73.4 ps. Each delay cell
# with its output over the limit at the slow corner, on the extracted
# wires, takes the smallest buffer of ECO_SLEW_BUFFERS that brings it under
# the limit. Every other cell keeps its master and place; the changed
# cells are legalized alone, their nets lose their wires, and the router
# routes them again (eco_route.tcl). A delay cell that no buffer mends, an
# open net or a router marker stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Pins over the slew limit at the slow corner, from the check's report
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow
  set text [utl::teeStringEnd]
  set pins {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return $pins
}

proc delay_cells_over {} {
  set cells {}
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    # An input over the limit counts against its driver.
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
        }
      }
    }
    if {[string match HB* [[$inst getMaster] getName]] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

report_check_types -max_slew -violators -corner slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental

set changed {}
foreach inst [delay_cells_over] {
  set name [$inst getName]
  set mended 0
  foreach buffer $::env(ECO_SLEW_BUFFERS) {
    if {![$inst swapMaster [[ord::get_db] findMaster $buffer]]} {
      error "eco_slew: $name can't take $buffer"
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
    if {[lsearch -exact [delay_cells_over] $inst] < 0 &&
        ![llength [lsearch -all -glob [slew_violators] "$name/*"]]} {
      puts "eco_slew: $name takes $buffer"
      set mended 1
      break
    }
  }
  if {!$mended} {
    error "eco_slew: no buffer of $::env(ECO_SLEW_BUFFERS) brings $name under the slew limit"
  }
  lappend changed $inst
}
if {![llength $changed]} {
  puts "eco_slew: no delay cell over the slew limit"
}

# Only the changed cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set destroyed 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "eco_slew: [llength $changed] cells changed, wires of $destroyed nets destroyed"
global_route -end_incremental

set markers $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
if {[llength $changed]} {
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
  error "eco_slew: [join $failures {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
