# ============================================================================
# grt_parasitics.tcl  Estimated SPEF and netlist of a global-routed top
# ============================================================================

read_db $::env(ESTIMATE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)

estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
# As the final report does, the netlist leaves out cells without logic.
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog $::env(ESTIMATE_NETLIST) -remove_cells [find_physical_only_masters]
