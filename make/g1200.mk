# ============================================================================
# g1200.mk  The 1.2 GHz grade: sources, start, tile and measurement
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The grade is release 1.1's function, so its sources are the ECO's patched
# copy with the grade's own patches applied on top, in the order listed.
G1200_SOURCE  = build/g1200/source
G1200_PATCHES = $(sort $(wildcard g1200/*.patch))
G1200_INPUTS  = build/g1200/source_inputs.sha256
G1200_STAMP   = $(G1200_SOURCE)/patched.sha256

# The inputs' stamp holds the checksums of the ECO's copy and of every grade
# patch, so that adding or removing a patch rebuilds the copy too.
.PRECIOUS: $(G1200_INPUTS)

$(G1200_INPUTS): $(ECO_STAMP) $(G1200_PATCHES) FORCE
	$(call tile_stamp,PATCHES $(G1200_PATCHES))

$(G1200_STAMP): $(G1200_INPUTS)
	rm -rf $(G1200_SOURCE)
	mkdir -p $(G1200_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(G1200_SOURCE)/
	for patch_file in $(G1200_PATCHES); do \
	    patch -s -d $(G1200_SOURCE) -p1 < $$patch_file || { echo "$$patch_file does not apply"; exit 1; }; \
	done
	cp $< $@

.PHONY: g1200-source

g1200-source: $(G1200_STAMP)

# ----------------------------------------------------------------------------
# Start: release 1.x's die, rows and pins
# ----------------------------------------------------------------------------

# The grade keeps release 1.x's outline, pins and pin order. Its start files
# are committed, so that the grade's run needs no rebuild of release 1.x.
# This target writes them again from release 1.1's final databases, which
# make rebuilds first.
G1200_START_RUN = $(OPENROAD) -no_init -exit flow/common/write_start.tcl

.PHONY: g1200-start

g1200-start: $(TILE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	START_ODB=$(TILE_RESULTS)/6_final.odb START_DEF=g1200/start/vre_tile.def \
	    START_MK=g1200/start/vre_tile.mk $(G1200_START_RUN)
	START_ODB=$(ECO_RESULTS)/6_final.odb START_DEF=g1200/start/vre_top.def \
	    START_MK=g1200/start/vre_top.mk $(G1200_START_RUN)

# ============================================================================
# Tile of the grade
# ============================================================================

G_TILE_CONFIG  = $(CURDIR)/flow/vre_tile_g1200/config.mk
G_TILE_WORK   ?= $(CURDIR)/build/vre_tile_g1200
G_TILE_RESULTS = $(G_TILE_WORK)/results/asap7/vre_tile/base
G_TILE_REPORTS = $(G_TILE_WORK)/reports/asap7/vre_tile/base
G_TILE_STAMPS  = $(G_TILE_WORK)/stamps
G_TILE_JSON    = $(CURDIR)/g1200/vre_tile.json

G_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(G_TILE_CONFIG) WORK_HOME=$(G_TILE_WORK) \
              TILE_DESIGN_JSON=$(G_TILE_JSON) NUM_CORES=$(NUM_CORES) \
              DONT_USE_CELLS='$(TILE_DONT_USE)'

G_TILE_SDC = constraints/vre_tile_g1200_flow.sdc constraints/vre_tile_g1200_common.sdc /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

.PRECIOUS: $(G_TILE_STAMPS)/%.sha256

$(G_TILE_STAMPS)/synth.sha256: $(G1200_STAMP) $(G_TILE_JSON) $(G_TILE_SDC) $(G_TILE_CONFIG) \
                               $(TILE_CONFIG) flow/common/design_files.py FORCE
	$(call tile_stamp,DONT_USE_CELLS $(TILE_DONT_USE))

$(G_TILE_STAMPS)/floorplan.sha256: g1200/start/vre_tile.mk flow/vre_tile/floorplan.mk \
                                   flow/vre_tile/pins.tcl flow/vre_tile/pdn.tcl \
                                   flow/vre_tile/layer_rc.tcl flow/common/scan_replace.tcl FORCE
	$(call tile_stamp)

$(G_TILE_STAMPS)/place.sha256: flow/vre_tile/place.mk flow/common/scan_stitch.tcl FORCE
	$(call tile_stamp)

$(G_TILE_STAMPS)/cts.sha256: flow/vre_tile/cts.mk flow/vre_tile/clock_gates.tcl \
                             flow/vre_tile/post_cts.tcl $(G_TILE_SDC) FORCE
	$(call tile_stamp)

$(G_TILE_STAMPS)/timing_report.sha256: flow/common/report_timing.tcl constraints/vre_tile_g1200_flow.sdc \
                                       constraints/vre_tile_g1200_func.sdc constraints/vre_tile_g1200_shift.sdc \
                                       constraints/vre_tile_g1200_common.sdc /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(G_TILE_RESULTS)/1_synth.odb: $(G_TILE_STAMPS)/synth.sha256
	$(G_TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

# The outline is release 1.x's, not one derived from this synthesis. It is
# copied by the floorplan stage, whose stamp holds its checksum, so that a
# start file written again with the same content reruns nothing.
$(G_TILE_RESULTS)/2_floorplan.odb: $(G_TILE_RESULTS)/1_synth.odb $(G_TILE_STAMPS)/floorplan.sha256
	cp g1200/start/vre_tile.mk $(G_TILE_WORK)/outline.mk
	$(G_TILE_FLOW) do-floorplan

$(G_TILE_RESULTS)/3_3_place_gp.odb: $(G_TILE_RESULTS)/2_floorplan.odb $(G_TILE_STAMPS)/place.sha256
	$(G_TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(G_TILE_RESULTS)/3_place.odb: $(G_TILE_RESULTS)/3_3_place_gp.odb
	$(G_TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(G_TILE_RESULTS)/4_cts.odb: $(G_TILE_RESULTS)/3_place.odb $(G_TILE_STAMPS)/cts.sha256
	$(G_TILE_FLOW) do-4_1_cts do-4_cts

$(G_TILE_RESULTS)/5_1_grt.odb: $(G_TILE_RESULTS)/4_cts.odb
	$(G_TILE_FLOW) do-5_1_grt

$(G_TILE_RESULTS)/5_route.odb: $(G_TILE_RESULTS)/5_1_grt.odb
	$(G_TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(G_TILE_RESULTS)/6_final.odb: $(G_TILE_RESULTS)/5_route.odb
	$(G_TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(G_TILE_RESULTS)/6_final.gds: $(G_TILE_RESULTS)/6_final.odb
	$(G_TILE_FLOW) do-gds

$(G_TILE_RESULTS)/6_final.v $(G_TILE_RESULTS)/6_final.spef: $(G_TILE_RESULTS)/6_final.odb ;

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Named STAGE_MODE_CORNER.rpt, one corner a session, each with its failing
# endpoints (.end) and the worst slack at each port (.ports).
$(G_TILE_REPORTS)/place_%.rpt: $(G_TILE_RESULTS)/3_place.odb $(G_TILE_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_g1200_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_FILE=$@ REPORT_ENDPOINTS=$(@:.rpt=.end) \
	    $(G_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=3_report_$*
	test -s $@

$(G_TILE_REPORTS)/cts_%.rpt: $(G_TILE_RESULTS)/4_cts.odb $(G_TILE_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_g1200_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_FILE=$@ REPORT_ENDPOINTS=$(@:.rpt=.end) \
	    $(G_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=4_report_$*
	test -s $@

$(G_TILE_REPORTS)/route_%.rpt: $(G_TILE_RESULTS)/6_final.odb $(G_TILE_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_g1200_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_SPEF=$(G_TILE_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    REPORT_ENDPOINTS=$(@:.rpt=.end) REPORT_PORT_SLACK=$(@:.rpt=.ports) \
	    $(G_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=6_report_$*
	test -s $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: g1200-tile-synth g1200-tile-floorplan g1200-tile-gpl g1200-tile-place g1200-tile-cts g1200-tile-final
.PHONY: g1200-tile-cts-report g1200-tile-route-report g1200-tile-check g1200-tile-check-gpl
.PHONY: g1200-tile-start-area g1200-tile-clean

g1200-tile-synth: $(G_TILE_RESULTS)/1_synth.odb

g1200-tile-floorplan: $(G_TILE_RESULTS)/2_floorplan.odb

g1200-tile-gpl: $(G_TILE_RESULTS)/3_3_place_gp.odb

g1200-tile-place: $(G_TILE_RESULTS)/3_place.odb

g1200-tile-cts: $(G_TILE_RESULTS)/4_cts.odb

g1200-tile-final: $(G_TILE_RESULTS)/6_final.gds

g1200-tile-cts-report: $(G_TILE_REPORTS)/cts_func_slow.rpt $(G_TILE_REPORTS)/cts_func_fast.rpt
	scripts/endpoint_classes.py $(G_TILE_REPORTS)/cts_func_slow.end $(G_TILE_REPORTS)/cts_func_fast.end

g1200-tile-route-report: $(addprefix $(G_TILE_REPORTS)/route_, func_slow.rpt func_fast.rpt shift_slow.rpt shift_fast.rpt)
	scripts/endpoint_classes.py $(patsubst %.rpt,%.end,$^)

g1200-tile-check: $(G_TILE_RESULTS)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --odb $< --settings $(G_TILE_CONFIG) --limits signoff/vre_tile_g1200.limits.toml

g1200-tile-check-gpl: $(G_TILE_RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --odb $< --settings $(G_TILE_CONFIG) --limits signoff/vre_tile_g1200.limits.toml

# The synthesized area against release 1.x's, over the start's core
g1200-tile-start-area: $(G_TILE_RESULTS)/1_synth.odb
	scripts/check_start_area.py tile --stat $(G_TILE_REPORTS)/synth_stat.txt --lef $(TILE_CELL_LEF) \
	    --outline g1200/start/vre_tile.mk --settings flow/vre_tile_g1200/config.mk

g1200-tile-clean:
	rm -rf $(G_TILE_WORK)

# ============================================================================
# Release 1.1 timed at 833 ps
# ============================================================================

# The grade's first measurement: release 1.1's routed tile and ECO top at
# 833 ps, each level alone and flat, at SS and FF in both modes. The tile
# keeps release 1.x's budgets, in copies of its mode SDCs at the new
# period. The flat functional session also writes the flat slack at each
# tile port, which tile_budgets.py sets against the tile's own.
G1200_MEASURE = build/g1200_measure

$(G1200_MEASURE)/sdc/vre_tile_%.sdc: constraints/vre_tile_%.sdc
	mkdir -p $(@D)
	sed -e 's/-period 889 /-period 833 /' $< > $@
	grep -q -- '-period 833 \|-period 10000 ' $@

$(G1200_MEASURE)/tile_%.rpt: $(TILE_RESULTS)/6_final.odb $(G1200_MEASURE)/sdc/vre_tile_func.sdc \
                             $(G1200_MEASURE)/sdc/vre_tile_shift.sdc flow/common/report_timing.tcl
	REPORT_ODB=$< REPORT_SDC=$(G1200_MEASURE)/sdc/vre_tile_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    REPORT_ENDPOINTS=$(@:.rpt=.end) REPORT_PORT_SLACK=$(@:.rpt=.ports) \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=g1200_measure_$*
	test -s $@

$(G1200_MEASURE)/top_%.rpt: $(ECO_RESULTS)/6_final.odb constraints/vre_top_g1200_func.sdc \
                            constraints/vre_top_g1200_shift.sdc constraints/vre_top_g1200_common.sdc \
                            flow/common/report_timing.tcl
	REPORT_ODB=$< REPORT_SDC=constraints/vre_top_g1200_$(top_report_mode).sdc \
	    REPORT_CORNER=$(top_report_corner) REPORT_SPEF=$(ECO_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    REPORT_ENDPOINTS=$(@:.rpt=.end) \
	    $(ECO_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=g1200_measure_$*
	test -s $@

G1200_MEASURE_FLAT = FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
                     FLAT_OUT=$(G1200_MEASURE)/flat FLAT_SDC_STEM=constraints/vre_top_g1200 \
                     FLAT_LIMITS=signoff/vre_top_g1200.limits.toml

G1200_MEASURE_REPORTS = $(foreach level,tile top,$(foreach run,func_slow func_fast shift_slow shift_fast, \
                          $(G1200_MEASURE)/$(level)_$(run).rpt))

.PHONY: g1200-measure

g1200-measure: $(G1200_MEASURE_REPORTS)
	$(MAKE) --no-print-directory $(G1200_MEASURE_FLAT) \
	    $(addprefix $(G1200_MEASURE)/flat/, func_slow.done func_fast.done shift_slow.done shift_fast.done)
	scripts/endpoint_classes.py --check setup $(G1200_MEASURE)/tile_func_slow.end \
	    $(G1200_MEASURE)/top_func_slow.end $(G1200_MEASURE)/flat/func_slow.end
	scripts/endpoint_classes.py --check hold $(G1200_MEASURE)/tile_func_fast.end \
	    $(G1200_MEASURE)/top_func_fast.end $(G1200_MEASURE)/flat/func_fast.end
	scripts/tile_budgets.py --tile $(G1200_MEASURE)/tile_func_slow.ports \
	    --flat $(G1200_MEASURE)/flat/func_slow.budgets --budget lanes=550 --budget broadcast=450 --budget controls=450 \
	    --budget spine_outputs=450 --budget scan_inputs=333.2 --budget scan_outputs=333.2

# ============================================================================
# Top of the grade
# ============================================================================

# The grade's top runs the top rules of the Makefile with its own
# configuration, sources, constraints and tile views, in a work folder of
# its own. Its tile is the grade's tile.
G_TOP_WORK    = $(CURDIR)/build/vre_top_g1200
G_TOP_RESULTS = $(G_TOP_WORK)/results/asap7/vre_top/base
# The top's GDS merges the grade's tile, in place of release 1.x's that the
# top's route settings name. As a command-line variable it reaches the
# flow's own make too.
G_TOP_ARGS    = TOP_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk TOP_WORK=$(G_TOP_WORK) \
                TOP_JSON=$(CURDIR)/g1200/design.json TOP_SDC_STEM=constraints/vre_top_g1200 \
                TILE_DATABASE_DIR=$(G_TILE_RESULTS) TILE_VIEWS=$(G_TOP_WORK)/tile \
                TILE_VIEW_SDC=$(CURDIR)/flow/vre_top_g1200/tile_views.sdc \
                ADDITIONAL_GDS=$(G_TILE_RESULTS)/6_final.gds \
                TOP_CLOCK_MEAN_MIN=$(G1200_CLOCK_MEAN_MIN)

# The grade keeps release 1.x's mean clock arrival at the top's flops,
# 438.8 ps at SS (G1200_MEAN_REFERENCE below), within 10 ps. Balanced to the
# grade's tile, whose tree is shorter, run 1's routed mean read 424.7 ps,
# 4.1 ps below its placement estimate of 428.8 ps. The tree therefore takes
# delay buffers ahead of its trunk (flow/vre_top/post_cts.tcl) until the
# estimate reaches 438.8 + 4.1 ps less half the 18.6 ps that one BUFx2 adds
# there at SS (measured on run 1's tree), so that the routed mean lands
# within half a buffer of the reference.
G1200_CLOCK_MEAN_MIN = 433.6

G_TOP_STAGES = views synth floorplan gpl place cts grt route final gds report clock timing clean

.PHONY: $(addprefix g1200-top-,$(G_TOP_STAGES))

$(addprefix g1200-top-,$(G_TOP_STAGES)): g1200-top-%: $(G1200_STAMP)
	$(MAKE) --no-print-directory $(G_TOP_ARGS) top-$*

# The top's cell area as floorplan.py reads it from the grade's synthesis,
# against release 1.x's, over the start's spine rows
.PHONY: g1200-top-start-area

g1200-top-start-area: $(G1200_STAMP)
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(G_TOP_WORK)/outline.mk
	scripts/check_start_area.py top --synth-outline $(G_TOP_WORK)/outline.mk \
	    --outline g1200/start/vre_top.mk --settings flow/vre_top_g1200/config.mk

# ----------------------------------------------------------------------------
# Flat timing and clock arrival over both grade levels
# ----------------------------------------------------------------------------

# Release 1.x's mean clock arrival at the top's flops, in ps at SS and FF,
# which the cluster balances its neighbouring registers to.
G1200_MEAN_REFERENCE = slow=438.8,fast=269.9

G_FLAT = FLAT_TOP_NETLIST=$(G_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(G_TOP_RESULTS)/6_final.spef \
         FLAT_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(G_TILE_RESULTS)/6_final.spef \
         FLAT_OUT=build/flat_g1200 FLAT_SDC_STEM=constraints/vre_top_g1200 \
         FLAT_LIMITS=signoff/vre_top_g1200.limits.toml FLAT_CONFIG=signoff/vre_top_g1200.toml \
         FLAT_MEAN_REFERENCE=$(G1200_MEAN_REFERENCE)

.PHONY: g1200-flat-timing g1200-clock-insertion g1200-tile-budgets

g1200-flat-timing: $(G1200_STAMP)
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(G_FLAT) flat-timing

g1200-clock-insertion: $(G1200_STAMP)
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(G_FLAT) clock-insertion

# The grade's tile budgets against its own flat timing
g1200-tile-budgets: $(G_TILE_REPORTS)/route_func_slow.rpt g1200-flat-timing
	scripts/tile_budgets.py --tile $(G_TILE_REPORTS)/route_func_slow.ports \
	    --flat build/flat_g1200/func_slow.budgets --budget lanes=590 --budget broadcast=610 --budget controls=640 \
	    --budget spine_outputs=670 --budget scan_inputs=333.2 --budget scan_outputs=333.2

# ----------------------------------------------------------------------------
# Own checks of the grade's layouts
# ----------------------------------------------------------------------------

.PHONY: g1200-tile-slvt g1200-tile-gated g1200-tile-scan-shift g1200-tile-checks
.PHONY: g1200-top-checks g1200-four-state

g1200-tile-slvt: $(G_TILE_RESULTS)/6_final.odb
	python3 scripts/check_slvt_share.py $<

g1200-tile-gated: $(G_TILE_RESULTS)/6_final.odb
	python3 scripts/check_gated_share.py $(G_TILE_RESULTS)/6_final.v

g1200-tile-scan-shift: $(G_TILE_RESULTS)/6_final.odb
	SCAN_SHIFT_WORK=build/checks/scan_shift_vre_tile_g1200 \
	    scripts/scan_shift.sh $(G_TILE_REPORTS)/scan_chains.rpt $(G_TILE_RESULTS)/6_final.v

g1200-tile-checks: g1200-tile-slvt g1200-tile-gated g1200-tile-scan-shift

# The top's checks read the grade's databases by path. The top's own
# database has no rule in that make, so the checks never rebuild it.
g1200-top-checks: $(G_TILE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-checks \
	    CHECK_TOP_ODB=$(G_TOP_RESULTS)/6_final.odb CHECK_TOP_NETLIST=$(G_TOP_RESULTS)/6_final.v \
	    CHECK_TOP_CHAINS=$(G_TOP_WORK)/reports/asap7/vre_top/base/scan_chains.rpt \
	    CHECK_TILE_ODB=$(G_TILE_RESULTS)/6_final.odb CHECK_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v \
	    CHECK_TILE_CHAINS=$(G_TILE_REPORTS)/scan_chains.rpt CHECK_SCAN_WORK=build/checks/scan_shift_vre_top_g1200

g1200-four-state: $(G1200_STAMP)
	scripts/four_state.sh --source $(G1200_SOURCE)

# ----------------------------------------------------------------------------
# Sign-off runs of the grade
# ----------------------------------------------------------------------------

G_TILE_SIGNOFF_OUT ?= build/signoff/vre_tile_g1200_full
G_TOP_SIGNOFF_OUT  ?= build/signoff/vre_top_g1200_full

.PHONY: g1200-tile-signoff g1200-top-signoff

g1200-tile-signoff: $(G_TILE_RESULTS)/6_final.gds
	signoff run signoff/vre_tile_g1200.toml -j $(NUM_CORES) --out $(G_TILE_SIGNOFF_OUT)
	$(call signoff_verdict,$(G_TILE_SIGNOFF_OUT))

# The top's run reads the tile's whole run as its macro's report.
g1200-top-signoff: $(G1200_STAMP)
	$(MAKE) --no-print-directory $(G_TOP_ARGS) top-gds
	signoff run signoff/vre_top_g1200.toml -j $(NUM_CORES) --out $(G_TOP_SIGNOFF_OUT)
	$(call signoff_verdict,$(G_TOP_SIGNOFF_OUT))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

runs/vre_tile_g1200_route.png: $(G_TILE_RESULTS)/6_final.odb flow/common/picture.tcl
	PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(G_TILE_WORK)/route_picture.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl
	convert $(G_TILE_WORK)/route_picture.png -colors 16 $@

G_TOP_PICTURE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk WORK_HOME=$(G_TOP_WORK) \
                TOP_DESIGN_JSON=$(CURDIR)/g1200/design.json TILE_VIEWS=$(G_TOP_WORK)/tile \
                NUM_CORES=$(TOP_CORES) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl

runs/vre_top_g1200_route.png: $(G_TOP_RESULTS)/6_final.odb flow/vre_top/picture.tcl
	$(G_TOP_PICTURE) RUN_LOG_NAME_STEM=picture_route PICTURE_ODB=$< PICTURE_WIDTH=800 \
	    PICTURE_FILE=$(G_TOP_WORK)/route_picture.png PICTURE_HIDDEN='M1 V1 M8 V8 M9'
	convert $(G_TOP_WORK)/route_picture.png -colors 16 $@

.PHONY: g1200-pictures

g1200-pictures: runs/vre_tile_g1200_route.png runs/vre_top_g1200_route.png
