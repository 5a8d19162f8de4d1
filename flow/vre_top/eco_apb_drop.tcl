# ============================================================================
# eco_apb_drop.tcl  Acknowledge owner added to the control port's slave
# ============================================================================

# Every start cell keeps its master, place and orientation. The slave's
# three response flops take the acknowledge through one NAND2 of the live
# reset and the acknowledge event. Its output gains an OR3 with the new
# owner flop and the access phase, so that an acknowledge completes only
# the access that sent its request and is still presented. The owner flop
# sits on the response flops' clock net and scan enable, and joins their
# chain after apb_pready's flop. Flops drive QN only, so the owner is
# carried inverted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] legalize.tcl]

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apb_drop: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_apb_drop: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_apb_drop: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [master_of $inst]]
}

# The first cell behind a net that is not a buffer, delay cell or inverter
proc logic_driver {net} {
  while 1 {
    set inst [[net_driver $net] getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

# The input port behind a net, through buffers and delay cells only
proc port_behind {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [[net_driver $net] getInst]
    if {![regexp {^(BUF|HB)} [master_of $inst]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
}

set touched_nets {}
set new_cells {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_apb_drop: net $name exists"
  }
  return $net
}

proc add_cell {master name x y connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco_apb_drop: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco_apb_drop: cell $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# A gate drives a new net named after it.
proc gate {master name x y inputs} {
  set output [new_net ${name}_out]
  set connections $inputs
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend connections [$mterm getName] $output
    }
  }
  add_cell $master $name $x $y $connections
  return $output
}

# ----------------------------------------------------------------------------
# Released nets
# ----------------------------------------------------------------------------

set pready_flop [find_inst {u_apb_slave.apb_pready$_SDFF_PN0_}]
set pready_inverse [pin_net $pready_flop QN]

# The response NAND2: not (live and acknowledge event)
set response_gate [logic_driver [pin_net $pready_flop D]]
if {![string match NAND2x* [master_of $response_gate]]} {
  error "eco_apb_drop: apb_pready's flop takes its D from [$response_gate getName] ([master_of $response_gate])"
}
set live ""
set event ""
foreach pin {A B} {
  set net [pin_net $response_gate $pin]
  if {[string match XOR2x* [master_of [logic_driver $net]]]} {
    set event $net
  } else {
    set live $net
  }
}
if {$live eq "" || $event eq ""} {
  error "eco_apb_drop: [$response_gate getName] does not take the acknowledge event and the live reset"
}
foreach flop {u_apb_slave.apb_pslverr$_SDFF_PN0_ {u_apb_slave.apb_prdata\[0\]$_SDFF_PN0_}} {
  set found 0
  foreach pin {A B} {
    set inst [[net_driver [pin_net [find_inst $flop] D]] getInst]
    if {[$inst findITerm $pin] ne "NULL" && [logic_driver [pin_net $inst $pin]] eq $response_gate} {
      set found 1
    }
  }
  if {!$found} {
    error "eco_apb_drop: $flop does not take its D through [$response_gate getName]"
  }
}
puts "eco_apb_drop: response gate [$response_gate getName], live [$live getName], event [$event getName]"

# The access phase with apb_pready low: the AND3 of the request's start
set waiting_gate ""
foreach iterm [$pready_inverse getITerms] {
  set inst [$iterm getInst]
  if {[string match AND3x* [master_of $inst]]} {
    set ports {}
    foreach pin {A B C} {
      lappend ports [port_behind [pin_net $inst $pin]]
    }
    if {"apb_psel" in $ports && "apb_penable" in $ports} {
      set waiting_gate $inst
      set select_net  [pin_net $inst [lindex {A B C} [lsearch $ports apb_psel]]]
      set enable_net  [pin_net $inst [lindex {A B C} [lsearch $ports apb_penable]]]
    }
  }
}
if {$waiting_gate eq ""} {
  error "eco_apb_drop: no AND3 of apb_pready's inverse, apb_psel and apb_penable"
}
set access_ready [pin_net $waiting_gate Y]
set start [pin_net [find_inst u_apb_slave.u_hold_gate.icg] ENA]
puts "eco_apb_drop: access gate [$waiting_gate getName], apb_psel [$select_net getName], apb_penable [$enable_net getName], start [$start getName]"

# ----------------------------------------------------------------------------
# Place of the owner logic
# ----------------------------------------------------------------------------

# apb_pready's flop sits in the west pin field, where a first trial left
# the owner flop at the die's edge and 15 router markers stayed around it
# on M2 through two rounds of rerouting, and a second, 3 um east, left 24.
# The owner logic goes instead to the least filled stretch of the spine
# within 60 um east of that flop: the 5 um by 2 um bin whose fill, with
# its two neighbours in the row, is least. The spine's top row, along the
# tiles of row 3, is about a quarter filled.
set dbu [$block getDbUnitsPerMicron]
lassign [$pready_flop getLocation] pready_x pready_y
lassign [lmap value $::env(TOP_SPINE) {expr {round($value * $dbu)}}] spine_x0 spine_y0 spine_x1 spine_y1
set bin_w [expr {5 * $dbu}]
set bin_h [expr {2 * $dbu}]
set filled [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - $spine_x0) / $bin_w}] [expr {($y - $spine_y0) / $bin_h}]]
  dict incr filled $key [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}
