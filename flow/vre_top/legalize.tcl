# ============================================================================
# legalize.tcl  New cells moved off the tiles and into the spine fence
# ============================================================================

# Repair puts repeaters along each net's route, and many routes cross a
# tile. The legalizer searches only 500 sites and 100 rows (27 um) around a
# cell, while a tile's centre lies 32 um from the nearest row, so a cell
# left there fails DPL-0036. Each cell over a tile is therefore moved to the
# nearest point outside the tile and its row halo.
proc move_off_tiles {block tiles} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      lassign $tile x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices [list \
        [list [expr {$x - $x0 + $width / 2}]  [expr {$x0 - $width}] [$box yMin]] \
        [list [expr {$x1 - $x + $width / 2}]  $x1 [$box yMin]] \
        [list [expr {$y - $y0 + $height / 2}] [$box xMin] [expr {$y0 - $height}]] \
        [list [expr {$y1 - $y + $height / 2}] [$box xMin] $y1]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] - left bottom
      $inst setLocation $left $bottom
      incr moved
      break
    }
  }
  return $moved
}

# The legalizer keeps cells outside a group away from its region, so a
# repeater or clock buffer that repair puts in the spine joins the spine's
# group, or it finds no row within reach.
#
# The side pins sit beside the spine, and the edge strips beside the tiles
# are only 2 um wide. Port and hold buffers that placement left there
# stacked up along the strip, and their wires overflowed it in global
# routing. A cell in a side strip within reach of the spine is therefore
# moved into the spine's band and joins it too.
proc join_spine {block tiles} {
  set group [$block findGroup spine]
  if {$group eq "NULL"} {
    error "legalize: no spine group"
  }
  set dbu [$block getDbUnitsPerMicron]
  set rows [lindex [[$group getRegion] getBoundaries] 0]
  lassign [lmap value $::env(TOP_SPINE) {expr {round($value * $dbu)}}] spine_x0 spine_y0 spine_x1 spine_y1
  set west [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 0}]]
  set east [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 2}]]
  set reach [expr {$spine_y1 - $spine_y0}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $spine_x0 || $x > $spine_x1} {
      continue
    }
    if {$y < $spine_y0 || $y > $spine_y1} {
      if {($x > $west && $x < $east) || $y < $spine_y0 - $reach || $y > $spine_y1 + $reach} {
        continue
      }
      set bottom [expr {min(max([$box yMin], [$rows yMin] + $height), [$rows yMax] - 2 * $height)}]
      $inst setLocation [$box xMin] $bottom
    }
    $group addInst $inst
    incr joined
  }
  return $joined
}

proc prepare_legalization {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $::env(TOP_ROW_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tiles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set moved  [move_off_tiles $block $tiles]
  set joined [join_spine $block $tiles]
  puts "legalize: $moved cells moved off the tiles, $joined new cells joined the spine"
}

# Every detailed_placement of the flow runs after these steps, including the
# ones that ORFS calls inside its own repair stages.
if {[info commands ::legalize_cells] eq ""} {
  rename ::detailed_placement ::legalize_cells
  proc ::detailed_placement {args} {
    prepare_legalization
    ::legalize_cells {*}$args
  }
}
