# ============================================================================
# flat.mk  Flat timing and clock insertion over both levels
# ============================================================================

FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef
FLAT_OUT          ?= build/flat
FLAT_THREADS      ?= 3

# The constraints and limits of release 1.x, or those of the grade
FLAT_SDC_STEM     ?= constraints/vre_top
FLAT_LIMITS       ?= signoff/vre_top.limits.toml
FLAT_CONFIG       ?= signoff/vre_top.toml

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
              scripts/flat_timing.py scripts/flat_timing.tcl \
              scripts/tile_budgets.tcl $(FLAT_SDC_STEM)_common.sdc /opt/signoff/sdc.tcl \
              $(FLAT_LIMITS) $(FLAT_CONFIG)

# The final netlists and parasitics are written by each level's final stage.
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb
$(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, named MODE_CORNER. A session
# whose verdict fails (status 1) still leaves complete reports, which the
# targets below judge, while a run that breaks (status 2) stops make.
flat_mode   = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_OUT)/%.done: $(FLAT_INPUTS) $(FLAT_SDC_STEM)_func.sdc $(FLAT_SDC_STEM)_shift.sdc
	@mkdir -p $(@D)
	@rm -f $@
	scripts/flat_timing.py session --mode $(flat_mode) --corner $(flat_corner) \
	    --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
	    --sdc $(FLAT_SDC_STEM)_$(flat_mode).sdc --limits $(FLAT_LIMITS) --config $(FLAT_CONFIG) \
	    --out $(FLAT_OUT) --threads $(FLAT_THREADS) || test $$? -eq 1
	touch $@

# Each session holds about 4 GB. The fourth waits for the first, so that
# at most three run side by side under make -j.
$(FLAT_OUT)/shift_fast.done: | $(FLAT_OUT)/func_slow.done

FLAT_SESSIONS = $(addprefix $(FLAT_OUT)/, func_slow.done func_fast.done shift_slow.done shift_fast.done)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: flat-timing clock-insertion

flat-timing: $(FLAT_SESSIONS)
	scripts/flat_timing.py judge timing $(patsubst %.done,%.rpt,$^)

# The grade also holds the mean arrival at the top's flops to release 1.x's.
FLAT_MEAN_REFERENCE ?=

clock-insertion: $(FLAT_OUT)/func_slow.done $(FLAT_OUT)/func_fast.done
	scripts/flat_timing.py judge clock $(FLAT_OUT)/clock_slow.rpt $(FLAT_OUT)/clock_fast.rpt \
	    $(if $(FLAT_MEAN_REFERENCE),--mean-reference $(FLAT_MEAN_REFERENCE))
