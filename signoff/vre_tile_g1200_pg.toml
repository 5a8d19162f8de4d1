# ============================================================================
# vre_tile_g1200_pg.toml  Sign-off of the tile of release 2.1 at 1.2 GHz
# ============================================================================

include = "signoff/vre_tile_g1200_pg.limits.toml"
design  = "pg/vre_tile_g1200.json"
patience = 4

[files]
synth = "build/vre_tile_g1200/results/asap7/vre_tile/base/1_2_yosys.v"
odb   = "build/vre_tile_g1200/results/asap7/vre_tile/base/6_final.odb"
gds   = "build/vre_tile_g1200/results/asap7/vre_tile/base/6_final.gds"

# ============================================================================
# Release 2.0's tile, kept
# ============================================================================

# Over the pair stream the tile's drop is 0.24% of its 0.5% share at both
# clocks, so release 2.1's tile is release 2.0's final database itself
# (block specification, section 12), and the files above are release 2.0's.
# The start is that database's DEF, because the command refuses a start that
# is the final database file itself.
[frozen]
start  = "build/vre_tile_g1200/results/asap7/vre_tile/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 2.1 keeps release 2.0's tile as released, so every cell, wire, pin and the outline stay"

# ============================================================================
# Function
# ============================================================================

# The tile alone, for the rules that the top's bench cannot reach in its
# time: every accumulator word driven past its range, drained, then reset.
# Each overflow run takes about two minutes, which is far over the usual
# budget, because an overflow needs 2^23 pairs on one word.
[[extra_bench]]
top      = "vre_tile_tb"
files    = ["build/pg/source/tb/tile/vre_tile_tb.sv"]
plusargs = ["+test=pipeline",
            "+test=overflow +group=0",
            "+test=overflow +group=1",
            "+test=overflow +group=2",
            "+test=overflow +group=3"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vre_tile_g1200_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vre_tile_g1200_shift.sdc"]

# ============================================================================
# Drivers and loads
# ============================================================================

# The clock pin is driven by a tap of the top's tree, every other input by
# a small buffer beside the pin. The clock's entry comes first, because an
# entry after "*" can only tighten it.
[[timing.port]]
name   = "clk_core"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ============================================================================
# Port budgets, read from flat timing at 833 ps
# ============================================================================

# The budgets hold in both modes, because the wires to the top's registers
# are the same in scan shift. Their derivation is in the block
# specification's section on the grade.
[[timing.port]]
name     = "lane_*"
input_ns = [0.0, 0.590]

[[timing.port]]
name     = ["bcast_*", "stall"]
input_ns = [0.0, 0.610]

[[timing.port]]
name     = ["group_en*", "rst_core"]
input_ns = [0.0, 0.640]

[[timing.port]]
name      = ["drain_*", "drop_pulse"]
output_ns = [0.0, 0.670]

# The scan ports keep 40% of the period each way for the route to the top's
# test pins, at 833 ps and at 10 ns alike.
[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the chain outputs low"
