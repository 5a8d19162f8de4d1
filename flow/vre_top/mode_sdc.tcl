# ============================================================================
# mode_sdc.tcl  One mode's sign-off constraints written out whole
# ============================================================================

read_db $::env(MODE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(MODE_SPEF)

# The port budgets take their reference pin at the mean clock arrival only
# once the tree counts as built, as in the sign-off sessions.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $::env(MODE_OUTPUT)
