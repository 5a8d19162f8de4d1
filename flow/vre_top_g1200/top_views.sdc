# ============================================================================
# top_views.sdc  Grade top clocks for its timing views
# ============================================================================

# The clock ports have no driving cell, because the model would count that
# cell's delay into every arc and the cluster drives the pins from its own
# tree.
create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]
