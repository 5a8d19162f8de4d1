# ============================================================================
# Makefile  Build targets of the Olavarria-VRE block
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Every tool run is held to 8 threads, so that runs can go side by side.
NUM_CORES := 8
export NUM_CORES
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad

# ============================================================================
# Tile flow
# ============================================================================

TILE_CONFIG   = $(CURDIR)/flow/vre_tile/config.mk
TILE_WORK    ?= $(CURDIR)/build/vre_tile
TILE_RESULTS  = $(TILE_WORK)/results/asap7/vre_tile/base
TILE_REPORTS  = $(TILE_WORK)/reports/asap7/vre_tile/base
TILE_STAMPS   = $(TILE_WORK)/stamps
TILE_JSON    ?= $(CURDIR)/designs/vre_tile.json

# The platform assigns DONT_USE_CELLS outright, so the list is given on the
# command line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
            TILE_DESIGN_JSON=$(TILE_JSON) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_RTL      = $(shell python3 flow/common/design_files.py $(TILE_JSON) $(CURDIR) 2>/dev/null)
TILE_SDC      = constraints/vre_tile_flow.sdc constraints/vre_tile_common.sdc /opt/signoff/sdc.tcl
TILE_CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# Each stage depends on a stamp that holds the checksums of its inputs. A
# stamp is rewritten only when one of them changes, so a checkout laid anew
# over the cached build reruns nothing, and an edit reruns the stages that
# read the file and those after them. The lines run under make -n too, so
# that a dry run shows what would be rebuilt. Each make writes its own
# temporary file, because two makes in one tree (a check beside a build)
# once wrote into the same file and left a stamp that listed no input.
define tile_stamp
	+@mkdir -p $(@D)
	+@new=$@.$$$$.new; \
	  (cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^))) > $$new && \
	  echo '$(1)' >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: $(TILE_STAMPS)/%.sha256

$(TILE_STAMPS)/synth.sha256: $(TILE_JSON) $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) \
                             flow/common/design_files.py FORCE
	+@test -n "$(TILE_RTL)" || python3 flow/common/design_files.py $(TILE_JSON) $(CURDIR)
	$(call tile_stamp,DONT_USE_CELLS $(TILE_DONT_USE))

$(TILE_STAMPS)/floorplan.sha256: flow/vre_tile/floorplan.mk flow/common/outline.py \
                                 flow/vre_tile/pins.tcl flow/vre_tile/pdn.tcl \
                                 flow/vre_tile/layer_rc.tcl flow/common/scan_replace.tcl FORCE
	$(call tile_stamp)

$(TILE_STAMPS)/place.sha256: flow/vre_tile/place.mk flow/common/scan_stitch.tcl FORCE
	$(call tile_stamp)

$(TILE_STAMPS)/cts.sha256: flow/vre_tile/cts.mk flow/vre_tile/clock_gates.tcl \
                           flow/vre_tile/post_cts.tcl $(TILE_SDC) FORCE
	$(call tile_stamp)

$(TILE_STAMPS)/place_report_%.sha256: flow/common/report_place.tcl constraints/vre_tile_%.sdc \
                                      constraints/vre_tile_common.sdc /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

$(TILE_STAMPS)/timing_report.sha256: flow/common/report_timing.tcl constraints/vre_tile_flow.sdc \
                                     constraints/vre_tile_func.sdc constraints/vre_tile_shift.sdc \
                                     constraints/vre_tile_common.sdc /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

$(TILE_STAMPS)/picture.sha256: flow/common/picture.tcl FORCE
	$(call tile_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_WORK)/outline.mk: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha256
	python3 flow/common/outline.py --stat $(TILE_REPORTS)/synth_stat.txt \
	    --lef $(TILE_CELL_LEF) --settings flow/vre_tile/floorplan.mk --output $@

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_WORK)/outline.mk $(TILE_STAMPS)/floorplan.sha256
	$(TILE_FLOW) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha256
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha256
	$(TILE_FLOW) do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_FLOW) do-gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

$(TILE_REPORTS)/place_%.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/place_report_%.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_$*.sdc REPORT_FILE=$@ \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_$*
	test -s $@

