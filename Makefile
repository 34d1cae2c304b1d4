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
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/eco.mk

# STRIP ENGINE
STRIP_DIR := build/strip_engine
STRIP_RTL := rtl/common/clock_gate.v rtl/common/reset_sync.v rtl/common/sram_sp_512x64.v \
    $(sort $(wildcard rtl/strip_engine/*.v))
STRIP_SDC := sdc/strip_engine.func.sdc
STRIP_COMMON := flow/common/settings.tcl flow/common/partition_grid.tcl $(STRIP_SDC)
STRIP_STAGE := $(STRIP_COMMON) flow/strip_engine/scan.tcl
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

$(STRIP_DIR)/place.odb: $(call hashed,$(STRIP_DIR)/pdn.odb flow/strip_engine/place.tcl flow/strip_engine/channels.tcl \
    $(STRIP_STAGE))
	@mkdir -p $(STRIP_DIR)/logs
	$(STRIP_ENV) timeout 2400 $(OPENROAD) -log $(STRIP_DIR)/logs/place.log flow/strip_engine/place.tcl > /dev/null

$(STRIP_DIR)/cts.odb: $(call hashed,$(STRIP_DIR)/place.odb flow/strip_engine/cts.tcl flow/strip_engine/channels.tcl \
    flow/common/register_subtree.tcl flow/common/clock_tree.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 3600 $(OPENROAD) -log $(STRIP_DIR)/logs/cts.log flow/strip_engine/cts.tcl > /dev/null

$(STRIP_DIR)/groute.odb: $(call hashed,$(STRIP_DIR)/cts.odb flow/strip_engine/groute.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 3600 $(OPENROAD) -log $(STRIP_DIR)/logs/groute.log flow/strip_engine/groute.tcl > /dev/null

$(STRIP_DIR)/route.odb: $(call hashed,$(STRIP_DIR)/groute.odb flow/strip_engine/route.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 10800 $(OPENROAD) -log $(STRIP_DIR)/logs/route.log flow/strip_engine/route.tcl > /dev/null

# The clock trim delays the port tree on the extracted routed wires until it meets the gated
# port registers, and routes again.
$(STRIP_DIR)/trim.odb: $(call hashed,$(STRIP_DIR)/route.odb flow/strip_engine/trim.tcl flow/common/clock_trim.tcl \
    flow/common/eco.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 7200 $(OPENROAD) -log $(STRIP_DIR)/logs/trim.log flow/strip_engine/trim.tcl > /dev/null

# The timing ECO repairs on the extracted routed wires and routes again what it touched.
$(STRIP_DIR)/eco.odb: $(call hashed,$(STRIP_DIR)/trim.odb flow/strip_engine/eco.tcl flow/common/eco.tcl \
    flow/strip_engine/channels.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 7200 $(OPENROAD) -log $(STRIP_DIR)/logs/eco.log flow/strip_engine/eco.tcl > /dev/null

# The second round repairs on the first round's own extraction.
$(STRIP_DIR)/eco2.odb: $(call hashed,$(STRIP_DIR)/eco.odb flow/strip_engine/eco2.tcl flow/common/eco.tcl \
    flow/strip_engine/channels.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 7200 $(OPENROAD) -log $(STRIP_DIR)/logs/eco2.log flow/strip_engine/eco2.tcl > /dev/null

# The third round only resizes cells, so that its repair is timed on extracted wires alone.
$(STRIP_DIR)/eco3.odb: $(call hashed,$(STRIP_DIR)/eco2.odb flow/strip_engine/eco3.tcl flow/common/eco.tcl \
    flow/common/eco_loads.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 7200 $(OPENROAD) -log $(STRIP_DIR)/logs/eco3.log flow/strip_engine/eco3.tcl > /dev/null

# The finish stage also writes final.def, final.v and the cell and port lists that the stream checks.
$(STRIP_DIR)/final.odb: $(call hashed,$(STRIP_DIR)/eco3.odb flow/strip_engine/finish.tcl $(STRIP_STAGE))
	$(STRIP_ENV) timeout 3600 $(OPENROAD) -log $(STRIP_DIR)/logs/finish.log flow/strip_engine/finish.tcl > /dev/null

STRIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
STRIP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STRIP_LEFS := $(STRIP_PLATFORM)/lef/sg13g2_tech.lef $(STRIP_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(STRIP_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STRIP_GDS := $(STRIP_PLATFORM)/gds/sg13g2_stdcell.gds $(STRIP_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(STRIP_DIR)/final.gds: $(call hashed,$(STRIP_DIR)/final.odb flow/common/stream_gds.py)
	timeout 1800 klayout -zz -rd tech=$(STRIP_PLATFORM)/sg13g2.lyt -rd layer_map=$(STRIP_PLATFORM)/sg13g2.map \
	    -rd def=$(STRIP_DIR)/final.def -rd gds=$@ -rd top=strip_engine -rd lefs="$(STRIP_LEFS)" -rd cells="$(STRIP_GDS)" \
	    -rd counts=$(STRIP_DIR)/final_cells.txt -rd ports=$(STRIP_DIR)/final_ports.txt \
	    -r flow/common/stream_gds.py > $(STRIP_DIR)/logs/gds.log 2>&1 || { tail -20 $(STRIP_DIR)/logs/gds.log; exit 1; }
	@test -s $@

$(STRIP_DIR)/abstract/strip_engine.lef: $(call hashed,$(STRIP_DIR)/final.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(STRIP_ENV) VIEW=lef timeout 600 $(OPENROAD) -log $(STRIP_DIR)/logs/abstract_lef.log flow/strip_engine/abstract.tcl > /dev/null

$(STRIP_DIR)/abstract/strip_engine_%.lib: $(call hashed,$(STRIP_DIR)/final.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(STRIP_ENV) VIEW=$* timeout 1800 $(OPENROAD) -log $(STRIP_DIR)/logs/abstract_$*.log flow/strip_engine/abstract.tcl > /dev/null

# Early views from the placed database, for the top's synthesis and early sign-off in CI.
EARLY_ABSTRACT := $(STRIP_DIR)/early_abstract
EARLY_ENV := $(STRIP_ENV) ABSTRACT_SOURCE=$(STRIP_DIR)/place.odb ABSTRACT_DIR=$(EARLY_ABSTRACT)

$(EARLY_ABSTRACT)/strip_engine.lef: $(call hashed,$(STRIP_DIR)/place.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(EARLY_ENV) VIEW=lef timeout 600 $(OPENROAD) -log $(STRIP_DIR)/logs/early_abstract_lef.log flow/strip_engine/abstract.tcl > /dev/null

$(EARLY_ABSTRACT)/strip_engine_%.lib: $(call hashed,$(STRIP_DIR)/place.odb flow/strip_engine/abstract.tcl $(STRIP_COMMON))
	$(EARLY_ENV) VIEW=$* timeout 1800 $(OPENROAD) -log $(STRIP_DIR)/logs/early_abstract_$*.log flow/strip_engine/abstract.tcl > /dev/null

.PHONY: strip_engine-early-abstract
strip_engine-early-abstract: $(EARLY_ABSTRACT)/strip_engine.lef $(EARLY_ABSTRACT)/strip_engine_slow.lib \
    $(EARLY_ABSTRACT)/strip_engine_fast.lib $(EARLY_ABSTRACT)/strip_engine_typ.lib

# The GUI does not leave on an error, so the time limit ends a failed picture.
$(STRIP_DIR)/%.png: $(call hashed,$(STRIP_DIR)/%.odb flow/common/picture.tcl)
	$(STRIP_ENV) PICTURE_DB=$(STRIP_DIR)/$*.odb PICTURE=$@ PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -log $(STRIP_DIR)/logs/picture_$*.log flow/common/picture.tcl > /dev/null
	@test -s $@

$(STRIP_DIR)/check_floorplan.ok: $(call hashed,$(STRIP_DIR)/place.odb flow/check_floorplan.tcl $(STRIP_COMMON) \
    flow/strip_engine/floorplan.tcl flow/strip_engine/pdn.tcl flow/strip_engine/place.tcl)
	$(STRIP_ENV) CHECK_DB=$(STRIP_DIR)/place.odb CHECK_LEVEL=strip_engine timeout 600 \
	    $(OPENROAD) -log $(STRIP_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl > /dev/null
	@touch $@

.PHONY: ci strip_engine strip_engine-synth strip_engine-floorplan strip_engine-pdn strip_engine-place \
    strip_engine-cts strip_engine-groute strip_engine-route strip_engine-trim strip_engine-eco strip_engine-finish strip_engine-gds \
    strip_engine-abstract strip_engine-picture strip_engine-check ci-strip_engine

strip_engine-synth: $(STRIP_DIR)/synth.v
strip_engine-floorplan: $(STRIP_DIR)/floorplan.odb
strip_engine-pdn: $(STRIP_DIR)/pdn.odb
strip_engine-place: $(STRIP_DIR)/place.odb
strip_engine-cts: $(STRIP_DIR)/cts.odb
strip_engine-groute: $(STRIP_DIR)/groute.odb
strip_engine-route: $(STRIP_DIR)/route.odb
strip_engine-trim: $(STRIP_DIR)/trim.odb
strip_engine-eco: $(STRIP_DIR)/eco3.odb
strip_engine-finish: $(STRIP_DIR)/final.odb
strip_engine-gds: $(STRIP_DIR)/final.gds
strip_engine-abstract: $(STRIP_DIR)/abstract/strip_engine.lef $(STRIP_DIR)/abstract/strip_engine_slow.lib \
    $(STRIP_DIR)/abstract/strip_engine_fast.lib $(STRIP_DIR)/abstract/strip_engine_typ.lib
strip_engine-picture: $(STRIP_DIR)/place.png $(STRIP_DIR)/final.png
strip_engine-check: $(STRIP_DIR)/check_floorplan.ok

strip_engine: strip_engine-gds strip_engine-abstract strip_engine-picture strip_engine-check

ci-strip_engine: strip_engine-place strip_engine-check

ci: ci-strip_engine

all: strip_engine
all: handoff