set best ""
for {set column [expr {($pready_x - $spine_x0) / $bin_w}]} \
    {$column <= ($pready_x + 60 * $dbu - $spine_x0) / $bin_w} {incr column} {
  for {set row 1} {$spine_y0 + ($row + 1) * $bin_h <= $spine_y1} {incr row} {
    set area 0
    foreach neighbour [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {[dict exists $filled [list $neighbour $row]]} {
        incr area [dict get $filled [list $neighbour $row]]
      }
    }
    if {$best eq "" || $area < [lindex $best 0]} {
      set best [list $area $column $row]
    }
  }
}
lassign $best - column row
set centre_x [expr {$spine_x0 + $column * $bin_w + $bin_w / 2}]
set centre_y [expr {$spine_y0 + $row * $bin_h + $bin_h / 2}]
puts [format "eco_apb_drop: owner logic at (%.2f, %.2f) um, bins filled to %.0f%%" \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
        [expr {100.0 * [lindex $best 0] * $dbu / (3 * $bin_w * $bin_h)}]]

# ----------------------------------------------------------------------------
# Owner flop
# ----------------------------------------------------------------------------

# owner <= live and (start or (owner and presented and not apb_pready))
set owner_inverse  [new_net u_apb_slave.owner_inverse]
set owner          [gate INVx1_ASAP7_75t_L eco_apb_owner          $centre_x $centre_y [list A $owner_inverse]]
set owner_next     [gate AO21x1_ASAP7_75t_L eco_apb_owner_keep    $centre_x $centre_y \
                      [list A1 $owner A2 $access_ready B $start]]
set owner_d        [gate AND2x2_ASAP7_75t_L eco_apb_owner_live    $centre_x $centre_y \
                      [list A $owner_next B $live]]
set owner_flop [add_cell SDFHx1_ASAP7_75t_L {u_apb_slave.owner$_SDFF_PN0_} $centre_x $centre_y \
                  [list D $owner_d QN $owner_inverse CLK [pin_net $pready_flop CLK] SE [pin_net $pready_flop SE]]]

# ----------------------------------------------------------------------------
# Response term
# ----------------------------------------------------------------------------

# The acknowledge event reaches the response NAND2 through an AND3 with
# the owner and the access phase, so the NAND2's long output net to the
# 34 response flops keeps its wires. Trials 1 to 4 drove that net from a
# new OR3, and its reroute left an M4 short with total_data[43] that no
# marker round cleared.
if {[llength [$event getITerms]] != 2} {
  error "eco_apb_drop: the acknowledge event [$event getName] has loads besides [$response_gate getName]"
}
set event_pin ""
foreach pin {A B} {
  if {[pin_net $response_gate $pin] eq $event} {
    set event_pin $pin
  }
}
touch $event
[$response_gate findITerm $event_pin] disconnect
lassign [$response_gate getLocation] gate_x gate_y
set presented [gate AND2x2_ASAP7_75t_L eco_apb_presented $gate_x $gate_y \
                 [list A $select_net B $enable_net]]