# Stage reports are named STAGE_MODE_CORNER.rpt, one corner a session. The
# routed ones read the SPEF of the final report.
tile_report_mode   = $(word 1,$(subst _, ,$*))
tile_report_corner = $(word 2,$(subst _, ,$*))

$(TILE_REPORTS)/cts_%.rpt: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_FILE=$@ \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=4_report_$*
	test -s $@

$(TILE_REPORTS)/route_%.rpt: $(TILE_RESULTS)/6_final.odb $(TILE_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=constraints/vre_tile_$(tile_report_mode).sdc \
	    REPORT_CORNER=$(tile_report_corner) REPORT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=6_report_$*
	test -s $@

# A 16-colour palette keeps each committed picture near 150 kB.
runs/vre_tile_place.png: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/picture.sha256
	PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(TILE_WORK)/place_picture.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl
	convert $(TILE_WORK)/place_picture.png -colors 16 $@

runs/vre_tile_route.png: $(TILE_RESULTS)/6_final.odb $(TILE_STAMPS)/picture.sha256
	PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(TILE_WORK)/route_picture.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl
	convert $(TILE_WORK)/route_picture.png -colors 16 $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TILE_SIGNOFF_OUT ?= build/signoff/vre_tile

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final
.PHONY: tile-report tile-cts-report tile-route-report tile-picture tile-signoff
.PHONY: tile-check tile-check-gpl tile-check-final tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: $(TILE_RESULTS)/3_place.odb

tile-cts: $(TILE_RESULTS)/4_cts.odb

tile-route: $(TILE_RESULTS)/5_route.odb

tile-final: $(TILE_RESULTS)/6_final.gds

tile-report: $(TILE_REPORTS)/place_func.rpt $(TILE_REPORTS)/place_flow.rpt
	cat $^

tile-cts-report: $(TILE_REPORTS)/cts_func_slow.rpt $(TILE_REPORTS)/cts_func_fast.rpt
	cat $^

tile-route-report: $(TILE_REPORTS)/route_func_slow.rpt $(TILE_REPORTS)/route_func_fast.rpt \
                   $(TILE_REPORTS)/route_shift_slow.rpt $(TILE_REPORTS)/route_shift_fast.rpt
	cat $^

tile-picture: runs/vre_tile_place.png runs/vre_tile_route.png

tile-signoff: $(TILE_RESULTS)/6_final.gds
	signoff run signoff/vre_tile.toml -j $(NUM_CORES) --out $(TILE_SIGNOFF_OUT)
	python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print("verdict", v); sys.exit(v != "PASS")' \
	    $(TILE_SIGNOFF_OUT)/report.json

tile-check: $(TILE_RESULTS)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --odb $< --settings $(TILE_CONFIG) --limits signoff/vre_tile.limits.toml

tile-check-gpl: $(TILE_RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --odb $< --settings $(TILE_CONFIG) --limits signoff/vre_tile.limits.toml

tile-check-final: $(TILE_RESULTS)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	    --odb $< --settings $(TILE_CONFIG) --limits signoff/vre_tile.limits.toml

tile-clean:
	rm -rf $(TILE_WORK)

# ============================================================================
# Top flow
# ============================================================================

TOP_CONFIG  ?= $(CURDIR)/flow/vre_top/config.mk
TOP_WORK    ?= $(CURDIR)/build/vre_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/vre_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/vre_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/vre_top/base
TOP_STAMPS   = $(TOP_WORK)/stamps
TOP_JSON    ?= $(CURDIR)/design.json

# The top's stages follow the tile's in a full build, so the top is held to
# the same 8 threads.
TOP_CORES = 8

# The platform assigns DONT_USE_CELLS outright, so the list is given on the
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform's *xp* pattern also bars the HB delay cells. With BUFx2 as
# the only hold buffer, the repair after the tree put in 4,574 of them (487
# on bcast_pos at the west pins, where top run 5 kept most of its router
# markers and its worst drop), and the repair after global routing found
# 1,920 endpoints short of hold again. From the tree on, the xp families of
# the kit (A2O1A1I, AOI, HA, INV, MAJI, NAND, NOR, O2A1O1I, OAI, XNOR, XOR)
# are therefore barred one by one, which leaves HB free: a trial from the
# same placement took 2,564 HB4xp67 (262 um2 against 333 um2), found 26
# endpoints short at global routing and read +51.1 ps of setup there, with
# no overflow. Synthesis and placement keep the platform's list: with HB
# free, ABC took 498 HB1xp67 as buffers and the timing-driven placement
# moved 463 cells onto the tiles, which legalization could not place.
TOP_XP_FAMILIES   = A HA INV MAJ NAND NOR O X
TOP_HOLD_DONT_USE = *x1p*_ASAP7* $(foreach family,$(TOP_XP_FAMILIES),$(family)*xp*_ASAP7*) \
                    SDF* ICG* DFFHQx4_ASAP7_75t_*


TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           TOP_DESIGN_JSON=$(TOP_JSON) TILE_VIEWS=$(TILE_VIEWS) \
           NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# From the tree on, the HB delay cells are free for hold repair.
TOP_LATE = $(TOP_FLOW) DONT_USE_CELLS='$(TOP_HOLD_DONT_USE)'

TOP_RTL = $(shell python3 flow/vre_top/top_files.py $(TOP_JSON) $(CURDIR) 2>/dev/null)
# The grade's top runs these rules with its own configuration, constraints
# and tile (make/g1200.mk).
TOP_SDC_STEM ?= constraints/vre_top
TOP_SDC = $(TOP_SDC_STEM)_flow.sdc $(TOP_SDC_STEM)_common.sdc /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The views come from the furthest stage of the tile database, one corner
# in each session, so that the fast view keeps its own clock-to-output.
# The database is no prerequisite, because its rules belong to the tile
# flow: top-views writes the views again after a tile run.
TILE_VIEWS       ?= $(TOP_WORK)/tile
TILE_DATABASE_DIR ?= $(CURDIR)/build/vre_tile/results/asap7/vre_tile/base
TILE_SOURCE       = $(lastword $(wildcard $(addprefix $(TILE_DATABASE_DIR)/, \
                      3_3_place_gp.odb 3_place.odb 4_cts.odb 6_final.odb)))
TILE_VIEW_FILES   = $(TILE_VIEWS)/vre_tile.lef $(TILE_VIEWS)/vre_tile_ss.lib \
                    $(TILE_VIEWS)/vre_tile_tt.lib $(TILE_VIEWS)/vre_tile_ff.lib

TILE_VIEW_SDC ?= $(CURDIR)/flow/vre_top/tile_views.sdc
TOP_VIEW_RUN   = $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/tile_views.tcl \
                 TILE_DATABASE=$(TILE_SOURCE) TILE_VIEW_SDC=$(TILE_VIEW_SDC)

define top_write_views
	@test -n "$(TILE_SOURCE)" || { echo "no placed tile under $(TILE_DATABASE_DIR)"; exit 1; }
	mkdir -p $(TILE_VIEWS)
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=tile_views_slow VIEW_CORNER=slow \
	    VIEW_LIB=$(TILE_VIEWS)/vre_tile_ss.lib VIEW_LEF=$(TILE_VIEWS)/vre_tile.lef
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=tile_views_typical VIEW_CORNER=typical \
	    VIEW_LIB=$(TILE_VIEWS)/vre_tile_tt.lib
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=tile_views_fast VIEW_CORNER=fast \
	    VIEW_LIB=$(TILE_VIEWS)/vre_tile_ff.lib
endef

$(TILE_VIEW_FILES) &: flow/vre_top/tile_views.tcl $(TILE_VIEW_SDC)
	$(top_write_views)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# The top's stages follow the same checksum stamps as the tile's, so a stage
# reruns when the content of one of its inputs changes. The tile views are
# inputs of synthesis, since the tile enters it by its Liberty and the
# floorplan by its LEF.
.PRECIOUS: $(TOP_STAMPS)/%.sha256

$(TOP_STAMPS)/synth.sha256: $(TOP_JSON) $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) \
                            flow/vre_top/top_files.py $(TILE_VIEW_FILES) FORCE
	+@test -n "$(TOP_RTL)" || python3 flow/vre_top/top_files.py $(TOP_JSON) $(CURDIR)
	$(call tile_stamp,DONT_USE_CELLS $(TOP_DONT_USE))

$(TOP_STAMPS)/floorplan.sha256: flow/vre_top/floorplan.mk flow/vre_top/floorplan.py \
                                flow/common/outline.py flow/vre_top/pins.tcl \
                                flow/vre_top/tiles.tcl flow/vre_top/spine.tcl \
                                flow/vre_top/pdn.tcl flow/vre_top/bump_landings.tcl \
                                flow/common/scan_replace.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/place.sha256: flow/vre_top/place.mk flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/cts.sha256: flow/vre_top/cts.mk flow/vre_top/pre_cts.tcl flow/vre_top/clock_trunk.tcl \
                          flow/vre_top/post_cts.tcl flow/vre_top/clock_arrivals.tcl \
                          flow/vre_top/scan_stitch.tcl flow/vre_top/wire_rc.tcl $(TOP_SDC) FORCE
	$(call tile_stamp,DONT_USE_CELLS $(TOP_HOLD_DONT_USE)$(if $(TOP_CLOCK_MEAN_MIN), TOP_CLOCK_MEAN_MIN=$(TOP_CLOCK_MEAN_MIN)))

$(TOP_STAMPS)/route.sha256: flow/vre_top/route.mk flow/vre_top/pre_grt.tcl \
                            flow/vre_top/legalize.tcl flow/vre_top/layer_rc.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/route_flip.sha256: flow/vre_top/route_flip.tcl flow/vre_top/eco_route.tcl FORCE
	$(call tile_stamp,TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(TOP_STAMPS)/route_repair.sha256: flow/vre_top/route_extract.tcl flow/vre_top/route_repair.tcl \
                                   flow/vre_top/route_eco.tcl flow/vre_top/eco_route.tcl \
                                   flow/vre_top/legalize.tcl FORCE
	$(call tile_stamp,TOP_ECO_ITERATIONS=10 40 TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS))

$(TOP_STAMPS)/gds.sha256: $(wildcard $(TILE_DATABASE_DIR)/6_final.gds) FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/place_report.sha256: flow/vre_top/report_gpl.tcl $(TOP_SDC_STEM)_func.sdc \
                                   $(TOP_SDC_STEM)_common.sdc /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/clock_report.sha256: flow/vre_top/report_clock.tcl flow/vre_top/clock_arrivals.tcl \
                                   $(TOP_SDC_STEM)_func.sdc $(TOP_SDC_STEM)_common.sdc \
                                   /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/timing_report.sha256: flow/common/report_timing.tcl $(TOP_SDC_STEM)_func.sdc \
                                    $(TOP_SDC_STEM)_shift.sdc $(TOP_SDC_STEM)_common.sdc \
                                    /opt/signoff/sdc.tcl FORCE
	$(call tile_stamp)

$(TOP_STAMPS)/picture.sha256: flow/vre_top/picture.tcl FORCE
	$(call tile_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_WORK)/outline.mk: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/floorplan.py \
	    RUN_LOG_NAME_STEM=floorplan_numbers FLOORPLAN_OUTPUT=$@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/outline.mk $(TOP_STAMPS)/floorplan.sha256
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha256
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha256
	$(TOP_LATE) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha256
	$(TOP_LATE) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_LATE) do-5_2_route do-5_3_fillcell

