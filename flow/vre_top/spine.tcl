# ============================================================================
# spine.tcl  Fence that holds the top's own logic in the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(TOP_SPINE) x0 y0 x1 y1
lassign $::env(TOP_SPINE_CELLS) cells_y0 cells_y1

# The fence covers the spine's cell rows. It is inclusive, so port buffers
# and repeaters added later stay free to sit in the channels and edge strips
# beside the tiles.
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($x0 * $dbu)}] [expr {round($cells_y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($cells_y1 * $dbu)}]
set group [odb::dbGroup_create $region spine]

set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  $group addInst $inst
  incr members
}
puts "spine: $members cells fenced to the rows from $cells_y0 to $cells_y1"

# ----------------------------------------------------------------------------
# Routing rows along the spine's edges
# ----------------------------------------------------------------------------

# The rows between the cell rows and each tile edge are cut back to the edge
# strips, so that no cell, tap or rail sits in the tracks left for routing.
# A piece of each row stays in the strips, because the legalizer numbers
# the rows as a grid and misplaces the fence by the rows of a missing band.
lassign $::env(TOP_TILE_SIZE) tile_width
set columns   $::env(TOP_TILE_COLUMNS)
set halo_x    $::env(MACRO_ROWS_HALO_X)
set strips    [list 0 [expr {[lindex $columns 0] - $halo_x}] \
                    [expr {[lindex $columns end] + $tile_width + $halo_x}] $x1]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  if {$bottom < $y0 - 1e-6 || $top > $y1 + 1e-6 || ($top > $cells_y0 + 1e-6 && $bottom < $cells_y1 - 1e-6)} {
    continue
  }
  set site   [$row getSite]
  set width  [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach {left right} $strips {
    set first [expr {int(ceil(($left * $dbu) / $width))}]
    set last  [expr {int(floor(($right * $dbu) / $width))}]
    if {$last > $first} {
      odb::dbRow_create $block ${name}_strip_$first $site [expr {$first * $width}] [$box yMin] \
        $orient HORIZONTAL [expr {$last - $first}] $width
    }
  }
  incr cut
}
puts "spine: $cut rows cut back to the edge strips for routing along the spine"
