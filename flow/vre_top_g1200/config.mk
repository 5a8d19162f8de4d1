# ============================================================================
# config.mk  ORFS settings for the top of the 1.2 GHz grade
# ============================================================================

# The grade is release 1.x's top flow with its own sources, constraints,
# tile and outline, and the settings below that differ.
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DESIGN_JSON ?= $(GRADE_ROOT)/g1200/design.json

# Die, core, tile origins and spine rows are release 1.x's, read from its
# layout (g1200/start), in place of the outline derived from synthesis.
TOP_OUTLINE_MK = $(GRADE_ROOT)/g1200/start/vre_top.mk

include $(GRADE_ROOT)/flow/vre_top/config.mk

# ============================================================================
# Constraints
# ============================================================================

export SDC_FILE               = $(PROJECT_ROOT)/constraints/vre_top_g1200_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# ============================================================================
# Starting utilization
# ============================================================================

# Release 1.x's top cell area with scan flops, and the share that the grade
# may add to it (scripts/check_start_area.py).
export TOP_START_CELL_AREA = 2514.1
export TOP_START_GROWTH_PCT = 3