# Three ECO stages on the routed database follow detailed routing. The
# first mirrors the cells at the router's last markers and routes their
# nets again (route_flip.tcl). The second repairs slew, setup and hold on
# extracted wires (route_extract.tcl, then route_repair.tcl) and routes the
# nets that it touched (route_eco.tcl), or every signal net again if the
# router stops on an untouched pin. The third mirrors the cells at any
# marker that the second left. Its database takes the place of the filled
# one as the routed stage. Where the router of an ECO stage stops on a pin
# without access point, that pin's net loses its wires too and the router
# runs again, for at most five rounds (eco_route.tcl).
TOP_ECO_ACCESS_ROUNDS = 5
TOP_FLIP   = $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/route_flip.tcl TOP_FLIP_ITERATIONS=10 \
             TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS)
TOP_REPAIR = $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/route_repair.tcl
TOP_ECO    = $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/route_eco.tcl \
             TOP_ECO_ACCESS_ROUNDS=$(TOP_ECO_ACCESS_ROUNDS) ECO_INPUT=5_5_route_repair_unrouted ECO_OUTPUT=5_5_route_repair

$(TOP_RESULTS)/5_4_route_flip.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/route_flip.sha256
	$(TOP_FLIP) RUN_LOG_NAME_STEM=5_4_route_flip ECO_INPUT=5_3_fillcell \
	    ECO_MARKERS=5_route_drc.rpt ECO_OUTPUT=5_4_route_flip

