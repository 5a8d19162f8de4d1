# ============================================================================
# pg.mk  Release 2.1: release 2.0 with a power grid that holds the pair stream
# ============================================================================

# Release 2.1 is release 2.0's layouts judged over the pair stream at both
# clocks, with the top's grid reinforced as a metal-only change (block
# specification, section 12). The tile is release 2.0's final database
# itself, since its drop over the stream is within its share. The top's
# change is a variant 'pg' in the grade's top work folder: its first stage
# copies release 2.0's final database and adds the metal
# (flow/vre_top/pg_grid.py), and the flow's own final stages write its
# netlist, parasitics, reports and GDS.

PG_TOP_RESULTS = $(G_TOP_WORK)/results/asap7/vre_top/pg
PG_TOP_REPORTS = $(G_TOP_WORK)/reports/asap7/vre_top/pg
PG_TOP_STAMPS  = $(G_TOP_WORK)/stamps

PG_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/vre_top_g1200/config.mk WORK_HOME=$(G_TOP_WORK) \
              TOP_DESIGN_JSON=$(CURDIR)/g1200/design.json TILE_VIEWS=$(G_TOP_WORK)/tile \
              NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_HOLD_DONT_USE)' FLOW_VARIANT=pg \
              ADDITIONAL_GDS=$(G_TILE_RESULTS)/6_final.gds

# How far from a tile's centre line the new M6 straps may sit, and the
# pitch of the M8 and M9 straps (flow/vre_top/pg_grid.py)
TOP_PG_SEARCH_UM   = 2.0
TOP_PG_M8_PITCH_UM = 3.0
TOP_PG_M9_PITCH_UM = 3.0

.PRECIOUS: $(PG_TOP_STAMPS)/pg_grid.sha256

$(PG_TOP_STAMPS)/pg_grid.sha256: flow/vre_top/pg_grid.py FORCE
	$(call tile_stamp,TOP_PG_SEARCH_UM=$(TOP_PG_SEARCH_UM) TOP_PG_M8_PITCH_UM=$(TOP_PG_M8_PITCH_UM) TOP_PG_M9_PITCH_UM=$(TOP_PG_M9_PITCH_UM))

# Release 2.0's final database has no rule in this make (g1200.mk), so the
# targets below build it first through the grade's own rules.
$(PG_TOP_RESULTS)/5_route.odb: $(G_TOP_RESULTS)/6_final.odb $(PG_TOP_STAMPS)/pg_grid.sha256
	mkdir -p $(@D) $(PG_TOP_REPORTS)
	TOP_PG_SEARCH_UM=$(TOP_PG_SEARCH_UM) TOP_PG_M8_PITCH_UM=$(TOP_PG_M8_PITCH_UM) \
	    TOP_PG_M9_PITCH_UM=$(TOP_PG_M9_PITCH_UM) \
	    $(OPENROAD) -python -exit flow/vre_top/pg_grid.py $< $(@D)/5_route_new.odb $(PG_TOP_REPORTS)/pg_grid.rpt
	grep -q 'no cell and no signal wire changed' $(PG_TOP_REPORTS)/pg_grid.rpt
	mv $(@D)/5_route_new.odb $@
	cp $(G_TOP_RESULTS)/6_final.sdc $(PG_TOP_RESULTS)/5_route.sdc

$(PG_TOP_RESULTS)/6_final.odb: $(PG_TOP_RESULTS)/5_route.odb
	$(PG_TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PG_TOP_RESULTS)/6_final.gds: $(PG_TOP_RESULTS)/6_final.odb $(G_TILE_RESULTS)/6_final.gds
	$(PG_TOP_FLOW) do-gds

$(PG_TOP_RESULTS)/6_final.v $(PG_TOP_RESULTS)/6_final.spef: $(PG_TOP_RESULTS)/6_final.odb ;

.PHONY: pg-top-grid pg-top-final pg-top-gds

