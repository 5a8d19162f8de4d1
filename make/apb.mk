# ============================================================================
# apb.mk  Release 2.2: control-port acknowledge mended, top run afresh
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 2.1's copy (the grade's sources with the stream's display lines)
# with the slave's mend and its test applied on top.
APB_SOURCE  = build/apb/source
APB_PATCHES = eco/apb_drop_rtl.patch eco/apb_drop_tb.patch
APB_INPUTS  = build/apb/source_inputs.sha256
APB_STAMP   = $(APB_SOURCE)/patched.sha256

.PRECIOUS: $(APB_INPUTS)

$(APB_INPUTS): build/pg/source/patched.sha256 $(APB_PATCHES) FORCE
	$(call tile_stamp)

$(APB_STAMP): $(APB_INPUTS)
	rm -rf $(APB_SOURCE)
	mkdir -p $(APB_SOURCE)
	cp -r build/pg/source/rtl build/pg/source/tb $(APB_SOURCE)/
	for patch_file in $(APB_PATCHES); do \
	    patch -s -d $(APB_SOURCE) -p1 < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	cp $< $@

.PHONY: apb-source

apb-source: $(APB_STAMP)

# ----------------------------------------------------------------------------
# Top of release 2.2
# ----------------------------------------------------------------------------

# Release 2.2 was first made as an ECO on release 2.1's routed top
# (flow/vre_top/eco_apb_drop.tcl, flow/vre_top/eco_apb_route.tcl). Its
# detailed routing did not close in seven trials (runs/vre_top_apb.rst,
# section 3), so the top is run afresh instead. The ECO's scripts stay in
# the tree outside the build; make apb-edit and apb-route run them at
# commit d82c167.
#
# The top of release 2.2 is placed and routed afresh from the patched RTL
# by release 2.0's top flow, with release 2.0's tile, tile views, start
# files, constraints and settings, in a work folder of its own. Release
# 2.1's grid then goes on it as it went on release 2.0's top
# (flow/vre_top/pg_grid.py, the same settings), in the variant 'pg' of that
# folder, and the flow's own final stages write its netlist, parasitics,
# reports and GDS.
APB_WORK    = $(CURDIR)/build/vre_top_apb
APB_BASE    = $(APB_WORK)/results/asap7/vre_top/base
APB_RESULTS = $(APB_WORK)/results/asap7/vre_top/pg
APB_REPORTS = $(APB_WORK)/reports/asap7/vre_top/pg
APB_CHAINS  = $(APB_WORK)/reports/asap7/vre_top/base/scan_chains.rpt
APB_STAMPS  = $(APB_WORK)/stamps

# make/g1200.mk's arguments for the grade's top, with this folder and the
# patched sources' design file (the later assignment on a command line wins)
APB_ARGS = $(G_TOP_ARGS) TOP_WORK=$(APB_WORK) TOP_JSON=$(CURDIR)/apb/design_g1200.json

APB_PG_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk WORK_HOME=$(APB_WORK) \
              TOP_DESIGN_JSON=$(CURDIR)/apb/design_g1200.json TILE_VIEWS=$(G_TOP_WORK)/tile \
              NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_HOLD_DONT_USE)' FLOW_VARIANT=pg \
              ADDITIONAL_GDS=$(G_TILE_RESULTS)/6_final.gds

.PHONY: apb-synth apb-final

# The grade's top flow on the patched RTL, to synthesis or to its final
# database, on release 2.0's tile views (written by the grade's rules from
# the furthest stage of release 2.0's tile when they are missing).
apb-synth: $(APB_STAMP)
	$(MAKE) --no-print-directory $(APB_ARGS) top-synth

apb-final: $(APB_STAMP)
	$(MAKE) --no-print-directory $(APB_ARGS) top-final

.PRECIOUS: $(APB_STAMPS)/pg_grid.sha256

$(APB_STAMPS)/pg_grid.sha256: flow/vre_top/pg_grid.py FORCE
	$(call tile_stamp,TOP_PG_SEARCH_UM=$(TOP_PG_SEARCH_UM) TOP_PG_M8_PITCH_UM=$(TOP_PG_M8_PITCH_UM) TOP_PG_M9_PITCH_UM=$(TOP_PG_M9_PITCH_UM))

