# ============================================================================
# tile_views.sdc  Grade tile clock for its timing views
# ============================================================================

# The clock port has no driving cell, because the model would count that
# cell's delay into every arc and the top drives the pin from its own tree.
create_clock -name clk_core -period 833 [get_ports clk_core]
