# ============================================================================
# checks.mk  Own checks of the top on its final netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The paths can be given on the command line, so that the checks run on any
# stage of the top. Each target depends on the databases only, because the
# netlists and chain reports are written by the same stages.
CHECK_TOP_ODB      ?= $(TOP_RESULTS)/6_final.odb
CHECK_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
CHECK_TOP_CHAINS   ?= $(TOP_REPORTS)/scan_chains.rpt
CHECK_TILE_ODB     ?= $(TILE_RESULTS)/6_final.odb
CHECK_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHECK_TILE_CHAINS  ?= $(TILE_REPORTS)/scan_chains.rpt
CHECK_TILE_COPIES  ?= 16

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Copy k of the tile holds the top's chains 4k to 4k+3 and the top's own
# chains follow from 64. Icarus takes 16 to 18 minutes on the whole block,
# close to the tile's 20-minute time-out, so the top gets an hour.
CHECK_SCAN_WORK    ?= build/checks/scan_shift_vre_top
CHECK_SCAN_TIMEOUT ?= 3600

top-scan-shift: $(CHECK_TOP_ODB) $(CHECK_TILE_ODB)
	SCAN_SHIFT_WORK=$(CHECK_SCAN_WORK) SCAN_SHIFT_TIMEOUT=$(CHECK_SCAN_TIMEOUT) \
	    scripts/scan_shift.sh --block-chains $(CHECK_TILE_CHAINS) $(CHECK_TILE_COPIES) \
	    $(CHECK_TOP_CHAINS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

top-slvt: $(CHECK_TOP_ODB)
	python3 scripts/check_slvt_share.py --own $(CHECK_TOP_ODB)

# The whole block counts the top's own cells and each tile copy's cells.
block-slvt: $(CHECK_TOP_ODB) $(CHECK_TILE_ODB)
	python3 scripts/check_slvt_share.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB)

# ----------------------------------------------------------------------------
# Spine utilization
# ----------------------------------------------------------------------------

# The spine is held to the tile's window around the starting 58%.
CHECK_SPINE_MIN ?= 56
CHECK_SPINE_MAX ?= 70

top-spine: $(CHECK_TOP_ODB)
	$(OPENROAD) -python -exit scripts/check_spine.py --odb $(CHECK_TOP_ODB) \
	    --minimum $(CHECK_SPINE_MIN) --maximum $(CHECK_SPINE_MAX)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-scan-shift top-slvt block-slvt top-spine top-checks

top-checks: top-slvt block-slvt top-spine top-scan-shift