$(APB_RESULTS)/5_7_grid.odb: $(APB_BASE)/6_final.odb $(APB_STAMPS)/pg_grid.sha256
	mkdir -p $(@D) $(APB_REPORTS)
	TOP_PG_SEARCH_UM=$(TOP_PG_SEARCH_UM) TOP_PG_M8_PITCH_UM=$(TOP_PG_M8_PITCH_UM) \
	    TOP_PG_M9_PITCH_UM=$(TOP_PG_M9_PITCH_UM) \
	    $(OPENROAD) -python -exit flow/vre_top/pg_grid.py $< $(@D)/5_7_grid_new.odb $(APB_REPORTS)/pg_grid.rpt
	grep -q 'no cell and no signal wire changed' $(APB_REPORTS)/pg_grid.rpt
	mv $(@D)/5_7_grid_new.odb $@
	cp $(APB_BASE)/6_final.sdc $(APB_RESULTS)/5_7_grid.sdc

# Delay cells that the repair on extracted wires left over the slew limit
# take buffers (flow/vre_top/eco_slew.tcl), on the base run's parasitics:
# the grid stage changes no signal wire.
APB_SLEW_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L

$(APB_STAMPS)/slew.sha256: flow/vre_top/eco_slew.tcl flow/vre_top/eco_route.tcl flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp,APB_SLEW_BUFFERS=$(APB_SLEW_BUFFERS) TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(APB_RESULTS)/5_8_slew.odb: $(APB_RESULTS)/5_7_grid.odb $(APB_STAMPS)/slew.sha256
	$(APB_PG_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_slew.tcl RUN_LOG_NAME_STEM=5_8_slew \
	    ECO_INPUT=5_7_grid ECO_OUTPUT=5_8_slew ECO_SPEF=$(APB_BASE)/6_final.spef \
	    ECO_SLEW_BUFFERS='$(APB_SLEW_BUFFERS)' ECO_ROUTE_ITERATIONS=20 \
	    TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS)

# The tree stage's trunk delay buffer left the routed mean arrival at the
# top's flops 13.8 ps (SS) and 14.2 ps (FF) later than release 1.x's, over
# the 10 ps window, so it comes out again (flow/vre_top/eco_trunk.tcl).
APB_TRUNK_REMOVE = 1

