# ============================================================================
# flat_low_uncertainty.sdc  Functional constraints with too little setup margin
# ============================================================================

source constraints/vre_top_func.sdc

# 20 ps lies under the 25 ps that the limits ask of clk_core.
set_clock_uncertainty -setup 20 [get_clocks clk_core]
