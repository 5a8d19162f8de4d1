# ============================================================================
# route.mk  Top routing, final report and GDS settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Global routing keeps less capacity in reserve than the platform, and the
# repair after it legalizes its buffers the same way as the placement stages.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl

# Run 2 of the top came down to one marker by the 34th pass of detailed
# routing and then spent over four hours on passes over stubborn tiles
# without clearing it, so the router stops after 40 passes. In run 3, three
# rounds of rip-up and reroute of the nets at the last marker then cost 32
# minutes and fixed nothing, while the ECO stage on the routed database
# (route_flip.tcl) fixed it in one round, so that stage alone follows.
export DETAILED_ROUTE_END_ITERATION = 40

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report on the mesh.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The tile's routed GDS is merged once the tile flow has written it. Until
# then its cell stays empty in the top's GDS.
TILE_GDS = $(PROJECT_ROOT)/build/vre_tile/results/asap7/vre_tile/base/6_final.gds
ifneq ($(wildcard $(TILE_GDS)),)
export ADDITIONAL_GDS = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY = vre_tile
endif
