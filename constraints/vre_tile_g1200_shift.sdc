# ============================================================================
# vre_tile_g1200_shift.sdc  Tile constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

# The top's tree drives the clock pin. Its driver stands in the sign-off
# modes only, because write_timing_model counts a clock driver into every
# arc of the tile's views.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable is high while shifting, so every flop captures SI.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high while shifting, so every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]

source constraints/vre_tile_g1200_common.sdc
