# ============================================================================
# clock_trunk.tcl  clk_core trunk, column branches and tile taps
# ============================================================================

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(TOP_SPINE) - spine_y0 - spine_y1
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $name"
  }
  return $master
}

proc centre_of {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer centred at (x, y) that takes the given loads from its input net
# onto a clock net named after it with the suffix _out. A net may not share
# its instance's name: Icarus rejects such a netlist, and OpenSTA drops the
# net's nodes from the SPEF (STA-1652).
proc add_buffer {name cell x y input loads} {
  global block dbu
  set master [master_of $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Tile clock pins by column
# ----------------------------------------------------------------------------

# pre_cts.tcl took the tile clock pins off clk_core, whose only loads are now
# the roots of the tree that the tree builder grew for the top's flops.
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_trunk: no clk_core port net"
}
set port_net [$port getNet]

set tile_pins {}
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "clock_trunk: [$inst getName]/clk_core is not free"
  }
  lappend tile_pins $iterm
  set x [format %.3f [lindex [centre_of $iterm] 0]]
  dict lappend columns $x $iterm
}
if {[llength $tile_pins] != $::env(TILE_INSTANCES)} {
  error "clock_trunk: [llength $tile_pins] tile clock pins, expected $::env(TILE_INSTANCES)"
}
set column_xs [lsort -real [dict keys $columns]]
set array_centre [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]

# ----------------------------------------------------------------------------
# Trunk along the spine
# ----------------------------------------------------------------------------

set trunk_cell  $::env(TOP_TRUNK_CELL)
set column_cell $::env(TOP_COLUMN_CELL)
set tap_cell    $::env(TOP_TAP_CELL)

# The register tree keeps its root at the west end, where the tree builder
# started it from the clock pin, and takes its own buffer off the trunk
# there. The delay that balances it to the tile flops goes ahead of that
# buffer.
set west_x [expr {[lindex [centre_of [lindex [$port getBPins] 0]] 0] + 1.5}]
set west_net [add_buffer clock_trunk_west $trunk_cell $west_x $spine_middle \
                $port_net [loads_of $port_net]]
set register_loads [loads_of $west_net]
add_buffer clock_registers $trunk_cell $west_x $spine_middle $west_net $register_loads
set centre_net [add_buffer clock_trunk_centre $trunk_cell $array_centre $spine_middle \
                  $west_net {}]

# ----------------------------------------------------------------------------
# Half, column and tap buffers
# ----------------------------------------------------------------------------

# The west and east halves of the array each take a branch from the centre,
# so that every column lies the same distance down the trunk.
set half_count [expr {[llength $column_xs] / 2}]
set halves [list west [lrange $column_xs 0 [expr {$half_count - 1}]] \
                 east [lrange $column_xs $half_count end]]
foreach {side xs} $halves {
  set half_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set half_net [add_buffer clock_half_$side $trunk_cell $half_x $spine_middle $centre_net {}]

  foreach x $xs {
    set column [lsearch $column_xs $x]
    set column_net [add_buffer clock_column_$column $column_cell $x $spine_middle $half_net {}]

    # Each tap sits just outside its tile, beside the clock pin.
    foreach pin [dict get $columns $x] {
      lassign [centre_of $pin] pin_x pin_y
      set tile_box [[$pin getInst] getBBox]
      set outward [expr {abs($pin_y * $dbu - [$tile_box yMin]) < abs($pin_y * $dbu - [$tile_box yMax]) ? -0.8 : 0.8}]
      set lane [regsub -all {\D} [[$pin getInst] getName] ""]
      add_buffer clock_tap_$lane $tap_cell $pin_x [expr {$pin_y + $outward}] $column_net [list $pin]
    }
  }
}

global_connect
puts "clock_trunk: [llength $tile_pins] tile clock pins on the trunk,\
      [llength $register_loads] register tree roots on clock_registers"
