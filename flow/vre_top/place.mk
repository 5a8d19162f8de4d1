# ============================================================================
# place.mk  Top placement, scan chain and repair settings
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The chains are stitched after the clock tree, in post_cts.tcl.
export SCAN_CHAIN_MAX = 800

# Before every legalization, cells that repair left over a tile are moved to
# its edge and new cells in the spine join its fence.
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/legalize.tcl

# The placement optimizer after legalization stops on the gaps that the
# spine's routing rows leave in the row grid ("bad optional access" in its
# vertical swaps), so it is not run.
export ENABLE_DPO = 0

# Repair before routing leaves 30% of each slew limit and a fifth of each
# load limit for the extracted wires (with 20%, one pin of run 3 reached
# 0.359 ns on its routed wire against 0.32 ns).
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20
