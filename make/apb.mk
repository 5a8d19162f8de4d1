# ============================================================================
# apb.mk  Release 2.2: control-port acknowledge mended as an ECO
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
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as release 2.0's top was, into the flow
# variant 'apb' of the grade's top. Equivalence compares the ECO layout
# with this netlist.
APB_RESULTS = $(G_TOP_WORK)/results/asap7/vre_top/apb
APB_REPORTS = $(G_TOP_WORK)/reports/asap7/vre_top/apb
APB_CHAINS  = $(APB_REPORTS)/scan_chains.rpt

APB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk WORK_HOME=$(G_TOP_WORK) \
           TOP_DESIGN_JSON=$(CURDIR)/apb/design_g1200.json TILE_VIEWS=$(G_TOP_WORK)/tile \
           NUM_CORES=$(TOP_CORES) FLOW_VARIANT=apb ADDITIONAL_GDS=$(G_TILE_RESULTS)/6_final.gds
APB_EARLY = $(APB_FLOW) DONT_USE_CELLS='$(TOP_DONT_USE)'
APB_LATE  = $(APB_FLOW) DONT_USE_CELLS='$(TOP_HOLD_DONT_USE)'

$(APB_RESULTS)/1_2_yosys.v: $(APB_STAMP) apb/design_g1200.json $(G_TOP_WORK)/tile/vre_tile_ss.lib \
                            constraints/vre_top_g1200_flow.sdc flow/vre_top_g1200/config.mk
	$(APB_EARLY) do-yosys-canonicalize do-yosys
	test -s $@

.PHONY: apb-synth

apb-synth: $(APB_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# ECO stages on release 2.1's top
# ----------------------------------------------------------------------------

# The ECO starts from release 2.1's routed top as make rebuilds it. The
# edit adds the acknowledge owner and its gates, stitches the new flop into
# a chain and routes the touched nets globally (eco_apb_drop.tcl). The
# routing stage routes the touched nets in detail (eco_apb_route.tcl), and the
# flow's own final stages write the netlist, parasitics, reports and GDS.
APB_SITE_REACH_UM    = 30
APB_ROUTE_ITERATIONS = 12
APB_MARKER_ROUNDS    = 4
APB_FREE_UM          = 0

$(PG_TOP_STAMPS)/apb_edit.sha256: flow/vre_top/eco_apb_drop.tcl flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp,APB_SITE_REACH_UM=$(APB_SITE_REACH_UM))

$(PG_TOP_STAMPS)/apb_route.sha256: flow/vre_top/eco_apb_route.tcl flow/vre_top/eco_route.tcl FORCE
	$(call tile_stamp,APB_ROUTE_ITERATIONS=$(APB_ROUTE_ITERATIONS) APB_MARKER_ROUNDS=$(APB_MARKER_ROUNDS) APB_FREE_UM=$(APB_FREE_UM) TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(APB_RESULTS)/5_6_eco_start.odb: $(PG_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D) $(APB_REPORTS)
	cp $< $@
	cp $(PG_TOP_RESULTS)/6_final.sdc $(APB_RESULTS)/5_6_eco_start.sdc

$(APB_RESULTS)/5_7_eco_edit.odb: $(APB_RESULTS)/5_6_eco_start.odb $(G_TOP_WORK)/reports/asap7/vre_top/base/scan_chains.rpt \
                                 $(PG_TOP_STAMPS)/apb_edit.sha256
	$(APB_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_apb_drop.tcl RUN_LOG_NAME_STEM=5_7_eco_edit \
	    ECO_INPUT=5_6_eco_start ECO_OUTPUT=5_7_eco_edit ECO_SITE_REACH_UM=$(APB_SITE_REACH_UM) \
	    ECO_CHAINS_IN=$(G_TOP_WORK)/reports/asap7/vre_top/base/scan_chains.rpt ECO_CHAINS_OUT=$(APB_CHAINS)

$(APB_RESULTS)/5_route.odb: $(APB_RESULTS)/5_7_eco_edit.odb $(PG_TOP_STAMPS)/apb_route.sha256
	$(APB_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_apb_route.tcl RUN_LOG_NAME_STEM=5_8_eco_route \
	    ECO_INPUT=5_7_eco_edit ECO_OUTPUT=5_8_eco_route TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS) \
	    ECO_ROUTE_ITERATIONS=$(APB_ROUTE_ITERATIONS) ECO_MARKER_ROUNDS=$(APB_MARKER_ROUNDS) ECO_FREE_UM=$(APB_FREE_UM)
	cp $(APB_RESULTS)/5_8_eco_route.odb $@
	cp $(APB_RESULTS)/5_6_eco_start.sdc $(APB_RESULTS)/5_route.sdc

$(APB_RESULTS)/6_final.odb: $(APB_RESULTS)/5_route.odb
	$(APB_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(APB_RESULTS)/6_final.gds: $(APB_RESULTS)/6_final.odb $(G_TILE_RESULTS)/6_final.gds
	$(APB_LATE) do-gds

$(APB_RESULTS)/6_final.v $(APB_RESULTS)/6_final.spef $(APB_RESULTS)/6_final.def: $(APB_RESULTS)/6_final.odb ;

.PHONY: apb-edit apb-route apb-final apb-gds

apb-edit: pg-top-final
	$(MAKE) --no-print-directory $(APB_RESULTS)/5_7_eco_edit.odb

apb-route: apb-edit
	$(MAKE) --no-print-directory $(APB_RESULTS)/5_route.odb

apb-final: apb-route
	$(MAKE) --no-print-directory $(APB_RESULTS)/6_final.odb

apb-gds: apb-final pg-top-gds
	$(MAKE) --no-print-directory $(APB_RESULTS)/6_final.gds

# ============================================================================
# Sign-off of release 2.2
# ============================================================================

# The top at 833 and 889 ps. Release 2.2 keeps release 2.0's tile, so each
# top's [[macro]] reads release 2.1's tile run at its clock.
.PHONY: $(addprefix apb-top-signoff-,$(PG_CLOCKS))

$(addprefix apb-top-signoff-,$(PG_CLOCKS)): apb-top-signoff-%: $(APB_STAMP) $(APB_RESULTS)/1_2_yosys.v \
                                                             $(APB_RESULTS)/6_final.gds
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
