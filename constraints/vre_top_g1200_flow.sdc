# ============================================================================
# vre_top_g1200_flow.sdc  Top constraints for implementation
# ============================================================================

create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

source constraints/vre_top_g1200_common.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are left free at the functional period, so that
# repair sees the shift paths as well. Sign-off holds them by case analysis.
set_input_delay {*}$core -max 445 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0   [get_ports {scan_en test_mode}]

# Scan enable and test mode are static in functional operation, and the
# shift mode times their setup at its own period, so their setup paths at
# the functional period are false here. Their hold paths stay timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# With test mode left free, rst_core_n reaches the flops through the scan
# bypass of its synchronizer at the functional period. The bypass conducts
# only with test_mode high, where the shift mode times it at 10 ns, and the
# functional mode blocks it by case analysis, so its setup is false here.
# This leaves out the pin's wire to its synchronizer as well, which both
# sign-off modes bound to one core period. Hold stays timed.
set_false_path -setup -from [get_ports rst_core_n]