set answer    [gate AND3x1_ASAP7_75t_L eco_apb_response $gate_x $gate_y \
                 [list A $event B $owner C $presented]]
[$response_gate findITerm $event_pin] connect $answer

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The owner flop follows apb_pready's flop in its chain, on the same clock
# net, so the scan link needs no delay cell that the released one lacks.
set chains [open $::env(ECO_CHAINS_IN)]
set report {}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) flops$} $line -> number count]} {
    lappend report [list $number {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset report end 1 [concat [lindex $report end 1] [list $name]]
  } else {
    error "eco_apb_drop: unparsed chain line '$line'"
  }
}
close $chains

set pready_name [$pready_flop getName]
set chain_number ""
foreach entry $report {
  lassign $entry number names
  set index [lsearch -exact $names $pready_name]
  if {$index >= 0} {
    set chain_number $number
    set following ""
    if {$index + 1 < [llength $names]} {
      set following [find_inst [lindex $names [expr {$index + 1}]]]
    }
  }
}
if {$chain_number eq ""} {
  error "eco_apb_drop: $pready_name is in no chain"
}

[$owner_flop findITerm SI] connect $pready_inverse
touch $pready_inverse
if {$following ne ""} {
  if {[pin_net $following SI] ne $pready_inverse} {
    error "eco_apb_drop: [$following getName] takes its scan input from [[pin_net $following SI] getName]"
  }
  [$following findITerm SI] disconnect
  [$following findITerm SI] connect $owner_inverse
} else {
  # The chain's last flop drives its scan-out port, which the owner takes over.
  set ports [$pready_inverse getBTerms]
  if {[llength $ports] != 1} {
    error "eco_apb_drop: $pready_name ends chain $chain_number but drives no single port"
  }
  [lindex $ports 0] connect $owner_inverse
}

set output [open $::env(ECO_CHAINS_OUT) w]
foreach entry $report {
  lassign $entry number names
  set index [lsearch -exact $names $pready_name]
  if {$index >= 0} {
    set names [linsert $names [expr {$index + 1}] [$owner_flop getName]]
  }
  if {[llength $names] > $::env(SCAN_CHAIN_MAX)} {
    error "eco_apb_drop: chain $number has [llength $names] flops"
  }
  puts $output "chain $number [llength $names] flops"
  foreach name $names {
    puts $output "  $name"
  }
}
close $output
puts "eco_apb_drop: owner flop stitched into chain $chain_number after $pready_name"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set destroyed 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_apb_drop: [llength $new_cells] cells added, wires of $destroyed released nets destroyed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Hold repair on global routes
# ----------------------------------------------------------------------------

# The new gates take apb_psel and apb_penable from the port side, so their
# paths into the response flops can be shorter than the released ones.
# Repair may insert and size the ECO's own cells alone, with the top's
# 20 ps of hold margin.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [lsearch -exact $new_cells $driver] < 0} {
    $net setDoNotTouch 1
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
puts "eco_apb_drop: hold repair on global routes added [expr {[llength [$block getInsts]] - $before}] cells"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect

# Hold and setup of every path through the new cells, for the record
report_checks -path_delay min -through [get_pins eco_apb_*/*] -format end -group_path_count 10
report_checks -path_delay max -through [get_pins eco_apb_*/*] -format end -group_path_count 10
report_checks -path_delay min -to [get_pins {u_apb_slave.owner$_SDFF_PN0_/*}] -digits 1

# Every net at a new cell needs guides, or the router leaves it open.
set unguided {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
if {[llength $unguided]} {
  error "eco_apb_drop: [llength [lsort -unique $unguided]] nets without guides: [lrange [lsort -unique $unguided] 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
