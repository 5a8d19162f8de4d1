# ============================================================================
# eco_trunk.tcl  Trunk delay buffers taken out of the clk_core trunk
# ============================================================================

# The tree stage (post_cts.tcl) puts delay buffers in series between the
# clk_core port and the trunk until the placement estimate of the mean
# arrival at the top's flops reaches TOP_CLOCK_MEAN_MIN. In release 2.2's
# run one BUFx2 took the estimate from 423.4 to 442.0 ps, and routed, the
# mean read 452.6 ps at SS and 284.1 ps at FF in flat timing, 13.8 and
# 14.2 ps later than release 1.x's, against a window of 10 ps. This stage
# takes out the ECO_TRUNK_REMOVE delay buffers nearest the port: the
# trunk's first buffer then takes the port's net again, whose wires are
# routed anew (eco_route.tcl); every other cell and wire stays. Fewer
# delay buffers than asked for, an open net or a router marker stops the
# stage.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set block [ord::get_db_block]
set port_net [$block findNet clk_core]
if {$port_net eq "NULL"} {
  error "eco_trunk: no net clk_core"
}

remove_fillers
global_route -start_incremental

for {set removed 0} {$removed < $::env(ECO_TRUNK_REMOVE)} {incr removed} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco_trunk: clk_core drives [llength $loads] cell inputs, not one delay buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match clock_delay* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco_trunk: clk_core drives [$buffer getName] ([[$buffer getMaster] getName]), not a trunk delay buffer"
  }
  set output [[$buffer findITerm Y] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend moved $iterm
    }
  }
  puts "eco_trunk: [$buffer getName] ([[$buffer getMaster] getName]) taken out, [llength $moved] loads back on clk_core"
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set wire [$port_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental

set markers $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
eco_detailed_route -output_drc $markers -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "open nets"
}
if {[file exists $markers] && [file size $markers] > 0} {
  lappend failures "router markers in $markers"
}
if {[llength $failures]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_failed.odb
  error "eco_trunk: [join $failures {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
