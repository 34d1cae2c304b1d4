# TOP LEVEL: tsf_top
# The rules take their content hashes from the root Makefile's hashed function.

TSF_TOP_BUILD   := build/tsf_top
TSF_TOP_SCRATCH := build/flow_scratch_top

# The partition's own abstract once its flow has written one, else a stand-in of the planned
# outline. TSF_TOP_ABSTRACT on the command line names another folder with the same three views.
TSF_TOP_PARTITION_ABSTRACT := build/strip_engine/abstract
ifndef TSF_TOP_ABSTRACT
ifneq ($(wildcard $(TSF_TOP_PARTITION_ABSTRACT)/strip_engine.lef),)
TSF_TOP_ABSTRACT := $(TSF_TOP_PARTITION_ABSTRACT)
else
TSF_TOP_ABSTRACT := $(TSF_TOP_SCRATCH)/abstract
endif
endif
TSF_TOP_ABSTRACT_FILES := $(addprefix $(TSF_TOP_ABSTRACT)/,strip_engine.lef strip_engine_slow.lib strip_engine_fast.lib)

TSF_TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/tsf_top/*.v))
TSF_TOP_SDC := sdc/tsf_top.func.sdc sdc/tsf_top.shift.sdc
TSF_TOP_COMMON := flow/common/settings.tcl flow/tsf_top/settings.tcl flow/tsf_top/checks.tcl \
	flow/tsf_top/mode_check.tcl $(TSF_TOP_SDC) $(TSF_TOP_ABSTRACT_FILES)

# Until the engines' chains are stitched their scan_out pins have no arcs, and the stage
# checks accept the top's scan_out 0 to 63 as unconstrained only with TSF_TOP_UNSTITCHED_ENGINES=1.
# The layout picture is drawn without a display.
TSF_TOP_UNSTITCHED_ENGINES ?= 0
TSF_TOP_ENV := BUILD_DIR=$(TSF_TOP_BUILD) TSF_TOP_ABSTRACT=$(TSF_TOP_ABSTRACT) TMPDIR=/tmp \
	TSF_TOP_UNSTITCHED_ENGINES=$(TSF_TOP_UNSTITCHED_ENGINES) \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-tsf_top
TSF_TOP_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# Each stage checks the function mode itself, and the shift mode in a session of its own.
# Arguments: checkpoint, script, time limit in seconds. A failed session shows its log's end.
define tsf_top_stage
	@mkdir -p $(TSF_TOP_BUILD)/logs
	$(TSF_TOP_ENV) timeout $(3) $(TSF_TOP_OPENROAD) flow/tsf_top/$(2).tcl > $(TSF_TOP_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(TSF_TOP_BUILD)/logs/$(1).log; exit 1; }
	$(TSF_TOP_ENV) STAGE=$(1) MODE=shift timeout 600 $(TSF_TOP_OPENROAD) flow/tsf_top/mode_check.tcl \
		> $(TSF_TOP_BUILD)/logs/$(1)_shift.log 2>&1 || { tail -20 $(TSF_TOP_BUILD)/logs/$(1)_shift.log; exit 1; }
endef

.PHONY: tsf_top-synth tsf_top-floorplan tsf_top-pdn tsf_top-place

tsf_top-synth: $(TSF_TOP_BUILD)/synth.odb
tsf_top-floorplan: $(TSF_TOP_BUILD)/floorplan.odb
tsf_top-pdn: $(TSF_TOP_BUILD)/pdn.odb
tsf_top-place: $(TSF_TOP_BUILD)/place.odb

# PARTITION STAND-IN
$(TSF_TOP_SCRATCH)/abstract/%.lef $(TSF_TOP_SCRATCH)/abstract/%_slow.lib $(TSF_TOP_SCRATCH)/abstract/%_fast.lib: \
		flow/tsf_top/placeholder_abstract.tcl flow/common/partition_grid.tcl
	tclsh flow/tsf_top/placeholder_abstract.tcl $(TSF_TOP_SCRATCH)/abstract

# STAGES
$(TSF_TOP_BUILD)/synth.odb: $(call hashed,$(TSF_TOP_RTL) $(TSF_TOP_COMMON) flow/common/synth.tcl \
		flow/tsf_top/synth.tcl flow/tsf_top/synth_odb.tcl)
	@mkdir -p $(TSF_TOP_BUILD)/logs
	$(TSF_TOP_ENV) DESIGN=tsf_top OUT_DIR=$(TSF_TOP_BUILD) PERIOD_NS=8.68 \
		MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist VERILOG_FILES="$(TSF_TOP_RTL)" \
		timeout 1800 yosys -q -l $(TSF_TOP_BUILD)/logs/yosys.log -c flow/tsf_top/synth.tcl
	$(call tsf_top_stage,synth,synth_odb,600)

$(TSF_TOP_BUILD)/floorplan.odb: $(call hashed,$(TSF_TOP_BUILD)/synth.odb $(TSF_TOP_COMMON) flow/tsf_top/floorplan.tcl)
	$(call tsf_top_stage,floorplan,floorplan,1200)

$(TSF_TOP_BUILD)/pdn.odb: $(call hashed,$(TSF_TOP_BUILD)/floorplan.odb $(TSF_TOP_COMMON) \
		flow/common/partition_grid.tcl flow/tsf_top/pdn.tcl)
	$(call tsf_top_stage,pdn,pdn,1200)

$(TSF_TOP_BUILD)/place.odb: $(call hashed,$(TSF_TOP_BUILD)/pdn.odb $(TSF_TOP_COMMON) \
		flow/tsf_top/place.tcl flow/tsf_top/scan_chains.tcl)
	$(call tsf_top_stage,place,place,3600)
