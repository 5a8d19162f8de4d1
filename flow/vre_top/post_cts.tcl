# ============================================================================
# post_cts.tcl  Trunk, clock balance, scan chains and timing repair
# ============================================================================

set scripts [file dirname [info script]]
source [file join $scripts clock_arrivals.tcl]

# ----------------------------------------------------------------------------
# Trunk to the tiles
# ----------------------------------------------------------------------------

source [file join $scripts clock_trunk.tcl]
detailed_placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tile flops at SS, through the slow view
# ----------------------------------------------------------------------------

set tile_pins   [tile_clock_pins]
set view_min    [view_tree_path $::env(TILE_LIB_SLOW) min]
set view_max    [view_tree_path $::env(TILE_LIB_SLOW) max]
set view_middle [expr {($view_min + $view_max) / 2.0}]
set window      $::env(TOP_BALANCE_WINDOW)

proc tile_flop_mean {} {
  upvar tile_pins tile_pins view_middle view_middle
  estimate_parasitics -placement
  return [expr {[mean [arrivals $tile_pins]] + $view_middle}]
}

proc register_mean {} {
  estimate_parasitics -placement
  return [mean [arrivals [flop_clock_pins clk_core]]]
}

proc add_delay {cell targets} {
  global block dbu
  foreach target $targets {
    set location [[$block findInst $target] getLocation]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $target/A] \
      -location [lmap value $location {expr {$value / double($dbu)}}] -buffer_name clock_delay
  }
}

set delay_cell $::env(TOP_DELAY_CELL)
set leaf_cell  $::env(TOP_LEAF_CELL)
set rounds     $::env(TOP_DELAY_STAGES_MAX)

# ----------------------------------------------------------------------------
# Spread leaves of the register tree
# ----------------------------------------------------------------------------

# The tree builder ends the register tree, whose flops lie thinly along the
# whole spine, in leaves of up to 15 flops in sub-regions about 65 um wide.
# Top run 6 had three such leaves over 60 to 94 um, and 22 of their clock
# pins read 60 to 87.7 ps of slew at TT against sign-off's 60 ps. The flops
# of each leaf net are therefore taken in x order into groups no wider than
# TOP_LEAF_SPAN, and each group of a net that needs more than one gets a
# leaf buffer of its own at its centre, ahead of the balancing below.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [list $x $y]
}

set span_max [expr {round($::env(TOP_LEAF_SPAN) * $dbu)}]
set spread_nets 0
set split_buffers 0
set leaves [dict create]
foreach pin [flop_clock_pins clk_core] {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $leaves {
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin {*}[pin_location $pin]}]]
  set groups {}
  set group {}
  foreach entry $sorted {
    if {[llength $group] && [lindex $entry 1] - [lindex $group 0 1] > $span_max} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  incr spread_nets
  foreach group $groups {
    set x [mean [lmap entry $group {lindex $entry 1}]]
    set y [mean [lmap entry $group {lindex $entry 2}]]
    insert_buffer -buffer_cell $::env(TOP_LEAF_CELL) -load_pins [lmap entry $group {lindex $entry 0}] \
      -buffer_name clock_split -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr split_buffers
  }
}
puts "post_cts: $spread_nets leaf nets wider than $::env(TOP_LEAF_SPAN) um split by $split_buffers leaf buffers"

# ----------------------------------------------------------------------------
# Register tree root to the tile flops' mean
# ----------------------------------------------------------------------------

# The register tree is shallower than the tap and the tile's own tree, so
# buffers go in series ahead of its root until the mean arrival at the top's
# flops lies within the window below the tile flops' mean.
set target [tile_flop_mean]
set offset [expr {$target - [register_mean]}]
puts [format "post_cts: tile flops %+.1f ps from the top's flops before balancing" $offset]
set root_delays 0
while {$offset > $window && $root_delays < $rounds} {
  add_delay $delay_cell clock_registers
  incr root_delays
  set offset [expr {$target - [register_mean]}]
}

# ----------------------------------------------------------------------------
# Early leaves of the register tree
# ----------------------------------------------------------------------------

# The tree builder balances the gated branches to the ungated ones only
# roughly. Each leaf net whose flops arrive more than the window before the
# tile flops' mean gets one buffer ahead of its flops, in rounds, so that
# the top's flops close up from below. Late leaves keep their arrival.
set leaf_delays 0
for {set round 0} {$round < 3} {incr round} {
  set pins [flop_clock_pins clk_core]
  set leaves [dict create]
  foreach pin $pins arrival [arrivals $pins] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
  }
  set early {}
  dict for {net members} $leaves {
    if {$target - [mean [lmap member $members {lindex $member 1}]] > $window} {
      lappend early [lmap member $members {lindex $member 0}]
    }
  }
  if {![llength $early]} {
    break
  }
  foreach loads $early {
    set x 0.0
    set y 0.0
    foreach pin $loads {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell $leaf_cell -load_pins $loads -buffer_name clock_leaf \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  }
  incr leaf_delays [llength $early]
}

# ----------------------------------------------------------------------------
# Tiles to a later register tree
# ----------------------------------------------------------------------------

# If the top's flops now arrive later than the tile flops by more than the
# window, both halves of the trunk take buffers in series instead.
set offset [expr {[tile_flop_mean] - [register_mean]}]
set tile_delays 0
while {$offset < -$window && $tile_delays < 2 * $rounds} {
  add_delay $delay_cell {clock_half_west clock_half_east}
  incr tile_delays 2
  set offset [expr {[tile_flop_mean] - [register_mean]}]
}
puts [format "post_cts: tile flops %+.1f ps from the top's flops after %d root, %d leaf and %d tile delay buffers" \
  $offset $root_delays $leaf_delays $tile_delays]

# ----------------------------------------------------------------------------
# Whole tree to a given mean arrival
# ----------------------------------------------------------------------------

# A level that keeps another release's clock arrival at its port registers
# sets TOP_CLOCK_MEAN_MIN, the lowest mean arrival at the top's flops at SS
# that it accepts from the placement estimate, in ps. Delay buffers then go
# in series between the clock port and the trunk, which delays the top's
# flops and the tiles alike, until the estimate reaches it. Unset, the tree
# keeps the arrival that the balance above gives.
if {[env_var_exists_and_non_empty TOP_CLOCK_MEAN_MIN]} {
  set mean_min $::env(TOP_CLOCK_MEAN_MIN)
  set mean_before [register_mean]
  set trunk_delays 0
  while {[register_mean] < $mean_min && $trunk_delays < $rounds} {
    add_delay $delay_cell clock_trunk_west
    incr trunk_delays
  }
  if {[register_mean] < $mean_min} {
    error [format "post_cts: mean arrival at the top's flops %.1f ps after %d trunk delay buffers, below %.1f ps" \
      [register_mean] $trunk_delays $mean_min]
  }
  puts [format "post_cts: mean arrival at the top's flops %.1f ps, %.1f ps before %d trunk delay buffers (at least %.1f ps)" \
    [register_mean] $mean_before $trunk_delays $mean_min]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The new chain ends can run far to the test pins, so repair buffers them
# before the timing repair.
source [file join $scripts scan_stitch.tcl]
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The SDC's port delays count from the mean clock arrival, which exists only
# once the tree is built, so it is read again now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at SS and FF
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
