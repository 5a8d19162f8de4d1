# ============================================================================
# vre_tile_g1200_func.sdc  Tile constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 833 [get_ports clk_core]

# The top's tree drives the clock pin. Its driver stands in the sign-off
# modes only, because write_timing_model counts a clock driver into every
# arc of the tile's views.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable is low in functional operation, so every flop captures D.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in functional operation, so each clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

source constraints/vre_tile_g1200_common.sdc
