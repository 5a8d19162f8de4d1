# ============================================================================
# handoff.mk  Hand-off views and the full sign-off run
# ============================================================================

# ============================================================================
# Hand-off views
# ============================================================================

# The default views are release 1.1's (the ECO top with release 1.0's tile).
# handoff writes release 2.2's, handoff-2.1 release 2.1's and handoff-2.0
# release 2.0's, with the same rules and the grade's tile, constraints and
# tile views.
HANDOFF_DIR ?= $(CURDIR)/build/handoff_1.1
HANDOFF_TILE = $(HANDOFF_DIR)/vre_tile
HANDOFF_TOP  = $(HANDOFF_DIR)/vre_top

# The view sessions keep their ORFS logs under the hand-off folder, so that
# they never write into the work folder of either level.
HANDOFF_WORK = $(HANDOFF_DIR)/work

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

HANDOFF_TILE_ODB     ?= $(TILE_RESULTS)/6_final.odb
HANDOFF_TILE_GDS     ?= $(TILE_RESULTS)/6_final.gds
HANDOFF_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
HANDOFF_TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef

HANDOFF_TOP_ODB      ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_TOP_GDS      ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST  ?= $(ECO_RESULTS)/6_final.v
HANDOFF_TOP_SPEF     ?= $(ECO_RESULTS)/6_final.spef

HANDOFF_TILE_SDC_STEM ?= constraints/vre_tile
HANDOFF_TOP_VIEW_SDC  ?= $(CURDIR)/flow/vre_top/top_views.sdc

# The final report writes the netlist and the SPEF beside the database.
$(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.odb ;
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb ;

# ----------------------------------------------------------------------------
# Files of each level
# ----------------------------------------------------------------------------

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .gds .lef _ss.lib _tt.lib _ff.lib .v .spef \
                  _func.sdc _shift.sdc)

HANDOFF_TILE_FILES = $(call handoff_files,vre_tile)
HANDOFF_TOP_FILES  = $(call handoff_files,vre_top)
HANDOFF_MANIFEST   = $(HANDOFF_DIR)/manifest.sha256

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Copies keep the time of their source, so that the check can tell a view
# written before its database.
HANDOFF_COPIES = $(addprefix $(HANDOFF_TILE)/vre_tile, .gds .lef _ss.lib _tt.lib _ff.lib .v .spef) \
                 $(addprefix $(HANDOFF_TOP)/vre_top, .gds .v .spef)

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp -p $< $@

$(HANDOFF_TILE)/vre_tile.gds:    $(HANDOFF_TILE_GDS)
$(HANDOFF_TILE)/vre_tile.v:      $(HANDOFF_TILE_NETLIST)
$(HANDOFF_TILE)/vre_tile.spef:   $(HANDOFF_TILE_SPEF)
$(HANDOFF_TILE)/vre_tile.lef:    $(TILE_VIEWS)/vre_tile.lef
$(HANDOFF_TILE)/vre_tile_ss.lib: $(TILE_VIEWS)/vre_tile_ss.lib
$(HANDOFF_TILE)/vre_tile_tt.lib: $(TILE_VIEWS)/vre_tile_tt.lib
$(HANDOFF_TILE)/vre_tile_ff.lib: $(TILE_VIEWS)/vre_tile_ff.lib

$(HANDOFF_TOP)/vre_top.gds:  $(HANDOFF_TOP_GDS)
$(HANDOFF_TOP)/vre_top.v:    $(HANDOFF_TOP_NETLIST)
$(HANDOFF_TOP)/vre_top.spef: $(HANDOFF_TOP_SPEF)

# ----------------------------------------------------------------------------
# Top LEF and Liberty
# ----------------------------------------------------------------------------

# One corner a session, with the tile's view of that corner, because with
# several corners loaded the fast view gets the slow clock-to-output.
HANDOFF_TOP_RUN = $(TOP_FLOW) WORK_HOME=$(HANDOFF_WORK) run \
                  RUN_SCRIPT=$(CURDIR)/flow/vre_top/top_views.tcl \
                  VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
                  VIEW_SDC=$(HANDOFF_TOP_VIEW_SDC)

