# ============================================================================
# config.mk  ORFS settings for the tile of the 1.2 GHz grade
# ============================================================================

# The grade is release 1.x's tile flow with its own sources, constraints
# and outline, and the settings below that differ.
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_DESIGN_JSON ?= $(GRADE_ROOT)/g1200/vre_tile.json

include $(GRADE_ROOT)/flow/vre_tile/config.mk

# ============================================================================
# Constraints
# ============================================================================

export SDC_FILE = $(PROJECT_ROOT)/constraints/vre_tile_g1200_flow.sdc

# ============================================================================
# Outline
# ============================================================================

# Die and core are release 1.x's, read from its layout (g1200/start), and
# make copies them to the work folder's outline.mk, which floorplan.mk reads
# in place of the outline derived from synthesis.
export TILE_UTILIZATION_MIN = 58
export TILE_UTILIZATION_MAX = 70

# ============================================================================
# Timing repair
# ============================================================================

# Flat timing of release 1.0 read setup 11.7 ps worse than the tile alone,
# so the tile is repaired to 20 ps of setup slack at SS.
export SETUP_SLACK_MARGIN = 20

# ============================================================================
# Starting utilization
# ============================================================================

# Release 1.x's synthesized cell area with scan flops, and the share that
# the grade may add to it (scripts/check_start_area.py).
export TILE_START_CELL_AREA = 2704.1
export TILE_START_GROWTH_PCT = 3
