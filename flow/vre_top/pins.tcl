# ============================================================================
# pins.tcl  Top pins: lanes north and south, the rest west and east
# ============================================================================

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block tech dbu pin_width pin_length side_tracks spine_y0 spine_y1

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pin_width  0.024
set pin_length 0.192

set tile_width [lindex $::env(TOP_TILE_SIZE) 0]
set columns    $::env(TOP_TILE_COLUMNS)
lassign $::env(TOP_SPINE) - spine_y0 - spine_y1

proc track_list {layer axis low high} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks {}
  foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {double($track) / $dbu}]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  return $tracks
}

proc compare_bits {left right} {
  set left_bit  [expr {[regexp {\[(\d+)\]$} $left -> bit] ? $bit : -1}]
  set right_bit [expr {[regexp {\[(\d+)\]$} $right -> bit] ? $bit : -1}]
  return [expr {$left_bit - $right_bit}]
}

proc bit_order {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return [lsort -command compare_bits $names]
}

# ----------------------------------------------------------------------------
# North and south edges: each lane over the half of its tile's column
# ----------------------------------------------------------------------------

# Lanes 2c and 2c+1 enter north over column c and lanes 8+2c and 9+2c south,
# the even lane in the west half. Within a lane the pins follow the x order
# of the tile pins that they drive, so that no two lane wires cross.
set lane_ports [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vre_tile"} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "pins: no lane index in [$inst getName]"
  }
  set order {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match lane_* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [[$iterm getMTerm] getBBox]
      lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
  }
  dict set lane_ports $lane [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}
if {[dict size $lane_ports] != $::env(TILE_INSTANCES)} {
  error "pins: found [dict size $lane_ports] tiles, expected $::env(TILE_INSTANCES)"
}

set north [expr {[$die yMax] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu)}]
set half_width [expr {$tile_width / 2.0}]

dict for {lane ports} $lane_ports {
  set column [expr {($lane % 8) / 2}]
  set west   [expr {[lindex $columns $column] + ($lane % 2) * $half_width}]
  set tracks [track_list M5 x [expr {$west + 0.5}] [expr {$west + $half_width - 0.5}]]
  set step   [expr {[llength $tracks] / [llength $ports]}]
  if {$step < 1} {
    error "pins: lane $lane has [llength $ports] pins for [llength $tracks] tracks"
  }
  set first [expr {([llength $tracks] - $step * [llength $ports]) / 2}]
  set y [expr {$lane < 8 ? $north : $south}]
  set index 0
  foreach port $ports {
    set x [lindex $tracks [expr {$first + $index * $step}]]
    place_pin -pin_name $port -layer M5 -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# West and east edges: ports around the middle of the spine, on M4 and M6
# ----------------------------------------------------------------------------

set middle [expr {($spine_y0 + $spine_y1) / 2.0}]

# The tracks of each side layer, with the index of the one nearest the
# middle of the spine.
set side_tracks [dict create]
foreach layer {M4 M6} {
  set tracks [track_list $layer y [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set centre 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $middle) < abs([lindex $tracks $centre] - $middle)} {
      set centre $index
    }
  }
  dict set side_tracks $layer [list $tracks $centre]
}

# Tracks of a layer between its middle track and one edge of the spine.
proc spine_tracks {layer edge} {
  global side_tracks
  lassign [dict get $side_tracks $layer] tracks centre
  set count 0
  set step [expr {$edge > [lindex $tracks $centre] ? 1 : -1}]
  for {set index [expr {$centre + $step}]} {$index >= 0 && $index < [llength $tracks]} {incr index $step} {
    set y [lindex $tracks $index]
    if {($step > 0 && $y > $edge) || ($step < 0 && $y < $edge)} {
      break
    }
    incr count
  }
  return $count
}

# Pins of one layer outwards from its middle track, every second track when
# the spine has room for it, so that each pin has room for its via.
proc place_layer {layer x north south} {
  global side_tracks spine_y0 spine_y1 tech dbu pin_length
  lassign [dict get $side_tracks $layer] tracks centre
  set room [expr {min([spine_tracks $layer $spine_y1], [spine_tracks $layer $spine_y0])}]
  set longest [expr {max([llength $north], [llength $south])}]
  if {$longest > $room} {
    error "pins: $longest pins on $layer do not fit beside the spine"
  }
  set pitch [expr {2 * $longest <= $room ? 2 : 1}]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  foreach names [list $north $south] step [list $pitch -$pitch] {
    set index $centre
    foreach name $names {
      incr index $step
      place_pin -pin_name $name -layer $layer -location [list $x [lindex $tracks $index]] \
        -pin_size [list $pin_length $width] -force_to_die_boundary
    }
  }
}

# One pin on the middle M4 track, then the others outwards to the north and
# to the south in the order given, alternately on M4 and M6. Beside a tile
# only M6 runs east and west, so every pin stays beside the spine, and the
# pins on M6 reach the spine's upper tracks without a via stack at the edge.
proc place_side {x middle north south} {
  global side_tracks pin_width pin_length
  lassign [dict get $side_tracks M4] tracks centre
  place_pin -pin_name $middle -layer M4 -location [list $x [lindex $tracks $centre]] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  set layers [dict create M4 {{} {}} M6 {{} {}}]
  foreach names [list $north $south] side {0 1} {
    set index 0
    foreach name $names {
      set layer [expr {$index % 2 ? "M6" : "M4"}]
      set lists [dict get $layers $layer]
      lset lists $side [concat [lindex $lists $side] [list $name]]
      dict set layers $layer $lists
      incr index
    }
  }
  dict for {layer lists} $layers {
    place_layer $layer $x {*}$lists
  }
}

place_side [expr {[$die xMin] / double($dbu)}] clk_core \
  [concat rst_core_n stall bcast_valid bcast_eos [bit_order {bcast_pos*}] \
     rst_apb_n apb_psel apb_penable apb_pwrite [bit_order {apb_paddr*}] [bit_order {apb_pwdata*}]] \
  [concat clk_apb busy res_ready res_valid [bit_order {res_tag*}] [bit_order {res_data*}] \
     apb_pready apb_pslverr [bit_order {apb_prdata*}]]

place_side [expr {[$die xMax] / double($dbu)}] scan_en \
  [concat test_mode [bit_order {scan_in*}]] \
  [bit_order {scan_out*}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}
