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

.PHONY: tsf_top-synth tsf_top-floorplan tsf_top-pdn tsf_top-place tsf_top-cts tsf_top-route \
	tsf_top-trim tsf_top-eco tsf_top-finish tsf_top-gds

tsf_top-synth: $(TSF_TOP_BUILD)/synth.odb
tsf_top-floorplan: $(TSF_TOP_BUILD)/floorplan.odb
tsf_top-pdn: $(TSF_TOP_BUILD)/pdn.odb
tsf_top-place: $(TSF_TOP_BUILD)/place.odb
tsf_top-cts: $(TSF_TOP_BUILD)/cts.odb
tsf_top-route: $(TSF_TOP_BUILD)/route.odb
tsf_top-trim: $(TSF_TOP_BUILD)/trim.odb
tsf_top-eco: $(TSF_TOP_BUILD)/eco3.odb
tsf_top-finish: $(TSF_TOP_BUILD)/final.odb
tsf_top-gds: $(TSF_TOP_BUILD)/final.gds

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

$(TSF_TOP_BUILD)/cts.odb: $(call hashed,$(TSF_TOP_BUILD)/place.odb $(TSF_TOP_COMMON) \
		flow/tsf_top/cts.tcl flow/tsf_top/clocks.tcl flow/common/register_subtree.tcl)
	$(call tsf_top_stage,cts,cts,3600)

$(TSF_TOP_BUILD)/route.odb: $(call hashed,$(TSF_TOP_BUILD)/cts.odb $(TSF_TOP_COMMON) flow/tsf_top/route.tcl)
	$(call tsf_top_stage,route,route,10800)

# The clock trim delays the partitions' clock pins and the boundary tree on the extracted
# routed wires until the boundary registers meet, and routes again. Each round is a session of
# its own: a round that routes again names the next in trim_next (flow/tsf_top/trim.tcl), and
# every round's log goes into logs/trim.log.
$(TSF_TOP_BUILD)/trim.odb: $(call hashed,$(TSF_TOP_BUILD)/route.odb $(TSF_TOP_COMMON) flow/tsf_top/trim.tcl \
		flow/tsf_top/clocks.tcl flow/common/clock_trim.tcl flow/common/eco.tcl)
	@mkdir -p $(TSF_TOP_BUILD)/logs
	@rm -f $(TSF_TOP_BUILD)/trim_next $(TSF_TOP_BUILD)/trim_round.odb $(TSF_TOP_BUILD)/logs/trim.log
	round=1; while [ $$round -le 4 ]; do \
	    $(TSF_TOP_ENV) TRIM_ROUND=$$round timeout 7200 $(TSF_TOP_OPENROAD) flow/tsf_top/trim.tcl \
	        > $(TSF_TOP_BUILD)/logs/trim_round$$round.log 2>&1; status=$$?; \
	    cat $(TSF_TOP_BUILD)/logs/trim_round$$round.log >> $(TSF_TOP_BUILD)/logs/trim.log; \
	    [ $$status -eq 0 ] || { tail -20 $(TSF_TOP_BUILD)/logs/trim_round$$round.log; exit 1; }; \
	    [ -f $(TSF_TOP_BUILD)/trim_next ] || break; \
	    next=$$(cat $(TSF_TOP_BUILD)/trim_next); \
	    [ "$$next" -gt $$round ] || { echo "trim_next names round $$next after round $$round"; exit 1; }; \
	    round=$$next; \
	done; \
	[ ! -f $(TSF_TOP_BUILD)/trim_next ] || { echo "the trim names a round after round 4"; exit 1; }
	$(TSF_TOP_ENV) STAGE=trim MODE=shift timeout 600 $(TSF_TOP_OPENROAD) flow/tsf_top/mode_check.tcl \
		> $(TSF_TOP_BUILD)/logs/trim_shift.log 2>&1 || { tail -20 $(TSF_TOP_BUILD)/logs/trim_shift.log; exit 1; }

# The timing ECO repairs on the extracted routed wires and routes again what it touched.
$(TSF_TOP_BUILD)/eco.odb: $(call hashed,$(TSF_TOP_BUILD)/trim.odb $(TSF_TOP_COMMON) flow/tsf_top/eco.tcl \
		flow/common/eco.tcl)
	$(call tsf_top_stage,eco,eco,7200)

# The second round repairs on the first round's own extraction.
$(TSF_TOP_BUILD)/eco2.odb: $(call hashed,$(TSF_TOP_BUILD)/eco.odb $(TSF_TOP_COMMON) flow/tsf_top/eco2.tcl \
		flow/common/eco.tcl)
	$(call tsf_top_stage,eco2,eco2,7200)

# The third round only resizes cells, so that its repair is timed on extracted wires alone.
$(TSF_TOP_BUILD)/eco3.odb: $(call hashed,$(TSF_TOP_BUILD)/eco2.odb $(TSF_TOP_COMMON) flow/tsf_top/eco3.tcl \
		flow/common/eco.tcl flow/common/eco_loads.tcl)
	$(call tsf_top_stage,eco3,eco3,7200)

# The finish stage also writes final.def, final.v and the cell and port lists that the stream checks.
$(TSF_TOP_BUILD)/final.odb: $(call hashed,$(TSF_TOP_BUILD)/eco3.odb $(TSF_TOP_COMMON) \
		flow/tsf_top/finish.tcl flow/tsf_top/clocks.tcl)
	$(call tsf_top_stage,final,finish,3600)

# GDS
# The partition's GDS is merged once its flow has written one. Until then its cell stays empty.
TSF_TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TSF_TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TSF_TOP_PARTITION_GDS := $(wildcard build/strip_engine/final.gds)
TSF_TOP_LEFS := $(TSF_TOP_PLATFORM)/lef/sg13g2_tech.lef $(TSF_TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(TSF_TOP_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(TSF_TOP_ABSTRACT)/strip_engine.lef
TSF_TOP_GDS := $(TSF_TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TSF_TOP_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	$(TSF_TOP_PARTITION_GDS)

$(TSF_TOP_BUILD)/final.gds: $(call hashed,$(TSF_TOP_BUILD)/final.odb flow/tsf_top/stream_gds.py $(TSF_TOP_PARTITION_GDS))
	timeout 3600 klayout -zz -rd tech=$(TSF_TOP_PLATFORM)/sg13g2.lyt -rd layer_map=$(TSF_TOP_PLATFORM)/sg13g2.map \
		-rd def=$(TSF_TOP_BUILD)/final.def -rd gds=$@ -rd top=tsf_top -rd lefs="$(TSF_TOP_LEFS)" \
		-rd cells="$(TSF_TOP_GDS)" -rd partition=strip_engine \
		-rd counts=$(TSF_TOP_BUILD)/final_cells.txt -rd ports=$(TSF_TOP_BUILD)/final_ports.txt \
		-r flow/tsf_top/stream_gds.py > $(TSF_TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TSF_TOP_BUILD)/logs/gds.log; exit 1; }
	@test -s $@

# The GUI does not leave on an error, so the time limit ends a failed picture.
$(TSF_TOP_BUILD)/final.png: $(call hashed,$(TSF_TOP_BUILD)/final.odb flow/tsf_top/picture.tcl)
	$(TSF_TOP_ENV) PICTURE=$@ PICTURE_WIDTH=900 timeout 300 openroad -gui -log $(TSF_TOP_BUILD)/logs/picture.log \
	    flow/tsf_top/picture.tcl > /dev/null
	@test -s $@

.PHONY: tsf_top-picture
tsf_top-picture: $(TSF_TOP_BUILD)/final.png