$(TOP_RESULTS)/5_5_route_repair.odb: $(TOP_RESULTS)/5_4_route_flip.odb $(TOP_STAMPS)/route_repair.sha256
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/route_extract.tcl RUN_LOG_NAME_STEM=5_5_route_extract \
	    ECO_INPUT=5_4_route_flip ECO_OUTPUT=5_5_route_repair
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=5_5_route_repair ECO_INPUT=5_4_route_flip ECO_OUTPUT=5_5_route_repair
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_5_route_eco TOP_ECO_REROUTE_ALL=0 TOP_ECO_ITERATIONS=10 || \
	    $(TOP_ECO) RUN_LOG_NAME_STEM=5_5_route_eco_all TOP_ECO_REROUTE_ALL=1 TOP_ECO_ITERATIONS=40

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_5_route_repair.odb
	$(TOP_FLIP) RUN_LOG_NAME_STEM=5_6_route_flip ECO_INPUT=5_5_route_repair \
	    ECO_MARKERS=5_5_route_repair_drc.rpt ECO_OUTPUT=5_6_route_flip
	cp $(TOP_RESULTS)/5_6_route_flip.odb $@
	$(TOP_LATE) do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/gds.sha256
	$(TOP_LATE) do-gds

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Placement reports read the SS view with placement parasitics and ideal
# clocks.
$(TOP_REPORTS)/top_gpl.rpt: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/place_report.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/report_gpl.tcl \
	    RUN_LOG_NAME_STEM=report_gpl ODB_FILE=$< REPORT_FILE=$@ \
	    REPORT_SDC=$(CURDIR)/$(TOP_SDC_STEM)_func.sdc
	test -s $@