pg-top-grid:
	$(MAKE) --no-print-directory g1200-top-final
	$(MAKE) --no-print-directory $(PG_TOP_RESULTS)/5_route.odb

pg-top-final: pg-top-grid
	$(MAKE) --no-print-directory $(PG_TOP_RESULTS)/6_final.odb

pg-top-gds: pg-top-grid
	$(MAKE) --no-print-directory $(PG_TOP_RESULTS)/6_final.gds

# ============================================================================
# Power and IR over the stream on the released layouts
# ============================================================================

# Each released layout judged for power and IR over the pair stream (block
# specification, section 12): release 1.0's tile and top and release 1.1's
# ECO top at 889 ps, release 2.0's tile and top at 833 ps. A tile is judged
# whole, since a top takes its tiles' power from a tile report that passed;
# each top then runs power and IR alone, with its [[macro]] naming the tile
# run at its clock and window. Each run has its own folder. The builds of
# the released layouts come first (make signoff, or their own targets).
STREAM_TILE_RUNS = vre_tile_r10_stream vre_tile_r20_stream
STREAM_TOP_RUNS  = vre_top_r10_stream vre_top_r11_stream vre_top_r20_stream

.PHONY: stream-measure $(addprefix stream-,$(STREAM_TILE_RUNS) $(STREAM_TOP_RUNS)) stream-span

$(addprefix stream-,$(STREAM_TILE_RUNS)): stream-%: build/stream/r10/patched.sha256 build/pg/source/patched.sha256
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$*
	$(call signoff_verdict,build/signoff/$*)

stream-vre_top_r10_stream stream-vre_top_r11_stream: | stream-vre_tile_r10_stream
stream-vre_top_r20_stream: | stream-vre_tile_r20_stream

$(addprefix stream-,$(STREAM_TOP_RUNS)): stream-%: $(STREAM_SOURCES)
	signoff run signoff/$*.toml --only power,ir -j $(SIGNOFF_THREADS) --out build/signoff/$*
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(any(r["checks"][c]["status"] != "pass" for c in ("power", "ir")))' \
	    build/signoff/$*/report.json

# The four steps of release 2.0's workload, drains included, beside the
# stream: the tile's power check, then the top's power and IR with each
# tile at the tile's figure (vre_top_r20_span.toml).
# The top's configuration states the tile's figure, so the step fails if the
# tile's run gives another.
stream-span: $(STREAM_SOURCES)
	signoff run signoff/vre_tile_r20_span.toml --only power -j $(SIGNOFF_THREADS) --out build/signoff/vre_tile_r20_span
	test "$$($(IR_SPLIT_TILE_MW) build/signoff/vre_tile_r20_span/report.json | xargs printf '%.3f')" = \
	    "$$(sed -n 's/^macro_mw.vre_tile = //p' signoff/vre_top_r20_span.toml)"
	signoff run signoff/vre_top_r20_span.toml --only power,ir -j $(SIGNOFF_THREADS) --out build/signoff/vre_top_r20_span

stream-measure: $(addprefix stream-,$(STREAM_TILE_RUNS) $(STREAM_TOP_RUNS)) stream-span

# ----------------------------------------------------------------------------
# Where the drop sits
# ----------------------------------------------------------------------------

# Each top's drop over the stream solved with one layer group ideal at a
# time (scripts/ir_split.py), on release 2.0's top and on release 2.1's,
# at the instance powers of the stream measurement and each tile at its
# stream report's power.
IR_SPLIT_GROUPS = --group "M9 landings and straps=M9" --group "M8 to M9 cuts=V8" \
                  --group "M8 straps=M8" --group "M7 straps and M7 to M8 cuts=M7,V7" \
                  --group "M6 straps and M6 to M7 cuts=M6,V6" --group "M5 to M6 cuts into the tiles=V5" \
                  --group "tile M5 straps=M5" --group "top M2 to M5 stacks=V2,V3,V4,M3,M4" \
                  --group "top M1 and M2 rails=M1,M2,V1"
