# ============================================================================
# write_start.tcl  Die, rows and pins of a released layout as DEF
# ============================================================================

# The 1.2 GHz grade keeps release 1.x's outline, pins and pin order. This
# writes them from the release's final database, with its taps and tiles
# but without its other cells, wires or grid, so that the grade can start
# from them without that release being rebuilt.
set source $::env(START_ODB)
set output $::env(START_DEF)
read_db $source
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Outline settings
# ----------------------------------------------------------------------------

# The floorplan settings that release 1.x derived from its synthesis are
# read back from the layout: the die and core, and at the top the tile
# origins, the spine between tile rows 2 and 3 and its cell rows, which
# are the spine rows that span the die (the others were cut back to the
# edge strips).
set die  [$block getDieArea]
set core [$block getCoreArea]
set lines [list \
  "export DIE_AREA  = [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]" \
  "export CORE_AREA = [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
if {[llength $tiles]} {
  set master [[lindex $tiles 0] getMaster]
  set columns {}
  set rows {}
  foreach inst $tiles {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    if {[lsearch -exact $columns $x] < 0} {
      lappend columns $x
    }
    if {[lsearch -exact $rows $y] < 0} {
      lappend rows $y
    }
  }
  set columns [lsort -integer $columns]
  set rows    [lsort -integer -decreasing $rows]
  if {[llength $columns] != 4 || [llength $rows] != 4} {
    error "write_start: tiles in [llength $columns] columns and [llength $rows] rows, expected 4 and 4"
  }
  set spine_bottom [expr {[lindex $rows 2] + [$master getHeight]}]
  set spine_top    [lindex $rows 1]
  set cells_bottom ""
  set cells_top    ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top || [$box dx] < [$die dx]} {
      continue
    }
    if {$cells_bottom eq "" || [$box yMin] < $cells_bottom} {
      set cells_bottom [$box yMin]
    }
    if {$cells_top eq "" || [$box yMax] > $cells_top} {
      set cells_top [$box yMax]
    }
  }
  if {$cells_bottom eq ""} {
    error "write_start: no spine row spans the die"
  }
  lappend lines \
    "export TOP_TILE_SIZE    = [um [$master getWidth]] [um [$master getHeight]]" \
    "export TOP_TILE_COLUMNS = [lmap x $columns {um $x}]" \
    "export TOP_TILE_ROWS    = [lmap y $rows {um $y}]" \
    "export TOP_SPINE        = [um [$die xMin]] [um $spine_bottom] [um [$die xMax]] [um $spine_top]" \
    "export TOP_SPINE_CELLS  = [um $cells_bottom] [um $cells_top]"
}

set handle [open $::env(START_MK) w]
puts $handle "# Written by flow/common/write_start.tcl from [file tail $source] of [$block getName]"
foreach line $lines {
  puts $handle $line
}
close $handle

# ----------------------------------------------------------------------------
# Cells, wires and grid removed
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
# The well taps and the hardened tiles stay: they are placed with the
# floorplan, and the start of a frozen check must hold some cell.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  $inst setDoNotTouch 0
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach blockage [$block getObstructions] {
  odb::dbObstruction_destroy $blockage
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Summary and DEF
# ----------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "write_start: pin [$bterm getName] is [$pin getPlacementStatus]"
    }
    incr pins
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "write_start: %s, die %.3f x %.3f um, core %.3f %.3f %.3f %.3f um, %d rows, %d pins, %d taps and tiles" \
  [$block getName] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] \
  [llength [$block getRows]] $pins $kept]
write_def $output

# The DEF says where it came from, since it is committed.
set handle [open $output]
set text [read $handle]
close $handle
set handle [open $output w]
puts $handle "# Written by flow/common/write_start.tcl from [file tail $source] of [$block getName]"
puts -nonewline $handle $text
close $handle
