# ============================================================================
# cts.mk  Top clock tree and timing repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

# The tree builder grows only the tree of the top's own flops. The trunk,
# its column branches and the tile taps are built by hand after it. Each tap
# is the BUFx8 that the tile's own sign-off takes as its clock driver.
export PRE_CTS_TCL     = $(TOP_FLOW_DIR)/pre_cts.tcl
export TOP_TRUNK_CELL  = BUFx16f_ASAP7_75t_L
export TOP_COLUMN_CELL = BUFx12f_ASAP7_75t_L
export TOP_TAP_CELL    = BUFx8_ASAP7_75t_L

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The top's flops are brought to within 15 ps of the tile flops' mean at SS,
# about half a delay buffer: by buffers in series ahead of their tree, by a
# buffer ahead of each early leaf, or by buffers ahead of both halves of the
# trunk if the tiles come out early. A BUFx4 ahead of a leaf of eleven flops
# gave them a clock slew of 61.6 ps at TT against sign-off's 60 ps (top
# run 5, u_apb_core_port.u_request_sync.first_stage), so leaves get BUFx6f.
export TOP_BALANCE_WINDOW   = 15
export TOP_DELAY_CELL       = BUFx2_ASAP7_75t_L
export TOP_LEAF_CELL        = BUFx6f_ASAP7_75t_L

# Leaf nets of the register tree wider than this (in um) are split, one
# leaf buffer a group of flops (post_cts.tcl).
export TOP_LEAF_SPAN        = 30
export TOP_DELAY_STAGES_MAX = 12

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A scan output that synthesis left without a port buffer gets this one.
export TOP_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Repair waits until the top's flops are balanced and the SDC has been read
# against the built tree. ORFS unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE           = $(SDC_FILE)

# A margin of 10 ps left -3.9 ps of hold at FF on the routed top (run 3).
export HOLD_SLACK_MARGIN  = 20

# Setup read +1.6 ps at global routing and -80.5 ps on the routed and
# extracted top (run 5): the data paths through the spine came out about
# 10% slower and the gated capture branch 40 ps later. The level-2 adders of
# the tree, with no RTL cause, missed by up to 62.5 ps. Repair after the
# tree and after global routing therefore aims 50 ps above the limit, and
# the timing ECO on the routed database (route_repair.tcl) takes what is
# left.
export SETUP_SLACK_MARGIN = 50
