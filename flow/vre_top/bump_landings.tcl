# ============================================================================
# bump_landings.tcl  M9 landings under the micro-bump array
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]

lassign $::env(TOP_BUMP_ARRAY) bump_pitch bump_pad
set landing_width $::env(TOP_MESH_WIDTH)
set landing_gap   2.0

# A landing is five strips side by side, because the deck allows no M9
# wider than 2 um.
set strips       5
set strip_pitch  3.2

# ----------------------------------------------------------------------------
# Bump sites: centred on the die, VDD where column plus row is even
# ----------------------------------------------------------------------------

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns    [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows       [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_x    [expr {$die_width / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set first_y    [expr {$die_height / 2.0 - ($rows - 1) * $bump_pitch / 2.0}]

# ----------------------------------------------------------------------------
# Existing M8 straps and the M8 to M9 via of each net
# ----------------------------------------------------------------------------

# The strips have the straps' width, so the via that pdngen made for a
# strap crossing fits every strip crossing too.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_rows($net_name) {}
  set landing_via($net_name) ""
  foreach swire [$net getSWires] {
    set supply_wire($net_name) $swire
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M8"
            && [[$block_via getTopLayer] getName] eq "M9"} {
          set landing_via($net_name) $block_via
        }
      } elseif {[$box getTechLayer] eq $m8 && [$box getDX] > [$box getDY]} {
        lappend strap_rows($net_name) [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  if {$landing_via($net_name) eq ""} {
    utl::error FLW 1 "bump_landings.tcl: no M8 to M9 via on $net_name"
  }
  set supply_pin($net_name) [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
}

# ----------------------------------------------------------------------------
# One landing a bump, from midway to the next site on either side
# ----------------------------------------------------------------------------

set half_width [expr {round($landing_width * $dbu / 2.0)}]
set reach      [expr {round(($bump_pitch - $landing_gap) * $dbu / 2.0)}]
set landings   0
set cuts       0
for {set column 0} {$column < $columns} {incr column} {
  set centre_x [expr {$first_x + $column * $bump_pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {round(($first_y + $row * $bump_pitch) * $dbu)}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set y_low  [expr {max($y - $reach, [$die yMin])}]
    set y_high [expr {min($y + $reach, [$die yMax])}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set x [expr {round(($centre_x + ($strip - ($strips - 1) / 2.0) * $strip_pitch) * $dbu)}]
      odb::dbSBox_create $supply_wire($net_name) $m9 \
        [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high STRIPE
      odb::dbBox_create $supply_pin($net_name) $m9 \
        [expr {$x - $half_width}] $y_low [expr {$x + $half_width}] $y_high

      # A cut array wherever an M8 strap of the same net lies wholly under
      # the strip.
      foreach strap $strap_rows($net_name) {
        lassign $strap strap_low strap_high strap_west strap_east
        if {$strap_low >= $y_low && $strap_high <= $y_high
            && $strap_west <= $x - $half_width && $strap_east >= $x + $half_width} {
          odb::dbSBox_create $supply_wire($net_name) $landing_via($net_name) \
            $x [expr {($strap_low + $strap_high) / 2}] STRIPE
          incr cuts
        }
      }
    }
    incr landings
  }
}

# bump_sources.py reads the array back from the database.
odb::dbStringProperty_create $block bump_array \
  [format "%g %g %d %d %.4f %.4f" $bump_pitch $bump_pad $columns $rows $first_x $first_y]
puts "bump_landings.tcl: $columns x $rows bumps at $bump_pitch um, $landings landings on M9, $cuts via arrays to M8"
