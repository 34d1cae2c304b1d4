# FUNCTIONAL ECO

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_STRIP    := $(ECO_DIR)/strip_engine
ECO_TOP      := $(ECO_DIR)/tsf_top
ECO_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

# make rebuilds the frozen databases under build/ from the frozen RTL and scripts. ECO_FROZEN on
# the command line names another folder with strip_engine/final.odb and tsf_top/final.odb.
ECO_FROZEN ?= build

# LEVEL=strip_engine or LEVEL=tsf_top, else both. The top is made on the partition's ECO views,
# and its levels check reads the partition's ECO run, so that run comes first.
ECO_LEVELS := $(or $(LEVEL),strip_engine tsf_top)
ECO_SIGNOFF_LEVELS := $(if $(filter tsf_top,$(ECO_LEVELS)),strip_engine tsf_top,$(ECO_LEVELS))

ECO_SOURCES := design.json $(shell find designs rtl tb tests -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SCRIPTS := flow/common/settings.tcl flow/common/eco.tcl flow/common/functional_eco.tcl

.PHONY: eco eco-strip_engine eco-tsf_top eco-signoff

eco: $(addprefix eco-,$(ECO_LEVELS))
eco-strip_engine: $(ECO_STRIP)/final.gds $(ECO_STRIP)/design.json $(ECO_STRIP)/abstract/strip_engine.lef \
    $(ECO_STRIP)/abstract/strip_engine_slow.lib $(ECO_STRIP)/abstract/strip_engine_fast.lib \
    $(ECO_STRIP)/abstract/strip_engine_typ.lib
eco-tsf_top: $(ECO_TOP)/final.gds $(ECO_TOP)/design.json

# A failed run does not stop the next one, and the verdict comes at the end.
eco-signoff: $(addprefix eco-,$(ECO_SIGNOFF_LEVELS))
	@failed=""; for level in $(ECO_SIGNOFF_LEVELS); do \
	    signoff run signoff/$${level}_eco.toml -D frozen=$(ECO_FROZEN)/$$level --out build/signoff/$${level}_eco \
	        || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO SIGN-OFF FAILED:$$failed"; exit 1; fi

# COPY AND PATCHES
# A patch, source or edit file that is taken away leaves no hash of its own behind, so the
# list of inputs is kept in a file too, rewritten only when it differs.
ECO_INPUTS := $(ECO_SOURCES) $(ECO_PATCHES) $(wildcard eco/strip_engine.tcl eco/tsf_top.tcl)

$(ECO_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_INPUTS) | cmp -s - $@ 2>/dev/null || printf '%s\n' $(ECO_INPUTS) > $@

# The copy is made afresh each time and the patches go on in name order. git apply changes
# nothing when a patch does not apply in full, and the target then stops.
$(ECO_SRC)/patched: $(call hashed,$(ECO_DIR)/inputs.txt $(ECO_SOURCES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    git apply --directory=$(ECO_SRC) $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patches applied in $(ECO_SRC): $(or $(ECO_PATCHES),none)"
	@touch $@

# Sign-off reads the copy through design descriptions of its own.
$(ECO_STRIP)/design.json: $(ECO_SRC)/patched flow/common/eco_design.py
	@mkdir -p $(@D)
	python3 flow/common/eco_design.py $(ECO_SRC)/designs/strip_engine.json $(ECO_SRC) $@

$(ECO_TOP)/design.json: $(ECO_SRC)/patched flow/common/eco_design.py
	@mkdir -p $(@D)
	python3 flow/common/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# PARTITION
# The file lists are those of the frozen synthesis, read from the copy, where a patch may add a file.
$(ECO_STRIP)/synth.v: $(ECO_SRC)/patched $(call hashed,flow/common/synth.tcl)
	@mkdir -p $(ECO_STRIP)/logs
	DESIGN=strip_engine MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist PERIOD_NS=8.68 OUT_DIR=$(ECO_STRIP) \
	    VERILOG_FILES="$(addprefix $(ECO_SRC)/rtl/common/,clock_gate.v reset_sync.v sram_sp_512x64.v) \
	    $$(LC_ALL=C ls $(ECO_SRC)/rtl/strip_engine/*.v)" \
	    timeout 1800 yosys -q -c flow/common/synth.tcl -l $(ECO_STRIP)/logs/synth.log

$(ECO_STRIP)/final.odb: $(call hashed,$(ECO_FROZEN)/strip_engine/final.odb $(ECO_STRIP)/synth.v $(ECO_DIR)/inputs.txt \
    flow/strip_engine/functional_eco.tcl $(ECO_SCRIPTS) $(wildcard eco/strip_engine.tcl))
	BUILD_DIR=$(ECO_STRIP) FROZEN_DB=$(ECO_FROZEN)/strip_engine/final.odb ECO_NETLIST=$(ECO_STRIP)/synth.v \
	    ECO_EDITS=$(wildcard eco/strip_engine.tcl) timeout 14400 $(ECO_OPENROAD) flow/strip_engine/functional_eco.tcl \
	    > $(ECO_STRIP)/logs/functional_eco.log 2>&1 || { tail -20 $(ECO_STRIP)/logs/functional_eco.log; exit 1; }

$(ECO_STRIP)/final.gds: $(call hashed,$(ECO_STRIP)/final.odb flow/common/stream_gds.py)
	timeout 1800 klayout -zz -rd tech=$(STRIP_PLATFORM)/sg13g2.lyt -rd layer_map=$(STRIP_PLATFORM)/sg13g2.map \
	    -rd def=$(ECO_STRIP)/final.def -rd gds=$@ -rd top=strip_engine -rd lefs="$(STRIP_LEFS)" -rd cells="$(STRIP_GDS)" \
	    -rd counts=$(ECO_STRIP)/final_cells.txt -rd ports=$(ECO_STRIP)/final_ports.txt \
	    -r flow/common/stream_gds.py > $(ECO_STRIP)/logs/gds.log 2>&1 || { tail -20 $(ECO_STRIP)/logs/gds.log; exit 1; }
	@test -s $@

# The frozen flow's abstract script, on the ECO's database and into its folder
ECO_ABSTRACT_INPUTS := $(call hashed,$(ECO_STRIP)/final.odb flow/strip_engine/abstract.tcl flow/common/settings.tcl \
    sdc/strip_engine.func.sdc)

$(ECO_STRIP)/abstract/strip_engine.lef: $(ECO_ABSTRACT_INPUTS)
	BUILD_DIR=$(ECO_STRIP) VIEW=lef timeout 600 $(ECO_OPENROAD) flow/strip_engine/abstract.tcl \
	    > $(ECO_STRIP)/logs/abstract_lef.log 2>&1 || { tail -20 $(ECO_STRIP)/logs/abstract_lef.log; exit 1; }

$(ECO_STRIP)/abstract/strip_engine_%.lib: $(ECO_ABSTRACT_INPUTS)
	BUILD_DIR=$(ECO_STRIP) VIEW=$* timeout 1800 $(ECO_OPENROAD) flow/strip_engine/abstract.tcl \
	    > $(ECO_STRIP)/logs/abstract_$*.log 2>&1 || { tail -20 $(ECO_STRIP)/logs/abstract_$*.log; exit 1; }

# TOP
# The top is synthesized, edited and streamed on the partition's ECO views.
ECO_TOP_VIEWS := $(addprefix $(ECO_STRIP)/abstract/,strip_engine.lef strip_engine_slow.lib strip_engine_fast.lib)

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched $(call hashed,flow/common/synth.tcl flow/tsf_top/synth.tcl $(ECO_TOP_VIEWS))
	@mkdir -p $(ECO_TOP)/logs
	TSF_TOP_ABSTRACT=$(ECO_STRIP)/abstract DESIGN=tsf_top MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist PERIOD_NS=8.68 \
	    OUT_DIR=$(ECO_TOP) VERILOG_FILES="$$(LC_ALL=C ls $(ECO_SRC)/rtl/common/*.v $(ECO_SRC)/rtl/tsf_top/*.v)" \
	    timeout 1800 yosys -q -l $(ECO_TOP)/logs/synth.log -c flow/tsf_top/synth.tcl

$(ECO_TOP)/final.odb: $(call hashed,$(ECO_FROZEN)/tsf_top/final.odb $(ECO_TOP)/synth.v $(ECO_TOP_VIEWS) \
    $(ECO_DIR)/inputs.txt flow/tsf_top/functional_eco.tcl $(ECO_SCRIPTS) $(wildcard eco/tsf_top.tcl))
	BUILD_DIR=$(ECO_TOP) TSF_TOP_ABSTRACT=$(ECO_STRIP)/abstract FROZEN_DB=$(ECO_FROZEN)/tsf_top/final.odb \
	    ECO_NETLIST=$(ECO_TOP)/synth.v ECO_EDITS=$(wildcard eco/tsf_top.tcl) \
	    timeout 14400 $(ECO_OPENROAD) flow/tsf_top/functional_eco.tcl \
	    > $(ECO_TOP)/logs/functional_eco.log 2>&1 || { tail -20 $(ECO_TOP)/logs/functional_eco.log; exit 1; }

ECO_TOP_LEFS = $(TSF_TOP_PLATFORM)/lef/sg13g2_tech.lef $(TSF_TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(TSF_TOP_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(ECO_STRIP)/abstract/strip_engine.lef
ECO_TOP_GDS = $(TSF_TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TSF_TOP_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $(ECO_STRIP)/final.gds

$(ECO_TOP)/final.gds: $(call hashed,$(ECO_TOP)/final.odb flow/tsf_top/stream_gds.py $(ECO_STRIP)/final.gds \
    $(ECO_STRIP)/abstract/strip_engine.lef)
	timeout 3600 klayout -zz -rd tech=$(TSF_TOP_PLATFORM)/sg13g2.lyt -rd layer_map=$(TSF_TOP_PLATFORM)/sg13g2.map \
	    -rd def=$(ECO_TOP)/final.def -rd gds=$@ -rd top=tsf_top -rd lefs="$(ECO_TOP_LEFS)" -rd cells="$(ECO_TOP_GDS)" \
	    -rd partition=strip_engine \
	    -rd counts=$(ECO_TOP)/final_cells.txt -rd ports=$(ECO_TOP)/final_ports.txt \
	    -r flow/tsf_top/stream_gds.py > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@test -s $@