IR_SPLIT_TILE_MW = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])'

.PHONY: ir-split-r20 ir-split-pg ir-split-tile

ir-split-r20:
	python3 scripts/ir_split.py --odb $(G_TOP_RESULTS)/6_final.odb \
	    --power build/signoff/vre_top_r20_stream/power/instances.tsv --config signoff/vre_top_r20_stream.toml \
	    --macro-mw vre_tile=$$($(IR_SPLIT_TILE_MW) build/signoff/vre_tile_r20_stream/report.json) \
	    $(IR_SPLIT_GROUPS) --jobs 6 --threads 1 --out build/pg/ir_split/top_r20

ir-split-pg: $(PG_TOP_RESULTS)/6_final.odb
	python3 scripts/ir_split.py --odb $(PG_TOP_RESULTS)/6_final.odb \
	    --power build/signoff/vre_top_r20_stream/power/instances.tsv --config signoff/vre_top_r20_stream.toml \
	    --macro-mw vre_tile=$$($(IR_SPLIT_TILE_MW) build/signoff/vre_tile_r20_stream/report.json) \
	    $(IR_SPLIT_GROUPS) --jobs 6 --threads 1 --out build/pg/ir_split/top_pg

ir-split-tile:
	python3 scripts/ir_split.py --odb $(G_TILE_RESULTS)/6_final.odb \
	    --power build/signoff/vre_tile_r20_stream/power/instances.tsv \
	    --group "M5 straps=M5" --group "M2 to M5 stacks=V2,V3,V4,M3,M4" --group "M2 rails=M2" \
	    --group "M1 rails and M1 to M2 cuts=M1,V1" --jobs 4 --threads 1 --out build/pg/ir_split/tile_r20

# ============================================================================
# Sign-off of release 2.1
# ============================================================================

# Four levels: the tile and the top at 833 ps (the 1.2 GHz part) and at
# 889 ps (the 1.125 GHz part), one layout at each level. Each top's
# [[macro]] reads the tile run at its own clock and window.
PG_CLOCKS = g1200 g1125

.PHONY: $(addprefix pg-tile-signoff-,$(PG_CLOCKS)) $(addprefix pg-top-signoff-,$(PG_CLOCKS))

$(addprefix pg-tile-signoff-,$(PG_CLOCKS)): pg-tile-signoff-%: build/pg/source/patched.sha256 $(G_TILE_RESULTS)/6_final.gds
	signoff run signoff/vre_tile_$*_pg.toml -j $(NUM_CORES) --out build/signoff/vre_tile_$*_pg_full
	$(call signoff_verdict,build/signoff/vre_tile_$*_pg_full)

$(addprefix pg-top-signoff-,$(PG_CLOCKS)): pg-top-signoff-%: build/pg/source/patched.sha256 $(PG_TOP_RESULTS)/6_final.gds
	signoff run signoff/vre_top_$*_pg.toml -j $(NUM_CORES) --out build/signoff/vre_top_$*_pg_full
	$(call signoff_verdict,build/signoff/vre_top_$*_pg_full)

# ----------------------------------------------------------------------------
# Own checks of release 2.1
# ----------------------------------------------------------------------------

