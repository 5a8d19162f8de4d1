# ============================================================================
# top_views.tcl  Top Liberty view for one corner, and its LEF
# ============================================================================

set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Top database, one corner of the platform and of the tile
# ----------------------------------------------------------------------------

# Only one corner is loaded, because with several the fast view gets the
# slow corner's clock-to-output.
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "top_views: unknown corner $corner"
}

read_db $::env(VIEW_ODB)
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_liberty $::env(VIEW_TILE_LIB)

read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set library vre_top_[dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name $library $::env(VIEW_LIB)
puts "top_views: $library from [file tail $::env(VIEW_ODB)] with [file tail $::env(VIEW_SPEF)]"

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