$(APB_STAMPS)/trunk.sha256: flow/vre_top/eco_trunk.tcl flow/vre_top/eco_route.tcl FORCE
	$(call tile_stamp,APB_TRUNK_REMOVE=$(APB_TRUNK_REMOVE) TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(APB_RESULTS)/5_route.odb: $(APB_RESULTS)/5_8_slew.odb $(APB_STAMPS)/trunk.sha256
	$(APB_PG_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_trunk.tcl RUN_LOG_NAME_STEM=5_9_trunk \
	    ECO_INPUT=5_8_slew ECO_OUTPUT=5_9_trunk ECO_TRUNK_REMOVE=$(APB_TRUNK_REMOVE) \
	    ECO_ROUTE_ITERATIONS=20 TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS)
	cp $(APB_RESULTS)/5_9_trunk.odb $@
	cp $(APB_RESULTS)/5_7_grid.sdc $(APB_RESULTS)/5_route.sdc

$(APB_RESULTS)/6_final.odb: $(APB_RESULTS)/5_route.odb
	$(APB_PG_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(APB_RESULTS)/6_final.gds: $(APB_RESULTS)/6_final.odb $(G_TILE_RESULTS)/6_final.gds
	$(APB_PG_FLOW) do-gds

$(APB_RESULTS)/6_final.v $(APB_RESULTS)/6_final.spef: $(APB_RESULTS)/6_final.odb ;

.PHONY: apb-route apb-gds

apb-route: apb-final
	$(MAKE) --no-print-directory $(APB_RESULTS)/5_route.odb

apb-gds: apb-route
	$(MAKE) --no-print-directory $(APB_RESULTS)/6_final.gds

# ============================================================================
# Sign-off of release 2.2
# ============================================================================

# The top at 833 and 889 ps. Release 2.2 keeps release 2.0's tile, so each
# top's [[macro]] reads release 2.1's tile run at its clock.
.PHONY: $(addprefix apb-top-signoff-,$(PG_CLOCKS))

$(addprefix apb-top-signoff-,$(PG_CLOCKS)): apb-top-signoff-%: $(APB_STAMP) $(APB_RESULTS)/6_final.gds
	signoff run signoff/vre_top_$*_apb.toml -j $(NUM_CORES) --out build/signoff/vre_top_$*_apb_full
	$(call signoff_verdict,build/signoff/vre_top_$*_apb_full)

# ----------------------------------------------------------------------------
# Own checks of release 2.2
# ----------------------------------------------------------------------------

APB_FLAT = FLAT_TOP_NETLIST=$(APB_RESULTS)/6_final.v FLAT_TOP_SPEF=$(APB_RESULTS)/6_final.spef \
           FLAT_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(G_TILE_RESULTS)/6_final.spef \
           FLAT_MEAN_REFERENCE=$(G1200_MEAN_REFERENCE)
APB_FLAT_g1200 = $(APB_FLAT) FLAT_OUT=build/flat_apb1200 FLAT_SDC_STEM=constraints/vre_top_g1200 \
                 FLAT_LIMITS=signoff/vre_top_g1200_pg.limits.toml FLAT_CONFIG=signoff/vre_top_g1200_apb.toml
APB_FLAT_g1125 = $(APB_FLAT) FLAT_OUT=build/flat_apb1125 FLAT_SDC_STEM=constraints/vre_top \
                 FLAT_LIMITS=signoff/vre_top_g1125_pg.limits.toml FLAT_CONFIG=signoff/vre_top_g1125_apb.toml

.PHONY: $(addprefix apb-flat-timing-,$(PG_CLOCKS)) $(addprefix apb-clock-insertion-,$(PG_CLOCKS))
.PHONY: apb-tile-vias apb-top-checks apb-four-state

$(addprefix apb-flat-timing-,$(PG_CLOCKS)): apb-flat-timing-%: $(APB_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(APB_FLAT_$*) flat-timing

$(addprefix apb-clock-insertion-,$(PG_CLOCKS)): apb-clock-insertion-%: $(APB_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(APB_FLAT_$*) clock-insertion

apb-tile-vias: $(APB_RESULTS)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_tile_vias.py --odb $<

# SLVT share, spine utilization and scan shift through the chains with the
# new flop; the tile is release 2.0's, whose checks are g1200-tile-checks.
apb-top-checks: $(APB_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-checks \
	    CHECK_TOP_ODB=$(APB_RESULTS)/6_final.odb CHECK_TOP_NETLIST=$(APB_RESULTS)/6_final.v \
	    CHECK_TOP_CHAINS=$(APB_CHAINS) \
	    CHECK_TILE_ODB=$(G_TILE_RESULTS)/6_final.odb CHECK_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v \
	    CHECK_TILE_CHAINS=$(G_TILE_REPORTS)/scan_chains.rpt CHECK_SCAN_WORK=build/checks/scan_shift_vre_top_apb

apb-four-state: $(APB_STAMP)
	scripts/four_state.sh --source $(APB_SOURCE)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

APB_PICTURE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk WORK_HOME=$(APB_WORK) \
              TOP_DESIGN_JSON=$(CURDIR)/apb/design_g1200.json TILE_VIEWS=$(G_TOP_WORK)/tile \
              NUM_CORES=$(TOP_CORES) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl

runs/vre_top_apb_route.png: $(APB_RESULTS)/6_final.odb flow/vre_top/picture.tcl
	$(APB_PICTURE) RUN_LOG_NAME_STEM=picture_route PICTURE_ODB=$< PICTURE_WIDTH=800 \
	    PICTURE_FILE=$(APB_WORK)/route_picture.png PICTURE_HIDDEN='M1 V1 M8 V8 M9'
	convert $(APB_WORK)/route_picture.png -colors 16 $@

.PHONY: apb-picture

apb-picture: runs/vre_top_apb_route.png