$(TOP_REPORTS)/top_place.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/place_report.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/report_gpl.tcl \
	    RUN_LOG_NAME_STEM=report_place ODB_FILE=$< REPORT_FILE=$@ \
	    REPORT_SDC=$(CURDIR)/$(TOP_SDC_STEM)_func.sdc
	test -s $@

# Clock reports are named clock_STAGE_CORNER.rpt and timing reports
# timing_STAGE_MODE_CORNER.rpt, one corner a session. The routed ones read
# the SPEF of the final report.
top_report_mode   = $(word 1,$(subst _, ,$*))
top_report_corner = $(word 2,$(subst _, ,$*))

$(TOP_REPORTS)/clock_cts_%.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/clock_report.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/report_clock.tcl \
	    RUN_LOG_NAME_STEM=4_clock_$* ODB_FILE=$< REPORT_CORNER=$* REPORT_FILE=$@ \
	    REPORT_SDC=$(CURDIR)/$(TOP_SDC_STEM)_func.sdc

$(TOP_REPORTS)/clock_route_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/clock_report.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/report_clock.tcl \
	    RUN_LOG_NAME_STEM=6_clock_$* ODB_FILE=$< REPORT_CORNER=$* REPORT_FILE=$@ \
	    REPORT_SDC=$(CURDIR)/$(TOP_SDC_STEM)_func.sdc SPEF_FILE=$(TOP_RESULTS)/6_final.spef

$(TOP_REPORTS)/timing_cts_%.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=$(TOP_SDC_STEM)_$(top_report_mode).sdc \
	    REPORT_CORNER=$(top_report_corner) REPORT_FILE=$@ \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=4_report_$*
	test -s $@