# A SPEF node that the timer cannot place (STA-1652) leaves its net without
# parasitics, so a session that reports one fails.
HANDOFF_TOP_LOGS = $(HANDOFF_WORK)/logs/asap7/vre_top/base

HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(TILE_VIEW_FILES) \
                          flow/vre_top/top_views.tcl $(HANDOFF_TOP_VIEW_SDC)

$(HANDOFF_TOP)/vre_top_ss.lib $(HANDOFF_TOP)/vre_top.lef &: $(HANDOFF_TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_LOG_NAME_STEM=top_views_slow VIEW_CORNER=slow \
	    VIEW_TILE_LIB=$(TILE_VIEWS)/vre_tile_ss.lib VIEW_LIB=$(HANDOFF_TOP)/vre_top_ss.lib \
	    VIEW_LEF=$(HANDOFF_TOP)/vre_top.lef
	! grep -m1 STA-1652 $(HANDOFF_TOP_LOGS)/top_views_slow.log
	test -s $(HANDOFF_TOP)/vre_top_ss.lib
	test -s $(HANDOFF_TOP)/vre_top.lef

$(HANDOFF_TOP)/vre_top_tt.lib: $(HANDOFF_TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_LOG_NAME_STEM=top_views_typical VIEW_CORNER=typical \
	    VIEW_TILE_LIB=$(TILE_VIEWS)/vre_tile_tt.lib VIEW_LIB=$@
	! grep -m1 STA-1652 $(HANDOFF_TOP_LOGS)/top_views_typical.log
	test -s $@

$(HANDOFF_TOP)/vre_top_ff.lib: $(HANDOFF_TOP_VIEW_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_TOP_RUN) RUN_LOG_NAME_STEM=top_views_fast VIEW_CORNER=fast \
	    VIEW_TILE_LIB=$(TILE_VIEWS)/vre_tile_ff.lib VIEW_LIB=$@
	! grep -m1 STA-1652 $(HANDOFF_TOP_LOGS)/top_views_fast.log
	test -s $@

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The sign-off SDC of each mode is read on the final database at SS and
# written out whole, so that the hand-off SDC needs no sourced file. Port
# delays then carry the reference pin chosen at the mean clock arrival.
HANDOFF_SDC_RUN = WORK_HOME=$(HANDOFF_WORK) run RUN_SCRIPT=$(CURDIR)/flow/vre_top/mode_sdc.tcl

$(HANDOFF_TILE)/vre_tile_%.sdc: $(HANDOFF_TILE_ODB) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_SDC_STEM)_%.sdc \
                                $(HANDOFF_TILE_SDC_STEM)_common.sdc /opt/signoff/sdc.tcl flow/vre_top/mode_sdc.tcl
	mkdir -p $(@D)
	$(TILE_FLOW) $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=tile_sdc_$* \
	    MODE_ODB=$(HANDOFF_TILE_ODB) MODE_SPEF=$(HANDOFF_TILE_SPEF) \
	    MODE_SDC=$(CURDIR)/$(HANDOFF_TILE_SDC_STEM)_$*.sdc MODE_OUTPUT=$@
	test -s $@

$(HANDOFF_TOP)/vre_top_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(TILE_VIEW_FILES) \
                              $(TOP_SDC_STEM)_%.sdc $(TOP_SDC_STEM)_common.sdc \
                              /opt/signoff/sdc.tcl flow/vre_top/mode_sdc.tcl
	mkdir -p $(@D)
	$(TOP_FLOW) $(HANDOFF_SDC_RUN) RUN_LOG_NAME_STEM=top_sdc_$* \
	    MODE_ODB=$(HANDOFF_TOP_ODB) MODE_SPEF=$(HANDOFF_TOP_SPEF) \
	    MODE_SDC=$(CURDIR)/$(TOP_SDC_STEM)_$*.sdc MODE_OUTPUT=$@
	test -s $@

# ----------------------------------------------------------------------------
# Check and manifest
# ----------------------------------------------------------------------------

# The manifest is written only once every file is present, no view is older
# than its database, and the views of each level agree.
$(HANDOFF_MANIFEST): $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/check_handoff.py
	python3 scripts/check_handoff.py --folder $(HANDOFF_DIR) \
	    --level vre_tile=$(HANDOFF_TILE_ODB) --level vre_top=$(HANDOFF_TOP_ODB) --manifest $@

# ----------------------------------------------------------------------------
# Development on a global-routed top
# ----------------------------------------------------------------------------

# The global-routed top has no GDS, so its hand-off stops at that missing
# file. Its SPEF and netlist are estimated from the global routes.
HANDOFF_DEV_DIR  = $(CURDIR)/build/handoff_dev
HANDOFF_DEV_ODB ?= $(CURDIR)/build/dev/5_1_grt.odb
HANDOFF_DEV_SPEF = $(HANDOFF_DEV_DIR)/estimate/vre_top.spef
HANDOFF_DEV_V    = $(HANDOFF_DEV_DIR)/estimate/vre_top.v

$(HANDOFF_DEV_SPEF) $(HANDOFF_DEV_V) &: $(HANDOFF_DEV_ODB) $(TILE_VIEW_FILES) flow/vre_top/grt_parasitics.tcl
	mkdir -p $(@D)
	$(TOP_FLOW) WORK_HOME=$(HANDOFF_DEV_DIR)/work run RUN_SCRIPT=$(CURDIR)/flow/vre_top/grt_parasitics.tcl \
	    RUN_LOG_NAME_STEM=grt_parasitics ESTIMATE_ODB=$(HANDOFF_DEV_ODB) \
	    ESTIMATE_SPEF=$(HANDOFF_DEV_SPEF) ESTIMATE_NETLIST=$(HANDOFF_DEV_V)
	test -s $(HANDOFF_DEV_SPEF)
	test -s $(HANDOFF_DEV_V)

HANDOFF_DEV = HANDOFF_DIR=$(HANDOFF_DEV_DIR) HANDOFF_TOP_ODB=$(HANDOFF_DEV_ODB) \
              HANDOFF_TOP_SPEF=$(HANDOFF_DEV_SPEF) HANDOFF_TOP_NETLIST=$(HANDOFF_DEV_V) \
              HANDOFF_TOP_GDS=$(HANDOFF_DEV_DIR)/estimate/vre_top.gds

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-2.1 handoff-2.0 handoff-1.1 handoff-1.0 handoff-files handoff-views handoff-dev handoff-dev-views

handoff-files: $(HANDOFF_MANIFEST)

# The grade's databases with its constraints and tile views
HANDOFF_GRADE = HANDOFF_TILE_ODB=$(G_TILE_RESULTS)/6_final.odb HANDOFF_TILE_GDS=$(G_TILE_RESULTS)/6_final.gds \
                HANDOFF_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v HANDOFF_TILE_SPEF=$(G_TILE_RESULTS)/6_final.spef \
                HANDOFF_TILE_SDC_STEM=constraints/vre_tile_g1200 \
                HANDOFF_TOP_VIEW_SDC=$(CURDIR)/flow/vre_top_g1200/top_views.sdc

# Release 2.2: release 2.0's tile and release 2.2's top. The mode
# constraints handed over are those of the 1.2 GHz part; the 1.125 GHz part
# runs the same layouts with release 1.x's top constraints and
# constraints/vre_tile_g1125_func.sdc (integration notes, section 10).
handoff:
	$(MAKE) --no-print-directory $(G_TOP_ARGS) handoff-files HANDOFF_DIR=$(CURDIR)/build/handoff \
	    $(HANDOFF_GRADE) \
	    HANDOFF_TOP_ODB=$(APB_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(APB_RESULTS)/6_final.gds \
	    HANDOFF_TOP_NETLIST=$(APB_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(APB_RESULTS)/6_final.spef

# Release 2.1: release 2.0's tile and release 2.1's top, with the same
# constraints
handoff-2.1:
	$(MAKE) --no-print-directory $(G_TOP_ARGS) handoff-files HANDOFF_DIR=$(CURDIR)/build/handoff_2.1 \
	    $(HANDOFF_GRADE) \
	    HANDOFF_TOP_ODB=$(PG_TOP_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(PG_TOP_RESULTS)/6_final.gds \
	    HANDOFF_TOP_NETLIST=$(PG_TOP_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(PG_TOP_RESULTS)/6_final.spef

# Release 2.0: both levels of the grade
handoff-2.0:
	$(MAKE) --no-print-directory $(G_TOP_ARGS) handoff-files HANDOFF_DIR=$(CURDIR)/build/handoff_2.0 \
	    $(HANDOFF_GRADE) \
	    HANDOFF_TOP_ODB=$(G_TOP_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(G_TOP_RESULTS)/6_final.gds \
	    HANDOFF_TOP_NETLIST=$(G_TOP_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(G_TOP_RESULTS)/6_final.spef

handoff-1.1: $(HANDOFF_MANIFEST)

handoff-1.0:
	$(MAKE) --no-print-directory handoff-files HANDOFF_DIR=$(CURDIR)/build/handoff_1.0 \
	    HANDOFF_TOP_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(TOP_RESULTS)/6_final.gds \
	    HANDOFF_TOP_NETLIST=$(TOP_RESULTS)/6_final.v HANDOFF_TOP_SPEF=$(TOP_RESULTS)/6_final.spef

handoff-views: $(filter-out %.gds,$(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES))

handoff-dev: $(HANDOFF_DEV_SPEF)
	$(MAKE) handoff-files $(HANDOFF_DEV)

handoff-dev-views: $(HANDOFF_DEV_SPEF)
	$(MAKE) handoff-views $(HANDOFF_DEV)

# ============================================================================
# Full sign-off run
# ============================================================================

# make signoff builds every release from its checkout to GDS: release 1.0's
# tile and top, the ECO of release 1.1 on that top, release 2.0's tile and
# top, release 2.1's metal on release 2.0's top and the ECO of release 2.2
# on release 2.1's top. It judges release 2.2, the latest: its tile and
# top whole at both clocks, each tile before the top that reads it as the
# macro's report, and its own checks. The judging of the earlier releases
# has targets of its own (signoff-1.x, signoff-2.0, signoff-2.1), which
# read the same builds.
TOP_SIGNOFF_OUT ?= build/signoff/vre_top
ECO_SIGNOFF_OUT ?= build/signoff/vre_top_eco
SIGNOFF_RESULTS  = build/signoff/results.txt
SIGNOFF_VERDICTS = build/signoff/verdicts
SIGNOFF_JUDGED_1 = tile-signoff top-signoff eco-signoff flat-timing clock-insertion \
                   eco-flat-timing eco-clock-insertion tile-checks top-checks eco-checks \
                   four-state eco-four-state
SIGNOFF_JUDGED_2 = g1200-tile-signoff g1200-top-signoff g1200-flat-timing g1200-clock-insertion \
                   g1200-tile-checks g1200-top-checks g1200-four-state \
                   g1200-tile-check g1200-tile-start-area g1200-top-start-area
SIGNOFF_JUDGED_21 = pg-top-signoff-g1200 pg-top-signoff-g1125 \
                    pg-flat-timing-g1200 pg-flat-timing-g1125 pg-clock-insertion-g1200 pg-clock-insertion-g1125 \
                    pg-tile-vias pg-rerouted pg-top-checks pg-four-state
SIGNOFF_JUDGED_22 = pg-tile-signoff-g1200 pg-tile-signoff-g1125 apb-top-signoff-g1200 apb-top-signoff-g1125 \
                    apb-flat-timing-g1200 apb-flat-timing-g1125 apb-clock-insertion-g1200 apb-clock-insertion-g1125 \
                    apb-tile-vias apb-top-checks g1200-tile-checks apb-four-state pg-stream-window

# The builds of each lane take eight threads, the count at which the runs
# were made, since a run repeats exactly only at the same count. Most stages
# keep one thread busy and only detailed routing takes all eight. Each
# judging step is given four threads, but most of a whole run keeps one or
# two busy: with a build and three steps beside it the load stayed between
# 6 and 12 (release 2.0's release run).
SIGNOFF_JOBS_1  ?= 3
SIGNOFF_JOBS_2  ?= 2
SIGNOFF_JOBS_21 ?= 3
SIGNOFF_JOBS_22 ?= 3
SIGNOFF_THREADS ?= 4

.PHONY: top-signoff eco-signoff eco-checks eco-flat-timing eco-clock-insertion eco-four-state signoff

# The command exits 0 on SIGNOFF OPEN as well, so the step reads the
# verdict from its report: only PASS passes.
define signoff_verdict
	python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))["verdict"]; print("verdict", v); sys.exit(v != "PASS")' \
	    $(1)/report.json
endef

top-signoff: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/vre_top.toml -j $(NUM_CORES) --out $(TOP_SIGNOFF_OUT)
	$(call signoff_verdict,$(TOP_SIGNOFF_OUT))

eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v
	signoff run signoff/vre_top_eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT)
	$(call signoff_verdict,$(ECO_SIGNOFF_OUT))

# The own checks of the top, on the ECO layout
eco-checks: $(ECO_RESULTS)/6_final.odb
	$(MAKE) top-checks CHECK_TOP_ODB=$(ECO_RESULTS)/6_final.odb CHECK_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    CHECK_TOP_CHAINS=$(ECO_CHAINS) CHECK_SCAN_WORK=build/checks/scan_shift_vre_top_eco

eco-flat-timing: $(ECO_RESULTS)/6_final.odb
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	    FLAT_OUT=build/flat_eco

eco-clock-insertion: $(ECO_RESULTS)/6_final.odb
	$(MAKE) clock-insertion FLAT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	    FLAT_OUT=build/flat_eco

eco-four-state:
	scripts/four_state.sh eco/late_pair_rtl.patch

# Each judging step leaves its verdict in a file of its own and never stops
# the others. The tops' runs read the tile's report for their levels check,
# and each clock insertion reads the sessions of its level's flat timing,
# which hold about 4 GB each, so those steps wait for the ones they need.
judge-%:
	@mkdir -p $(SIGNOFF_VERDICTS)
	if $(MAKE) $* NUM_CORES=$(SIGNOFF_THREADS) TILE_SIGNOFF_OUT=build/signoff/vre_tile_full \
	    TOP_SIGNOFF_OUT=build/signoff/vre_top_full ECO_SIGNOFF_OUT=build/signoff/vre_top_eco_full; \
	then echo "$* PASS" > $(SIGNOFF_VERDICTS)/$*; else echo "$* FAIL" > $(SIGNOFF_VERDICTS)/$*; fi

judge-top-signoff judge-eco-signoff: | judge-tile-signoff
judge-g1200-top-signoff: | judge-g1200-tile-signoff
judge-clock-insertion: | judge-flat-timing
judge-eco-flat-timing: | judge-flat-timing
judge-eco-clock-insertion: | judge-eco-flat-timing
judge-g1200-clock-insertion: | judge-g1200-flat-timing
judge-pg-top-signoff-g1200 judge-apb-top-signoff-g1200: | $(filter judge-pg-tile-signoff-g1200,$(MAKECMDGOALS))
judge-pg-top-signoff-g1125 judge-apb-top-signoff-g1125: | $(filter judge-pg-tile-signoff-g1125,$(MAKECMDGOALS))
judge-pg-clock-insertion-g1200: | judge-pg-flat-timing-g1200
judge-pg-clock-insertion-g1125: | judge-pg-flat-timing-g1125
judge-pg-flat-timing-g1125: | judge-pg-flat-timing-g1200
judge-pg-stream-window: | judge-pg-tile-signoff-g1200 judge-pg-tile-signoff-g1125
judge-apb-clock-insertion-g1200: | judge-apb-flat-timing-g1200
judge-apb-clock-insertion-g1125: | judge-apb-flat-timing-g1125
judge-apb-flat-timing-g1125: | judge-apb-flat-timing-g1200

# $(call signoff_results,STEPS) lists each step's verdict, a missing one as
# FAIL, and fails if any failed.
define signoff_results
	for step in $(1); do \
	    cat $(SIGNOFF_VERDICTS)/$$step 2>/dev/null || echo "$$step FAIL"; \
	done > $(SIGNOFF_RESULTS)
	cat $(SIGNOFF_RESULTS)
	! grep -q FAIL $(SIGNOFF_RESULTS) || { echo "make signoff: a judging step failed"; exit 1; }
endef

# A build step that fails stops the run, since nothing after it can be
# judged. The judging steps all run, and the run fails after them if any
# failed. Release 2.2's hand-off views are written only when all passed.
.PHONY: signoff-build-1.x signoff-lane-2.x signoff-1.x signoff-2.0 signoff-2.1

signoff-build-1.x:
	$(MAKE) -j 1 tile-final || { echo "make signoff: tile build failed"; exit 1; }
	$(MAKE) -j 1 top-views || { echo "make signoff: tile views failed"; exit 1; }
	$(MAKE) -j 1 top-gds || { echo "make signoff: top build failed"; exit 1; }
	$(MAKE) -j 1 eco-gds eco-synth || { echo "make signoff: ECO build failed"; exit 1; }

signoff-lane-2.x:
	$(MAKE) -j 1 g1200-tile-final || { echo "make signoff: grade tile build failed"; exit 1; }
	$(MAKE) -j 1 g1200-top-views || { echo "make signoff: grade tile views failed"; exit 1; }
	$(MAKE) -j 1 g1200-top-gds || { echo "make signoff: grade top build failed"; exit 1; }
	$(MAKE) -j 1 pg-top-gds || { echo "make signoff: release 2.1 top build failed"; exit 1; }
	$(MAKE) -j 1 apb-gds || { echo "make signoff: release 2.2 top build failed"; exit 1; }
	$(MAKE) -j $(SIGNOFF_JOBS_22) $(addprefix judge-,$(SIGNOFF_JUDGED_22))

# Every patched copy is made first, so that no two lanes write one at once.
signoff:
	$(MAKE) -j 1 eco-source g1200-source stream-source apb-source || { echo "make signoff: patched sources failed"; exit 1; }
	rm -rf $(SIGNOFF_VERDICTS)
	$(MAKE) -j 2 signoff-build-1.x signoff-lane-2.x || { echo "make signoff: a build failed"; exit 1; }
	$(call signoff_results,$(SIGNOFF_JUDGED_22))
	$(MAKE) handoff || { echo "make signoff: hand-off views failed"; exit 1; }
	@echo "make signoff: every step passed"

# Releases 1.x, 2.0 and 2.1 judged on the builds that make signoff left,
# with their hand-off views. Release 2.1's tops read the tile runs that
# make signoff made.
signoff-1.x:
	rm -rf $(SIGNOFF_VERDICTS)
	$(MAKE) -j $(SIGNOFF_JOBS_1) $(addprefix judge-,$(SIGNOFF_JUDGED_1))
	$(call signoff_results,$(SIGNOFF_JUDGED_1))
	$(MAKE) handoff-1.1 handoff-1.0 || { echo "make signoff-1.x: hand-off views failed"; exit 1; }
	@echo "make signoff-1.x: every step passed"

signoff-2.0:
	rm -rf $(SIGNOFF_VERDICTS)
	$(MAKE) -j $(SIGNOFF_JOBS_2) $(addprefix judge-,$(SIGNOFF_JUDGED_2))
	$(call signoff_results,$(SIGNOFF_JUDGED_2))
	$(MAKE) handoff-2.0 || { echo "make signoff-2.0: hand-off views failed"; exit 1; }
	@echo "make signoff-2.0: every step passed"

signoff-2.1:
	rm -rf $(SIGNOFF_VERDICTS)
	$(MAKE) -j $(SIGNOFF_JOBS_21) $(addprefix judge-,$(SIGNOFF_JUDGED_21))
	$(call signoff_results,$(SIGNOFF_JUDGED_21))
	$(MAKE) handoff-2.1 || { echo "make signoff-2.1: hand-off views failed"; exit 1; }
	@echo "make signoff-2.1: every step passed"

# The three worst setup paths at SS and hold paths at FF in functional mode,
# from each level's whole run, for the run records.
WORST_PATH_RUNS ?= vre_tile_full vre_top_full vre_top_eco_full vre_tile_g1200_full vre_top_g1200_full

.PHONY: worst-paths
worst-paths:
	@for run in $(WORST_PATH_RUNS); do \
	    python3 scripts/worst_paths.py build/signoff/$$run/timing/func/SS/setup.rpt \
	        --title "$$run: setup, func, SS" || exit 1; echo; \
	    python3 scripts/worst_paths.py build/signoff/$$run/timing/func/FF/hold.rpt \
	        --title "$$run: hold, func, FF" || exit 1; echo; \
	done
