# ============================================================================
# eco_apb_drop.tcl  Acknowledge owner added to the control port's slave
# ============================================================================

# Every start cell keeps its master, place and orientation. The slave's
# three response flops take the acknowledge through one NAND2 of the live
# reset and the acknowledge event. The event now reaches that NAND2
# through an AND3 with the new owner flop and the access phase, so that an
# acknowledge completes only the access that sent its request and is still
# presented. The owner flop sits on the response flops' clock net and scan
# enable, and joins their chain after apb_pready's flop. Flops drive QN
# only, so the owner is carried inverted.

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
  lassign [free_site $master $x $y] site_x site_y orient crossing
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  puts [format "eco_apb_drop: %s at (%.3f, %.3f) um, %s, crossed by %d routed nets" $name \
          [expr {double($site_x) / $::dbu}] [expr {double($site_y) / $::dbu}] $orient $crossing]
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
# Sites of the new cells
# ----------------------------------------------------------------------------

# The router leaves in place the wires that cross a new cell unless it is
# told to route their nets again: placed where the spine's M2 was in use,
# the new cells kept 15 to 24 shorts with such wires through every round.
# Each new cell therefore takes, within ECO_SITE_REACH_UM of its place,
# the free stretch of a spine row that the fewest routed nets cross on M1,
# M2 or V1, and of those the nearest. The owner logic goes near
# apb_pready's flop and the response gates near the response NAND2. The
# nets that cross a chosen stretch lose their wires, so that the router
# routes them again around the cell.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_SITE_REACH_UM) * $dbu)}]
lassign [lmap value $::env(TOP_SPINE_CELLS) {expr {round($value * $dbu)}}] cells_y0 cells_y1
lassign [$pready_flop getLocation] pready_x pready_y
lassign [$response_gate getLocation] gate_x gate_y
set area_x0 [expr {min($pready_x, $gate_x) - $reach}]
set area_x1 [expr {max($pready_x, $gate_x) + $reach}]
set area_y0 [expr {max($cells_y0, min($pready_y, $gate_y) - $reach)}]
set area_y1 [expr {min($cells_y1, max($pready_y, $gate_y) + $reach)}]

# Rows of the area, each with the intervals that cells take and those that
# wires cross
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $area_y0 && [$box yMax] <= $area_y1 && [$box xMax] > $area_x0 && [$box xMin] < $area_x1} {
    lappend rows $row
  }
}
if {![llength $rows]} {
  error "eco_apb_drop: no row between [expr {double($area_y0) / $dbu}] and [expr {double($area_y1) / $dbu}] um"
}
set taken   [dict create]
set crossed [dict create]
proc rows_over {y0 y1} {
  set found {}
  foreach row $::rows {
    set box [$row getBBox]
    if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
      lappend found $row
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1} {
    continue
  }
  foreach row [rows_over [$box yMin] [$box yMax]] {
    dict lappend taken $row [list [$box xMin] [$box xMax]]
  }
}
set wire_shapes 0
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      if {[[$shape cget -layer] getName] ni {M1 M2 V1}} {
        continue
      }
      set box [$shape cget -shape]
      if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1} {
        continue
      }
      foreach row [rows_over [$box yMin] [$box yMax]] {
        dict lappend crossed $row [list [$box xMin] [$box xMax] $net]
        incr wire_shapes
      }
    }
  }
}
puts "eco_apb_drop: [llength $rows] rows searched, $wire_shapes wire shapes over them"

# Nets whose wires cross x0 to x1 in a row
proc crossing_nets {row x0 x1} {
  set nets {}
  if {[dict exists $::crossed $row]} {
    foreach interval [dict get $::crossed $row] {
      lassign $interval a b net
      if {$b > $x0 && $a < $x1 && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# The site for a master near (x, y): the stretches free of cells are tried
# at the site nearest (x, y) and at the first site past each wire that
# crosses them.
set freed_nets {}
proc free_site {master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set best ""
  foreach row $::rows {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set origin [$box xMin]
    set cursor [expr {max($origin, $::area_x0)}]
    set end    [expr {min([$box xMax], $::area_x1)}]
    set intervals [lsort -integer -index 0 [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]]
    lappend intervals [list $end $end]
    set wires [expr {[dict exists $::crossed $row] ? [dict get $::crossed $row] : {}}]
    foreach interval $intervals {
      lassign $interval x0 x1
      set x0 [expr {min($x0, $end)}]
      set first [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
      set last  [expr {$origin + (($x0 - $width - $origin) / $site) * $site}]
      if {$last >= $first} {
        set candidates [list [expr {$origin + ((min(max($x - $width / 2, $first), $last) - $origin) / $site) * $site}]]
        foreach wire $wires {
          set after [expr {$origin + (([lindex $wire 1] - $origin + $site - 1) / $site) * $site}]
          if {$after >= $first && $after <= $last} {
            lappend candidates $after
          }
        }
        foreach at $candidates {
          set count [llength [crossing_nets $row $at [expr {$at + $width}]]]
          set distance [expr {abs($at + $width / 2 - $x) + abs([$box yMin] - $y)}]
          if {$best eq "" || $count < [lindex $best 0] ||
              ($count == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $count $distance $row $at]
          }
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  if {$best eq ""} {
    error "eco_apb_drop: no free stretch for $master_name within reach"
  }
  lassign $best count distance row at
  dict lappend ::taken $row [list $at [expr {$at + $width}]]
  foreach net [crossing_nets $row $at [expr {$at + $width}]] {
    if {[lsearch -exact $::freed_nets $net] < 0} {
      lappend ::freed_nets $net
    }
  }
  return [list $at [[$row getBBox] yMin] [$row getOrient] $count]
}

# ----------------------------------------------------------------------------
# Owner flop
# ----------------------------------------------------------------------------

# owner <= live and (start or (owner and presented and not apb_pready))
set owner_inverse  [new_net u_apb_slave.owner_inverse]
set owner_flop [add_cell SDFHx1_ASAP7_75t_L {u_apb_slave.owner$_SDFF_PN0_} $pready_x $pready_y \
                  [list QN $owner_inverse CLK [pin_net $pready_flop CLK] SE [pin_net $pready_flop SE]]]
lassign [$owner_flop getLocation] owner_x owner_y
set owner          [gate INVx1_ASAP7_75t_L eco_apb_owner          $owner_x $owner_y [list A $owner_inverse]]
set owner_next     [gate AO21x1_ASAP7_75t_L eco_apb_owner_keep    $owner_x $owner_y \
                      [list A1 $owner A2 $access_ready B $start]]
set owner_d        [gate AND2x2_ASAP7_75t_L eco_apb_owner_live    $owner_x $owner_y \
                      [list A $owner_next B $live]]
[$owner_flop findITerm D] connect $owner_d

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

# The new cells sit on free sites already: they join the spine's group,
# as legalization would have them, and the check confirms their sites.
prepare_legalization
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
set crossing 0
foreach net $freed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr crossing
    puts "eco_apb_drop: [$net getName] crossed a new cell and loses its wires"
  }
}
puts "eco_apb_drop: wires of $crossing nets that crossed the new cells destroyed"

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