$(TOP_REPORTS)/timing_route_%.rpt: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/timing_report.sha256
	REPORT_ODB=$< REPORT_SDC=$(TOP_SDC_STEM)_$(top_report_mode).sdc \
	    REPORT_CORNER=$(top_report_corner) REPORT_SPEF=$(TOP_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=6_report_$*
	test -s $@

TOP_CLOCK_REPORTS  = $(addprefix $(TOP_REPORTS)/clock_, $(addsuffix .rpt, cts_slow cts_fast))
TOP_ROUTE_REPORTS  = $(addprefix $(TOP_REPORTS)/, $(addsuffix .rpt, clock_route_slow clock_route_fast \
                       timing_route_func_slow timing_route_func_fast timing_route_shift_slow \
                       timing_route_shift_fast))

runs/vre_top_gpl.png: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/picture.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(CURDIR)/$@ \
	    PICTURE_HIDDEN='M1 M2 V1 V2 V5 M6 V6 M7 V7 M8 V8 M9'

# A 16-colour palette keeps the committed picture near 150 kB.
runs/vre_top_route.png: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/picture.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	    PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(TOP_WORK)/route_picture.png \
	    PICTURE_HIDDEN='M1 V1 M8 V8 M9'
	convert $(TOP_WORK)/route_picture.png -colors 16 $@

# The supply mesh alone, with the M9 landings under the micro-bumps.
runs/vre_top_grid.png: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/picture.sha256
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/picture.tcl RUN_LOG_NAME_STEM=picture_grid \
	    PICTURE_ODB=$< PICTURE_WIDTH=800 PICTURE_FILE=$(TOP_WORK)/grid_picture.png \
	    PICTURE_HIDDEN='M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7'
	convert $(TOP_WORK)/grid_picture.png -colors 16 $@

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------

# The bumps are written into the committed sign-off configuration, so this
# runs on request and not as a prerequisite.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	$(OPENROAD) -python -exit flow/vre_top/bump_sources.py --odb $< \
	    --config signoff/vre_top.toml --command "make top-bumps"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-views top-synth top-floorplan top-gpl top-place top-cts top-grt top-route
.PHONY: top-final top-gds top-report top-clock top-timing top-picture top-bumps top-clean

top-views:
	$(top_write_views)

top-synth: $(TOP_RESULTS)/1_synth.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_RESULTS)/3_place.odb

top-cts: $(TOP_RESULTS)/4_cts.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.odb

top-gds: $(TOP_RESULTS)/6_final.gds

top-report: $(TOP_REPORTS)/top_gpl.rpt $(TOP_REPORTS)/top_place.rpt
	cat $^

top-clock: $(TOP_CLOCK_REPORTS)

top-timing: $(TOP_ROUTE_REPORTS)

top-picture: runs/vre_top_gpl.png runs/vre_top_route.png runs/vre_top_grid.png

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) $(TOP_WORK)/objects $(TOP_WORK)/outline.mk \
	    $(TOP_STAMPS)

# ============================================================================
# Project checks
# ============================================================================

.PHONY: ci four-state bench-long tile-slvt tile-gated tile-scan-shift tile-checks

# The test command of the repository, run by .ci/run.
ci:
	scripts/ci_steps.sh

four-state:
	scripts/four_state.sh

# Long overflow run, outside CI: words reach plus and minus 2^55
bench-long:
	scripts/bench_long.sh

# Own checks on the signed-off tile
tile-slvt: $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_slvt_share.py $<

tile-gated: $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_gated_share.py $(TILE_RESULTS)/6_final.v

tile-scan-shift: $(TILE_RESULTS)/6_final.odb
	scripts/scan_shift.sh $(TILE_REPORTS)/scan_chains.rpt $(TILE_RESULTS)/6_final.v

tile-checks: tile-slvt tile-gated tile-scan-shift

# ============================================================================
# Checks across the hierarchy, hand-off views and the full sign-off run
# ============================================================================

include make/eco.mk make/flat.mk make/checks.mk make/handoff.mk make/units.mk make/g1200.mk make/stream.mk make/pg.mk make/apb.mk
