# ============================================================================
# eco_late_pair.tcl  Late-pair status cells added to the released top
# ============================================================================

# Every start cell keeps its master, place and orientation. The change taps
# released nets through buffers of its own, adds 16 status flops with their
# set, clear and read logic, stitches the flops into one core chain and
# clocks them from a leaf buffer of their own. The nets that gained or lost
# a pin lose their wires, and global routing gives them and the new nets
# guides. Detailed routing follows in route_eco.tcl.
#
# Every flop of the released netlist drives QN, the inverse of its RTL
# register, so the logic below reads each tapped register as inverted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
source [file join [file dirname [info script]] legalize.tcl]

# Global routing follows every edit from here on, so that each new or
# changed net gets guides. Fill comes out first and returns after detailed
# routing.
remove_fillers
global_route -start_incremental

set block  [ord::get_db_block]
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set lanes  $::env(TILE_INSTANCES)

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_late_pair: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_late_pair: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_late_pair: net [$net getName] has no driving cell"
}

proc net_driver_or_null {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The output of a register's flop, which carries its inverse.
proc register_inverse {name} {
  return [pin_net [find_inst $name] QN]
}

set touched_nets {}
set new_cells {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_late_pair: net $name exists"
  }
  return $net
}

# A cell whose pins are given as a list of pin and net pairs.
proc add_cell {master name x y connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco_late_pair: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco_late_pair: cell $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched_nets $net] < 0} {
      lappend ::touched_nets $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# A gate drives a new net named after it. The names differ, since a net
# that has a cell's name makes its SPEF nodes read as that cell's pins.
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

# A buffer of its own on a released net, placed beside the net's driver,
# so that the released net gains exactly one input pin.
proc tap {net name master} {
  lassign [[[net_driver $net] getInst] getLocation] x y
  return [gate $master $name $x $y [list A $net]]
}

proc microns {x y} {
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# ----------------------------------------------------------------------------
# Place of the status logic
# ----------------------------------------------------------------------------

# In the spine between the address flops and the clock leaf of the status
# registers, near the middle of the die, so that no lane tap runs more than
# about 150 um along the spine.
lassign [microns 165.0 145.0] centre_x centre_y

# ----------------------------------------------------------------------------
# Taps on released nets
# ----------------------------------------------------------------------------

# Lane k is tapped where its port buffer drives the tile's pin.
set lane_taps {}
for {set k 0} {$k < $lanes} {incr k} {
  set tile [find_inst "g_lane\\\[$k\\\].u_tile"]
  set tile_net [pin_net $tile lane_valid]
  set port_buffer [[net_driver $tile_net] getInst]
  if {![is_buffer $port_buffer]} {
    error "eco_late_pair: lane_valid\[$k\] reaches its tile from [$port_buffer getName]"
  }
  lappend lane_taps [tap $tile_net eco_late_lane_tap_$k BUFx4f_ASAP7_75t_L]
}

set busy_inverse       [tap [register_inverse {u_busy.busy$_SDFF_PN1_}] eco_late_busy_tap BUFx2_ASAP7_75t_L]
set frozen_inverse     [tap [register_inverse {u_port_registers.frozen$_DFF_P_}] eco_late_frozen_tap BUFx2_ASAP7_75t_L]
set tile_reset_inverse [tap [register_inverse {u_busy.tile_reset$_DFF_P_}] eco_late_tile_reset_tap BUFx2_ASAP7_75t_L]
set write_inverse      [tap [register_inverse {u_apb_core_port.access_write$_DFF_P_}] eco_late_write_tap BUFx2_ASAP7_75t_L]
set info_hit_inverse   [tap [register_inverse {u_status.info_hit$_DFF_P_}] eco_late_info_hit_tap BUFx2_ASAP7_75t_L]

set address_inverse {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_inverse [tap [register_inverse "u_apb_core_port.access_address\\\[$bit\\\]\$_DFF_P_"] \
    eco_late_address_tap_$bit BUFx2_ASAP7_75t_L]
}

set data_inverse {}
for {set k 0} {$k < $lanes} {incr k} {
  lappend data_inverse [tap [register_inverse "u_apb_core_port.access_write_data\\\[$k\\\]\$_DFF_P_"] \
    eco_late_data_tap_$k BUFx2_ASAP7_75t_L]
}

# The access strobe is the enable of the response clock gate.
set response_gate [find_inst u_apb_core_port.u_response_gate.icg]
set access [tap [pin_net $response_gate ENA] eco_late_access_tap BUFx2_ASAP7_75t_L]

# The core reset enters every tile through the same buffer tree from the
# reset synchronizer. The tap takes the branch of that tree whose driver
# lies nearest the status logic.
set reset_root ""
set reset_branch ""
set reset_distance 0
for {set k 0} {$k < $lanes} {incr k} {
  set net [pin_net [find_inst "g_lane\\\[$k\\\].u_tile"] rst_core]
  while 1 {
    set driver [[net_driver $net] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$reset_branch eq "" || $distance < $reset_distance} {
      set reset_branch $net
      set reset_distance $distance
    }
    if {![is_buffer $driver]} {
      break
    }
    set net [pin_net $driver A]
  }
  if {$reset_root ne "" && $net ne $reset_root} {
    error "eco_late_pair: the tiles' resets come from [$reset_root getName] and [$net getName]"
  }
  set reset_root $net
}
set reset [tap $reset_branch eco_late_reset_tap BUFx4f_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Decode and window
# ----------------------------------------------------------------------------

# LATE_PAIR sits at word address 4: bit 2 set, bits 9:3, 1 and 0 clear.
lassign $address_inverse a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set low_clear    [gate AND4x1_ASAP7_75t_L eco_late_decode_low  $centre_x $centre_y [list A $a0 B $a1 C $a3 D $a4]]
set high_clear   [gate AND4x1_ASAP7_75t_L eco_late_decode_high $centre_x $centre_y [list A $a5 B $a6 C $a7 D $a8]]
set miss         [gate NAND3x1_ASAP7_75t_L eco_late_decode_miss $centre_x $centre_y [list A $low_clear B $high_clear C $a9]]
set hit          [gate NOR2x1_ASAP7_75t_L eco_late_hit          $centre_x $centre_y [list A $miss B $a2]]
set hit_inverse  [gate OR2x2_ASAP7_75t_L  eco_late_hit_inverse  $centre_x $centre_y [list A $miss B $a2]]

# Read enable: not in reset and not a write. Clear strobe: a write access.
# The reset tap and the enables each drive all 16 bits, hence the larger
# cells: with one of the smallest, the read path missed setup by 7.0 ps at
# SS on extracted wires.
set reset_inverse   [gate INVx1_ASAP7_75t_L  eco_late_reset_inverse $centre_x $centre_y [list A $reset]]
set read_blocked    [gate NAND2x1_ASAP7_75t_L eco_late_read_blocked $centre_x $centre_y [list A $reset_inverse B $write_inverse]]
set read_inverse    [gate OR2x4_ASAP7_75t_L  eco_late_read_inverse  $centre_x $centre_y [list A $hit_inverse B $read_blocked]]
set access_hit      [gate NAND2x1_ASAP7_75t_L eco_late_access_hit   $centre_x $centre_y [list A $access B $hit]]
set clear_inverse   [gate OR2x4_ASAP7_75t_L  eco_late_clear_inverse $centre_x $centre_y [list A $access_hit B $write_inverse]]

# busy high from an end-of-step command, with the lanes free: busy is also
# high through a core reset and on the edge after it, while tile_reset is.
set free            [gate NAND2x1_ASAP7_75t_L eco_late_free   $centre_x $centre_y [list A $frozen_inverse B $tile_reset_inverse]]
set window          [gate NOR2x2_ASAP7_75t_L  eco_late_window $centre_x $centre_y [list A $busy_inverse B $free]]

# ----------------------------------------------------------------------------
# Status flops
# ----------------------------------------------------------------------------

# A scan enable branch of the status registers feeds the new flops.
set scan_enable [tap [pin_net [find_inst {u_status.info_hit$_DFF_P_}] SE] eco_late_scan_enable_tap BUFx4f_ASAP7_75t_L]

set flops {}
set flop_inverse {}
for {set k 0} {$k < $lanes} {incr k} {
  set name "u_status.late_pair\\\[$k\\\]\$_SDFF_PN0_"

  # set when the lane's pair is taken in the window; kept unless cleared
  set set_inverse  [gate NAND2x1_ASAP7_75t_L eco_late_set_$k   $centre_x $centre_y [list A [lindex $lane_taps $k] B $window]]
  set clear        [gate NOR2x1_ASAP7_75t_L  eco_late_clear_$k $centre_x $centre_y [list A [lindex $data_inverse $k] B $clear_inverse]]
  set state        [new_net "u_status.late_pair_inverse_$k"]
  set keep_inverse [gate OR2x2_ASAP7_75t_L   eco_late_keep_$k  $centre_x $centre_y [list A $state B $clear]]
  set next         [gate AOI21x1_ASAP7_75t_L eco_late_next_$k  $centre_x $centre_y \
                     [list A1 $set_inverse A2 $keep_inverse B $reset]]

  lappend flops [add_cell SDFHx1_ASAP7_75t_L $name $centre_x $centre_y \
                   [list D $next QN $state SE $scan_enable]]
  lappend flop_inverse $state
}

# ----------------------------------------------------------------------------
# Read data and response
# ----------------------------------------------------------------------------

# Each response flop takes the released read term ORed with the new one.
proc or_into_pin {inst pin term name} {
  set old [pin_net $inst $pin]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  lappend ::touched_nets $old
  lassign [$inst getLocation] x y
  set output [gate OR2x2_ASAP7_75t_L $name $x $y [list A $old B $term]]
  $iterm connect $output
}

for {set k 0} {$k < $lanes} {incr k} {
  set read [gate NOR2x1_ASAP7_75t_L eco_late_read_$k $centre_x $centre_y \
              [list A [lindex $flop_inverse $k] B $read_inverse]]
  or_into_pin [find_inst "u_apb_core_port.response_read_data\\\[$k\\\]\$_DFF_P_"] D $read eco_late_read_or_$k
}

# INFO reads the revision, 1, in bit 16.
set revision [gate NOR2x1_ASAP7_75t_L eco_late_revision $centre_x $centre_y [list A $info_hit_inverse B $read_blocked]]
or_into_pin [find_inst "u_apb_core_port.response_read_data\\\[16\\\]\$_DFF_P_"] D $revision eco_late_revision_or

# An access to LATE_PAIR is mapped, so its error is only the core reset.
set error_cell [find_inst {u_apb_core_port.response_error$_DFF_P_}]
set error_old  [pin_net $error_cell D]
set mapped_inverse [gate OR2x2_ASAP7_75t_L eco_late_mapped_inverse $centre_x $centre_y [list A $reset B $hit_inverse]]
[$error_cell findITerm D] disconnect
lappend touched_nets $error_old
lassign [$error_cell getLocation] x y
[$error_cell findITerm D] connect [gate AND2x2_ASAP7_75t_L eco_late_error_and $x $y [list A $error_old B $mapped_inverse]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The new flops end paths from lane_valid, so sign-off holds their clock
# within 5% of the period of the port registers' mean arrival (438.8 ps at
# SS, 269.8 ps at FF in top run 10). The spine's existing leaves span 387 to
# 510 ps at SS, so the flops get a leaf buffer of their own, a twin of the
# status registers' leaf driver on the same branch of the register tree
# (460.4 ps at SS, 273.1 ps at FF at that leaf's flops in top run 10).
set leaf_twin [[net_driver [pin_net [find_inst {u_status.info_hit$_DFF_P_}] CLK]] getInst]
set leaf_parent [pin_net $leaf_twin A]
set leaf [add_cell [[$leaf_twin getMaster] getName] eco_late_clock_leaf $centre_x $centre_y \
            [list A $leaf_parent]]
set leaf_net [new_net eco_late_clock_leaf_out]
[$leaf findITerm Y] connect $leaf_net
$leaf_net setSigType CLOCK
foreach flop $flops {
  [$flop findITerm CLK] connect $leaf_net
}
puts "eco_late_pair: clock leaf beside [$leaf_twin getName] on [$leaf_parent getName]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops go between two neighbours of a core chain, where the first
# drives the second's scan input directly, at the pair nearest the status
# logic. A synchronizer's first stage keeps its only load.
set chains [open $::env(ECO_CHAINS_IN)]
set report {}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) flops$} $line -> number count]} {
    lappend report [list $number {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset report end 1 [concat [lindex $report end 1] [list $name]]
  } else {
    error "eco_late_pair: unparsed chain line '$line'"
  }
}
close $chains

set best ""
set best_distance 0
foreach entry $report {
  lassign $entry number names
  if {$number >= 4 * $lanes + 7} {
    continue
  }
  for {set index 0} {$index + 1 < [llength $names]} {incr index} {
    set name [lindex $names $index]
    set first [find_inst $name]
    set second [find_inst [lindex $names [expr {$index + 1}]]]
    if {[string match *first_stage* $name] || [pin_net $second SI] ne [pin_net $first QN]} {
      continue
    }
    lassign [$first getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $number $name $second]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "eco_late_pair: no pair of chain neighbours joined directly"
}
lassign $best chain_number after_name following

# The chain enters and leaves the new flops through delay cells placed at
# the released flops, because the new leaf is clocked up to a few tens of
# picoseconds away from theirs, and the flow's hold repair cannot buffer
# the released flop's pin.
set after [find_inst $after_name]
lassign [$after getLocation] x y
set previous [gate HB4xp67_ASAP7_75t_L eco_late_scan_in_hold $x $y [list A [pin_net $after QN]]]
foreach flop $flops {
  [$flop findITerm SI] connect $previous
  set previous [pin_net $flop QN]
}
lappend touched_nets [pin_net $following SI]
[$following findITerm SI] disconnect
lassign [$following getLocation] x y
[$following findITerm SI] connect [gate HB4xp67_ASAP7_75t_L eco_late_scan_out_hold $x $y [list A $previous]]

set output [open $::env(ECO_CHAINS_OUT) w]
foreach entry $report {
  lassign $entry number names
  set index [lsearch -exact $names $after_name]
  if {$index >= 0} {
    set names [linsert $names [expr {$index + 1}] {*}[lmap flop $flops {$flop getName}]]
  }
  if {[llength $names] > $::env(SCAN_CHAIN_MAX)} {
    error "eco_late_pair: chain $number has [llength $names] flops"
  }
  puts $output "chain $number [llength $names] flops"
  foreach name $names {
    puts $output "  $name"
  }
}
close $output
puts "eco_late_pair: 16 flops stitched into chain $chain_number after $after_name"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every start cell is locked, and the legalizer places the new cells on the
# nearest free sites, those in the spine inside its fence (legalize.tcl).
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

# A released net that gained or lost a pin loses its wires and is routed
# again with the new nets.
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_late_pair: [llength $new_cells] cells added, wires of $destroyed released nets destroyed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The lane taps cross up to 250 um, and repair on the routed wires buffered
# five of them (slew, and setup down to -87.8 ps at SS). A second detailed
# route after that left 128 router markers, so the new nets are repaired
# here, on their global routes, before the only full detailed route. The
# setup margin of 40 ps covers the estimate, which read a path 30 ps better
# than its extracted wires did. Every start cell and released net is held,
# so repair inserts and sizes the ECO's own cells alone.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [net_driver_or_null $net]
  if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] < 0} {
    $net setDoNotTouch 1
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap
puts "eco_late_pair: repair on global routes added [expr {[llength [$block getInsts]] - $before}] cells"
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
global_connect

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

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
  error "eco_late_pair: [llength [lsort -unique $unguided]] nets without guides: [lrange [lsort -unique $unguided] 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
