# ============================================================================
# floorplan.mk  Top outline, pins, tile placement and power grid settings
# ============================================================================

# The die follows from the tile outline and the spine from the synthesized
# area of the top's own cells.
TOP_OUTLINE_MK ?= $(WORK_HOME)/outline.mk
-include $(TOP_OUTLINE_MK)

export TOP_UTILIZATION = 58
export TOP_CHANNEL     = 5.0
export TOP_EDGE_STRIP  = 2.16

# Eight rows (2.16 um) along each edge of the spine are left for routing,
# so that the tile pins and the wires along the spine keep the tracks that
# cell pins and rails took. With every spine row open to cells, global
# routing stopped with 287 overflowing edges (top run 1).
export TOP_SPINE_ROUTING_ROWS = 8

export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/spine.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW_DIR)/bump_landings.tcl

# Micro-bumps at 50 um in both directions with 25 um pads, VDD and VSS
# alternating as a checkerboard, and the width of every M8 and M9 strap.
export TOP_BUMP_ARRAY = 50 25
export TOP_MESH_WIDTH = 2.0

# Rows stop one row and four sites short of every tile, so that no rail
# touches the tile's obstructions.
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.27

# ORFS clears the floorplan's variables in later stages, which still need
# the halo.
export TOP_ROW_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
