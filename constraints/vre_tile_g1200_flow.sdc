# ============================================================================
# vre_tile_g1200_flow.sdc  Tile constraints for implementation
# ============================================================================

create_clock -name clk_core -period 833 [get_ports clk_core]

source constraints/vre_tile_g1200_common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are left free at the functional period, so that
# repair sees the shift paths as well. Sign-off holds them by case analysis.
set_input_delay {*}$outside -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]
