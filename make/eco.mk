# ============================================================================
# eco.mk  Release 1.1: late-pair status as an ECO on the released top
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL and testbench stay as they are. The change is applied to
# a copy, which the ECO's synthesis, sign-off and own benches read.
ECO_SOURCE  = build/eco/source
ECO_PATCHES = eco/late_pair_rtl.patch eco/late_pair_tb.patch
ECO_STAMP   = $(ECO_SOURCE)/patched.sha256

$(ECO_STAMP): $(wildcard rtl/*.sv) $(shell find tb -type f) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SOURCE) -p1 < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	sha256sum $^ > $@

.PHONY: eco-source

eco-source: $(ECO_STAMP)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as the released top was, into the flow
# variant 'eco'. Equivalence compares the ECO layout with this netlist.
ECO_RESULTS = $(TOP_WORK)/results/asap7/vre_top/eco
ECO_REPORTS = $(TOP_WORK)/reports/asap7/vre_top/eco
ECO_LOGS    = $(TOP_WORK)/logs/asap7/vre_top/eco
ECO_FLOW    = $(TOP_FLOW) TOP_DESIGN_JSON=$(CURDIR)/eco/design.json FLOW_VARIANT=eco
ECO_LATE    = $(TOP_LATE) TOP_DESIGN_JSON=$(CURDIR)/eco/design.json FLOW_VARIANT=eco

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMP) eco/design.json $(TILE_VIEW_FILES) $(TOP_SDC) $(TOP_CONFIG)
	$(ECO_FLOW) do-yosys-canonicalize do-yosys
	test -s $@

.PHONY: eco-synth

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# ECO stages on the released top
# ----------------------------------------------------------------------------

# The ECO starts from release 1.0's routed database as make rebuilds it.
# It adds and places the new cells (eco_late_pair.tcl) and routes the nets
# that they touch (eco_late_pair_route.tcl). A timing repair that inserts cells on
# the new nets alone follows on extracted wires (route_extract.tcl, then
# eco_late_pair_repair.tcl), and its cells are routed the same way when
# there are any. The last database is the ECO's routed stage, and the
# flow's own final stages write its netlist, parasitics, reports and GDS.
ECO_CHAINS  = $(ECO_REPORTS)/scan_chains.rpt

ECO_RUN   = $(ECO_LATE) run TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS)
ECO_ROUTE = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_late_pair_route.tcl \
            ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_MARKER_ROUNDS=$(ECO_MARKER_ROUNDS)

# The tree stage writes the released chain report.
$(TOP_REPORTS)/scan_chains.rpt: $(TOP_RESULTS)/4_cts.odb ;

ECO_ROUTE_ITERATIONS = 20
ECO_MARKER_ROUNDS    = 2

$(TOP_STAMPS)/eco_edit.sha256: flow/vre_top/eco_late_pair.tcl flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/eco_route.sha256: flow/vre_top/eco_late_pair_route.tcl flow/vre_top/eco_route.tcl FORCE
	$(call tile_stamp,ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_MARKER_ROUNDS=$(ECO_MARKER_ROUNDS) TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(TOP_STAMPS)/eco_repair.sha256: flow/vre_top/eco_late_pair_repair.tcl flow/vre_top/route_extract.tcl \
                                 flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp)

$(ECO_RESULTS)/5_6_eco_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D) $(ECO_REPORTS)
	cp $< $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_6_eco_start.sdc
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc

$(ECO_RESULTS)/5_7_eco_edit.odb: $(ECO_RESULTS)/5_6_eco_start.odb $(TOP_REPORTS)/scan_chains.rpt \
                                 $(TOP_STAMPS)/eco_edit.sha256
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_late_pair.tcl RUN_LOG_NAME_STEM=5_7_eco_edit \
	    ECO_INPUT=5_6_eco_start ECO_OUTPUT=5_7_eco_edit \
	    ECO_CHAINS_IN=$(TOP_REPORTS)/scan_chains.rpt ECO_CHAINS_OUT=$(ECO_CHAINS)

$(ECO_RESULTS)/5_8_eco_route.odb: $(ECO_RESULTS)/5_7_eco_edit.odb $(TOP_STAMPS)/eco_route.sha256
	$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_8_eco_route ECO_INPUT=5_7_eco_edit ECO_OUTPUT=5_8_eco_route

# The repair writes the number of cells that it added or changed; with
# none, the routed database stands as it is.
$(ECO_RESULTS)/5_9_eco_repair.odb: $(ECO_RESULTS)/5_8_eco_route.odb $(TOP_STAMPS)/eco_repair.sha256 \
                                   $(TOP_STAMPS)/eco_route.sha256
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/vre_top/route_extract.tcl RUN_LOG_NAME_STEM=5_9_eco_extract \
	    ECO_INPUT=5_8_eco_route ECO_OUTPUT=5_9_eco_repair
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_late_pair_repair.tcl RUN_LOG_NAME_STEM=5_9_eco_repair \
	    ECO_INPUT=5_8_eco_route ECO_OUTPUT=5_9_eco_repair
	if [ "$$(cat $(ECO_RESULTS)/5_9_eco_repair.changed)" -eq 0 ]; then \
	    cp $(ECO_RESULTS)/5_8_eco_route.odb $@; \
	else \
	    $(ECO_ROUTE) RUN_LOG_NAME_STEM=5_9_eco_route ECO_INPUT=5_9_eco_repair_unrouted \
	        ECO_OUTPUT=5_9_eco_repair; \
	fi

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_9_eco_repair.odb
	cp $< $@
	cp $(ECO_RESULTS)/5_6_eco_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TOP_STAMPS)/gds.sha256
	$(ECO_LATE) do-gds

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

.PHONY: eco-edit eco-route eco-final eco-gds

eco-edit: $(ECO_RESULTS)/5_7_eco_edit.odb

eco-route: $(ECO_RESULTS)/5_route.odb

eco-final: $(ECO_RESULTS)/6_final.odb

eco-gds: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Released paths that gained a load
# ----------------------------------------------------------------------------

# The same report on release 1.0's top and on the ECO top, one corner a
# session: eco_slack_LEVEL_CORNER.rpt, LEVEL base or eco.
eco_slack_level  = $(word 1,$(subst _, ,$*))
eco_slack_corner = $(word 2,$(subst _, ,$*))
eco_slack_dir    = $(TOP_WORK)/results/asap7/vre_top/$(eco_slack_level)

$(ECO_REPORTS)/eco_slack_%.rpt: $(ECO_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb \
                                flow/vre_top/eco_slack.tcl constraints/vre_top_func.sdc
	mkdir -p $(@D)
	REPORT_ODB=$(eco_slack_dir)/6_final.odb REPORT_SPEF=$(eco_slack_dir)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/vre_top_func.sdc REPORT_CORNER=$(eco_slack_corner) REPORT_FILE=$@ \
	    $(ECO_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/eco_slack.tcl RUN_LOG_NAME_STEM=eco_slack_$*
	test -s $@

.PHONY: eco-slack

eco-slack: $(addprefix $(ECO_REPORTS)/eco_slack_, $(addsuffix .rpt, base_slow base_fast eco_slow eco_fast))
	cat $^

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# A 16-colour palette keeps the committed picture near 150 kB.
runs/vre_top_eco_route.png: $(ECO_RESULTS)/6_final.odb $(TOP_STAMPS)/picture.sha256
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	    PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(TOP_WORK)/eco_route_picture.png \
	    PICTURE_HIDDEN='M1 V1 M8 V8 M9'
	convert $(TOP_WORK)/eco_route_picture.png -colors 16 $@

.PHONY: eco-picture

eco-picture: runs/vre_top_eco_route.png
