# HAND-OFF

HANDOFF_DIR := build/handoff
HANDOFF_STRIP := $(HANDOFF_DIR)/strip_engine
HANDOFF_TOP := $(HANDOFF_DIR)/tsf_top
HANDOFF_CORNERS := slow typ fast

HANDOFF_FILES := \
    $(addprefix $(HANDOFF_STRIP)/,final.gds final.v strip_engine.lef $(HANDOFF_CORNERS:%=strip_engine_%.lib) \
        strip_engine.func.sdc strip_engine.shift.sdc $(HANDOFF_CORNERS:%=strip_engine_%.spef)) \
    $(addprefix $(HANDOFF_TOP)/,final.gds final.v tsf_top.func.sdc tsf_top.shift.sdc \
        $(HANDOFF_CORNERS:%=tsf_top_%.spef))

.PHONY: handoff handoff-views

# As for sign-off, the top's views are collected by a second make pinned to the routed
# abstract, because tsf_top.mk picks its abstract when the make files are read.
handoff: strip_engine-gds strip_engine-abstract
	$(MAKE) handoff-views TSF_TOP_ABSTRACT=$(TSF_TOP_PARTITION_ABSTRACT)

handoff-views: $(HANDOFF_FILES)

# The finish stages write the netlists beside their databases.
build/strip_engine/final.v: build/strip_engine/final.odb ;
build/tsf_top/final.v: build/tsf_top/final.odb ;

# COPIES
# The first prerequisite of a copy is the hash file of its source.
handoff_copy = mkdir -p $(@D) && cp $(patsubst $(HASH_DIR)/%.sha256,%,$<) $@

$(addprefix $(HANDOFF_STRIP)/,final.gds final.v): $(HANDOFF_STRIP)/%: $(call hashed,build/strip_engine/%)
	$(handoff_copy)

$(addprefix $(HANDOFF_STRIP)/,strip_engine.lef $(HANDOFF_CORNERS:%=strip_engine_%.lib)): \
    $(HANDOFF_STRIP)/%: $(call hashed,build/strip_engine/abstract/%)
	$(handoff_copy)

$(addprefix $(HANDOFF_STRIP)/,strip_engine.func.sdc strip_engine.shift.sdc): $(HANDOFF_STRIP)/%: $(call hashed,sdc/%)
	$(handoff_copy)

$(addprefix $(HANDOFF_TOP)/,final.gds final.v): $(HANDOFF_TOP)/%: $(call hashed,build/tsf_top/%)
	$(handoff_copy)

$(addprefix $(HANDOFF_TOP)/,tsf_top.func.sdc tsf_top.shift.sdc): $(HANDOFF_TOP)/%: $(call hashed,sdc/%)
	$(handoff_copy)

# PARASITICS
# One corner a session. A failed session shows its log's end.
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_SPEF_SCRIPTS := flow/common/write_spef.tcl flow/common/settings.tcl

$(HANDOFF_STRIP)/strip_engine_%.spef: $(call hashed,build/strip_engine/final.odb $(HANDOFF_SPEF_SCRIPTS))
	@mkdir -p $(@D) build/strip_engine/logs
	BUILD_DIR=build/strip_engine DB=build/strip_engine/final.odb CORNER=$* SPEF=$@ \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/write_spef.tcl > build/strip_engine/logs/spef_$*.log 2>&1 \
	    || { tail -20 build/strip_engine/logs/spef_$*.log; exit 1; }

$(HANDOFF_TOP)/tsf_top_%.spef: $(call hashed,build/tsf_top/final.odb $(HANDOFF_SPEF_SCRIPTS))
	@mkdir -p $(@D) build/tsf_top/logs
	BUILD_DIR=build/tsf_top DB=build/tsf_top/final.odb CORNER=$* SPEF=$@ \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/write_spef.tcl > build/tsf_top/logs/spef_$*.log 2>&1 \
	    || { tail -20 build/tsf_top/logs/spef_$*.log; exit 1; }