# Flat timing and the clock over both levels at each clock: release 2.1's
# top with release 2.0's tile, at 833 ps with the grade's constraints and at
# 889 ps with release 1.x's.
PG_FLAT = FLAT_TOP_NETLIST=$(PG_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(PG_TOP_RESULTS)/6_final.spef \
          FLAT_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(G_TILE_RESULTS)/6_final.spef \
          FLAT_MEAN_REFERENCE=$(G1200_MEAN_REFERENCE)
PG_FLAT_g1200 = $(PG_FLAT) FLAT_OUT=build/flat_pg1200 FLAT_SDC_STEM=constraints/vre_top_g1200 \
                FLAT_LIMITS=signoff/vre_top_g1200_pg.limits.toml FLAT_CONFIG=signoff/vre_top_g1200_pg.toml
PG_FLAT_g1125 = $(PG_FLAT) FLAT_OUT=build/flat_pg1125 FLAT_SDC_STEM=constraints/vre_top \
                FLAT_LIMITS=signoff/vre_top_g1125_pg.limits.toml FLAT_CONFIG=signoff/vre_top_g1125_pg.toml

.PHONY: $(addprefix pg-flat-timing-,$(PG_CLOCKS)) $(addprefix pg-clock-insertion-,$(PG_CLOCKS))
.PHONY: pg-tile-vias pg-top-checks pg-four-state pg-checks

$(addprefix pg-flat-timing-,$(PG_CLOCKS)): pg-flat-timing-%: $(PG_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(PG_FLAT_$*) flat-timing

$(addprefix pg-clock-insertion-,$(PG_CLOCKS)): pg-clock-insertion-%: $(PG_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(G_TOP_ARGS) $(PG_FLAT_$*) clock-insertion

# No signal net, and so no clock net, routed again: the nets of release
# 2.1's top against release 2.0's, from the final DEFs
.PHONY: pg-rerouted

pg-rerouted: $(PG_TOP_RESULTS)/6_final.odb
	python3 scripts/check_rerouted.py $(G_TOP_RESULTS)/6_final.def $(PG_TOP_RESULTS)/6_final.def

# An M5 to M6 via of the top on every supply strap of every tile
pg-tile-vias: $(PG_TOP_RESULTS)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_tile_vias.py --odb $<

# SLVT share, spine utilization and scan shift on release 2.1's top; the
# tile is release 2.0's, whose checks are g1200-tile-checks.
pg-top-checks: $(PG_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-checks \
	    CHECK_TOP_ODB=$(PG_TOP_RESULTS)/6_final.odb CHECK_TOP_NETLIST=$(PG_TOP_RESULTS)/6_final.v \
	    CHECK_TOP_CHAINS=$(G_TOP_WORK)/reports/asap7/vre_top/base/scan_chains.rpt \
	    CHECK_TILE_ODB=$(G_TILE_RESULTS)/6_final.odb CHECK_TILE_NETLIST=$(G_TILE_RESULTS)/6_final.v \
	    CHECK_TILE_CHAINS=$(G_TILE_REPORTS)/scan_chains.rpt CHECK_SCAN_WORK=build/checks/scan_shift_vre_top_pg

pg-four-state: build/pg/source/patched.sha256
	scripts/four_state.sh --source build/pg/source

# The window that the workload's monitor printed in the power checks of the
# tile runs at both clocks: one step's stream, 256 edges taking pairs.
.PHONY: pg-stream-window

pg-stream-window:
	python3 scripts/stream_window.py build/signoff/vre_tile_g1200_pg_full/activity/run.log --period-ns 0.833
	python3 scripts/stream_window.py build/signoff/vre_tile_g1125_pg_full/activity/run.log --period-ns 0.889

# ----------------------------------------------------------------------------
# Picture of release 2.1's supply metal
# ----------------------------------------------------------------------------

runs/vre_top_pg_grid.png: $(PG_TOP_RESULTS)/6_final.odb flow/vre_top/picture.tcl
	$(G_TOP_PICTURE) RUN_LOG_NAME_STEM=picture_pg_grid PICTURE_ODB=$< PICTURE_WIDTH=800 \
	    PICTURE_FILE=$(G_TOP_WORK)/pg_grid_picture.png PICTURE_HIDDEN='M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 V6 M7 V7'
	convert $(G_TOP_WORK)/pg_grid_picture.png -colors 16 $@

.PHONY: pg-picture
pg-picture: runs/vre_top_pg_grid.png
