# ============================================================================
# pdn.tcl  Top power grid, M8 and M9 mesh down to rails and tiles
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

lassign $::env(TOP_TILE_SIZE) tile_width tile_height
set columns   $::env(TOP_TILE_COLUMNS)
set die_width [expr {[$die dx] / double($dbu)}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid: rails, M7 straps, M8 and M9 mesh
# ----------------------------------------------------------------------------

# The M9 straps are the top's supply pins, where the micro-bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# M2 doubles the rails. On M1 alone the rails between two M7 straps lost
# 8.5 mV at the spine's clock buffers (top run 3).
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M7 pitch is an eighth of the column pitch, with one strap pair centred
# in every channel between columns, because the rows there are cut off from
# the spine by the tiles. pdngen takes each offset as the centre of the first
# strap.
set m7_width     0.544
set m7_spacing   1.0
set m7_pair      [expr {2 * $m7_width + $m7_spacing}]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set m7_pitch     [expr {$column_pitch / 8.0}]
set array_west   [lindex $columns 0]
set array_east   [expr {[lindex $columns end] + $tile_width}]
set channel_centre [expr {([lindex $columns 0] + $tile_width + [lindex $columns 1]) / 2.0}]
set m7_first [expr {$channel_centre - floor(($channel_centre - $array_west - $m7_pair / 2.0) / $m7_pitch) * $m7_pitch}]
set m7_pairs [expr {int(floor(($array_east - $m7_pair / 2.0 - $m7_first) / $m7_pitch)) + 1}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {$m7_first - $m7_pair / 2.0 + $m7_width / 2.0}] \
  -number_of_straps $m7_pairs -extend_to_boundary

# The row pieces in the west and east edge strips beside the tiles get a
# narrow pair of their own.
set strip_width   0.288
set strip_spacing 0.5
set strip_pair    [expr {2 * $strip_width + $strip_spacing}]
set east_strip    [expr {$die_width - $array_east}]
foreach centre [list [expr {$array_west / 2.0}] [expr {$die_width - $east_strip / 2.0}]] {
  add_pdn_stripe -grid top -layer M7 -width $strip_width -spacing $strip_spacing \
    -pitch $die_width -offset [expr {$centre - $strip_pair / 2.0 + $strip_width / 2.0}] \
    -number_of_straps 1 -extend_to_boundary
}

# M8 and M9 are at the 2 um maximum width of the deck. With straps of
# 1.6 um every 25 um a net, the array's 18 bumps a rail gave 2.5% (VDD) and
# 2.9% (VSS), most of it along M8 and the M9 landings beside each bump.
set mesh_width $::env(TOP_MESH_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 3.0 -pitch 10.0 -offset 5.0 \
  -extend_to_boundary

# The micro-bumps sit on a checkerboard, so each bump column holds both
# nets and gets short M9 landings of its own (bump_landings.tcl). Full M9
# straps run only in the gaps between bump columns, four a gap with the
# nets alternating, clear of the pads.
lassign $::env(TOP_BUMP_ARRAY) bump_pitch bump_pad
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set first_gap    [expr {$die_width / 2.0 - $bump_columns * $bump_pitch / 2.0}]
set m9_pitch     5.0
foreach first [list [expr {$first_gap + $bump_pitch - 1.5 * $m9_pitch}] \
                    [expr {$first_gap + 0.5 * $m9_pitch}]] {
  add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$m9_pitch - $mesh_width}] \
    -pitch $bump_pitch -offset $first -starts_with POWER \
    -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}

# pdngen puts the V6 cuts of the stack 34 nm apart, under the 45 nm that the
# deck asks for, so the cut pitch is given.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default cut arrays between M8 and M9 fail the sign-off check of
# the GDS wires, so the cut pitch is given.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tile grid: M6 straps across each tile to its M5 supply straps
# ----------------------------------------------------------------------------

# The M6 straps keep clear of the tile's north and south edges, where its
# signal pins are.
set m6_width  0.288
set m6_pitch  5.4
set m6_margin 2.0
set m6_pairs  [expr {int(($tile_height - 2 * $m6_margin - $m6_pitch / 2.0 - $m6_width) / $m6_pitch) + 1}]
set m6_span   [expr {($m6_pairs - 1) * $m6_pitch + $m6_pitch / 2.0 + $m6_width}]
set m6_offset [expr {($tile_height - $m6_span + $m6_width) / 2.0}]

define_pdn_grid -name tile -macro -cells vre_tile -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid tile -layer M6 -width $m6_width \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_pairs

add_pdn_connect -grid tile -layers {M5 M6}

# pdngen puts the M6 to M7 cuts 34 nm apart, under the 45 nm that the deck
# asks for, so the cut pitch is given.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
