# ============================================================================
# stream.mk  The pair stream's window: testbench copies that print it
# ============================================================================

# Power and static IR are judged over the workload run's pair stream
# (block specification, section 12). The testbench's monitor prints the
# window's edges as FIGURE lines; those display lines are a patch on the
# frozen testbench, stream/stream_tb.patch, applied here to copies of the
# sources. It changes no stimulus and no check.
#
#   build/stream/r10    release 1.0's sources with the window
#   build/stream/r11    the late-pair copy (release 1.1) with the window
#   build/pg/source     the grade's copy (releases 2.0 and 2.1) with the window

STREAM_PATCH = stream/stream_tb.patch

# $(call stream_copy,FROM) copies the rtl and tb folders of FROM into the
# target's folder and applies the window's patch.
define stream_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(1)/rtl $(1)/tb $(@D)/
	patch -s -d $(@D) -p1 < $(STREAM_PATCH) || { echo "$(STREAM_PATCH) does not apply to $(1)"; exit 1; }
	grep -q 'FIGURE stream_from_ns' $(@D)/tb/vre_tb.sv
	grep -q 'FIGURE stream_to_ns' $(@D)/tb/vre_tb.sv
	cp $< $@
endef

.PRECIOUS: build/stream/%.inputs.sha256 build/pg/source_inputs.sha256

build/stream/r10.inputs.sha256: $(wildcard rtl/*.sv) $(shell find tb -type f | sort) $(STREAM_PATCH) FORCE
	$(call tile_stamp)

build/stream/r10/patched.sha256: build/stream/r10.inputs.sha256
	$(call stream_copy,.)

build/stream/r11.inputs.sha256: $(ECO_STAMP) $(STREAM_PATCH) FORCE
	$(call tile_stamp)

build/stream/r11/patched.sha256: build/stream/r11.inputs.sha256
	$(call stream_copy,$(ECO_SOURCE))

build/pg/source_inputs.sha256: $(G1200_STAMP) $(STREAM_PATCH) FORCE
	$(call tile_stamp)

build/pg/source/patched.sha256: build/pg/source_inputs.sha256
	$(call stream_copy,$(G1200_SOURCE))

STREAM_SOURCES = build/stream/r10/patched.sha256 build/stream/r11/patched.sha256 \
                 build/pg/source/patched.sha256

.PHONY: stream-source

stream-source: $(STREAM_SOURCES)
