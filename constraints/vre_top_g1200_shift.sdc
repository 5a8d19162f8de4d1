# ============================================================================
# vre_top_g1200_shift.sdc  Top constraints in scan shift mode
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable is high while shifting, so every flop captures SI.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high while shifting, so resets bypass their synchronizers and gates stay open.
set_case_analysis 1 [get_ports test_mode]

source constraints/vre_top_g1200_common.sdc
