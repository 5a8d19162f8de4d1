# ============================================================================
# picture.tcl  Layout picture of the placed or routed top
# ============================================================================

read_db $::env(PICTURE_ODB)

# The layers to leave out are given by the caller. The placed top hides the
# rails and the M6 to M9 grid, which would cover the cells and the tiles,
# and the routed top hides only the rails and the M8 and M9 mesh.
set hidden {}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_FILE)

if {![file exists $::env(PICTURE_FILE)]} {
  error "picture: no image written to $::env(PICTURE_FILE)"
}
