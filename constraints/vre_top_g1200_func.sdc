# ============================================================================
# vre_top_g1200_func.sdc  Top constraints in functional mode
# ============================================================================

create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable is low in functional operation, so every flop captures D.
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in functional operation, so resets pass their synchronizers and gates follow enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/vre_top_g1200_common.sdc
