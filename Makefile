all:

export TMPDIR := /tmp
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

# CONTENT HASHES
# A stage reruns when the content of an input changes, not its date. Each input has a hash file
# under build/hash, rewritten only when the hash differs, and stages depend on those files.
HASH_DIR := build/hash
hashed = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

FORCE:

-include flow/tsf_top/tsf_top.mk
-include flow/ci.mk

# STRIP ENGINE
STRIP_DIR := build/strip_engine
STRIP_RTL := rtl/common/clock_gate.v rtl/common/reset_sync.v rtl/common/sram_sp_512x64.v \
    $(sort $(wildcard rtl/strip_engine/*.v))
STRIP_SDC := sdc/strip_engine.func.sdc
STRIP_COMMON := flow/common/settings.tcl flow/common/partition_grid.tcl $(STRIP_SDC)
OPENROAD := openroad -no_init -exit -threads 8
STRIP_ENV := BUILD_DIR=$(STRIP_DIR)

$(STRIP_DIR)/synth.v: $(call hashed,$(STRIP_RTL) flow/common/synth.tcl)
	@mkdir -p $(STRIP_DIR)/logs
	DESIGN=strip_engine MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist PERIOD_NS=8.68 OUT_DIR=$(STRIP_DIR) \
	    VERILOG_FILES="$(STRIP_RTL)" timeout 1800 yosys -q -c flow/common/synth.tcl -l $(STRIP_DIR)/logs/synth.log

$(STRIP_DIR)/floorplan.odb: $(call hashed,$(STRIP_DIR)/synth.v flow/strip_engine/floorplan.tcl $(STRIP_COMMON))
	@mkdir -p $(STRIP_DIR)/logs
	$(STRIP_ENV) timeout 1200 $(OPENROAD) -log $(STRIP_DIR)/logs/floorplan.log flow/strip_engine/floorplan.tcl > /dev/null

$(STRIP_DIR)/pdn.odb: $(call hashed,$(STRIP_DIR)/floorplan.odb flow/strip_engine/pdn.tcl $(STRIP_COMMON))
	@mkdir -p $(STRIP_DIR)/logs
	$(STRIP_ENV) timeout 1200 $(OPENROAD) -log $(STRIP_DIR)/logs/pdn.log flow/strip_engine/pdn.tcl > /dev/null

$(STRIP_DIR)/place.odb: $(call hashed,$(STRIP_DIR)/pdn.odb flow/strip_engine/place.tcl $(STRIP_COMMON))
	@mkdir -p $(STRIP_DIR)/logs
	$(STRIP_ENV) timeout 2400 $(OPENROAD) -log $(STRIP_DIR)/logs/place.log flow/strip_engine/place.tcl > /dev/null

$(STRIP_DIR)/abstract/strip_engine.lef: $(call hashed,$(STRIP_DIR)/pdn.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(STRIP_ENV) VIEW=lef timeout 600 $(OPENROAD) -log $(STRIP_DIR)/logs/abstract_lef.log flow/strip_engine/abstract.tcl > /dev/null

$(STRIP_DIR)/abstract/strip_engine_%.lib: $(call hashed,$(STRIP_DIR)/place.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(STRIP_ENV) VIEW=$* timeout 900 $(OPENROAD) -log $(STRIP_DIR)/logs/abstract_$*.log flow/strip_engine/abstract.tcl > /dev/null

# The GUI does not leave on an error, so the time limit ends a failed picture.
$(STRIP_DIR)/place.png: $(call hashed,$(STRIP_DIR)/place.odb flow/common/picture.tcl)
	$(STRIP_ENV) PICTURE_DB=$(STRIP_DIR)/place.odb PICTURE=$@ PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -log $(STRIP_DIR)/logs/picture.log flow/common/picture.tcl > /dev/null
	@test -s $@

$(STRIP_DIR)/check_floorplan.ok: $(call hashed,$(STRIP_DIR)/place.odb flow/check_floorplan.tcl $(STRIP_COMMON) \
    flow/strip_engine/floorplan.tcl flow/strip_engine/pdn.tcl flow/strip_engine/place.tcl)
	$(STRIP_ENV) CHECK_DB=$(STRIP_DIR)/place.odb CHECK_LEVEL=strip_engine timeout 600 \
	    $(OPENROAD) -log $(STRIP_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl > /dev/null
	@touch $@

.PHONY: ci strip_engine strip_engine-synth strip_engine-floorplan strip_engine-pdn strip_engine-place \
    strip_engine-abstract strip_engine-picture strip_engine-check ci-strip_engine

strip_engine-synth: $(STRIP_DIR)/synth.v
strip_engine-floorplan: $(STRIP_DIR)/floorplan.odb
strip_engine-pdn: $(STRIP_DIR)/pdn.odb
strip_engine-place: $(STRIP_DIR)/place.odb
strip_engine-abstract: $(STRIP_DIR)/abstract/strip_engine.lef $(STRIP_DIR)/abstract/strip_engine_slow.lib \
    $(STRIP_DIR)/abstract/strip_engine_fast.lib $(STRIP_DIR)/abstract/strip_engine_typ.lib
strip_engine-picture: $(STRIP_DIR)/place.png
strip_engine-check: $(STRIP_DIR)/check_floorplan.ok

strip_engine: strip_engine-place strip_engine-abstract strip_engine-picture strip_engine-check

ci-strip_engine: strip_engine-place strip_engine-check

ci: ci-strip_engine

all: strip_engine
