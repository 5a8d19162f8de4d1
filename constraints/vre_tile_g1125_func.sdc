# ============================================================================
# vre_tile_g1125_func.sdc  Tile constraints in functional mode at 889 ps
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

# Release 2.1's tile serves the 1.2 GHz part and, at this period, the
# 1.125 GHz part. Its margins and port budgets are the grade's, in ps, since
# the wires outside the tile are the same layout at either clock.
create_clock -name clk_core -period 889 [get_ports clk_core]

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
