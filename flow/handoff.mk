# HAND-OFF

HANDOFF_DIR := build/handoff
HANDOFF_STRIP := $(HANDOFF_DIR)/strip_engine
HANDOFF_TOP := $(HANDOFF_DIR)/tsf_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_RAILS := VDD VSS

# The routed databases and the sign-off results that the views are made from
HANDOFF_STRIP_DB ?= build/strip_engine/final.odb
HANDOFF_TOP_DB ?= build/tsf_top/final.odb
HANDOFF_SIGNOFF ?= $(HANDOFF_DIR)/signoff

# Supply views of each level: netlists, maps, the sign-off IR results and their activity
handoff_supply = final_physical.v final_logical.v ir_activity.txt \
    $(foreach rail,$(HANDOFF_RAILS),ir_$(rail)_drop.png ir_$(rail)_density.png ir/$(rail).voltage.csv ir/$(rail).current.csv)

HANDOFF_FILES := \
    $(addprefix $(HANDOFF_STRIP)/,final.gds strip_engine.lef $(HANDOFF_CORNERS:%=strip_engine_%.lib) \
        strip_engine.func.sdc strip_engine.shift.sdc $(HANDOFF_CORNERS:%=strip_engine_%.spef) $(handoff_supply)) \
    $(addprefix $(HANDOFF_TOP)/,final.gds tsf_top.lef $(HANDOFF_CORNERS:%=tsf_top_%.lib) tsf_top.func.sdc \
        tsf_top.shift.sdc $(HANDOFF_CORNERS:%=tsf_top_%.spef) $(handoff_supply))

.PHONY: handoff handoff-views

# As for sign-off, the top's views are collected by a second make pinned to the routed
# abstract, because tsf_top.mk picks its abstract when the make files are read.
handoff: strip_engine-gds strip_engine-abstract
	$(MAKE) handoff-views TSF_TOP_ABSTRACT=$(TSF_TOP_PARTITION_ABSTRACT)

handoff-views: $(HANDOFF_FILES)

# COPIES
# The first prerequisite of a copy is the hash file of its source.
handoff_copy = mkdir -p $(@D) && cp $(patsubst $(HASH_DIR)/%.sha256,%,$<) $@

$(HANDOFF_STRIP)/final.gds: $(call hashed,build/strip_engine/final.gds)
	$(handoff_copy)

$(addprefix $(HANDOFF_STRIP)/,strip_engine.lef $(HANDOFF_CORNERS:%=strip_engine_%.lib)): \
    $(HANDOFF_STRIP)/%: $(call hashed,build/strip_engine/abstract/%)
	$(handoff_copy)

$(addprefix $(HANDOFF_STRIP)/,strip_engine.func.sdc strip_engine.shift.sdc): $(HANDOFF_STRIP)/%: $(call hashed,sdc/%)
	$(handoff_copy)

$(HANDOFF_TOP)/final.gds: $(call hashed,build/tsf_top/final.gds)
	$(handoff_copy)

$(addprefix $(HANDOFF_TOP)/,tsf_top.func.sdc tsf_top.shift.sdc): $(HANDOFF_TOP)/%: $(call hashed,sdc/%)
	$(handoff_copy)

# PARASITICS
# One corner a session. A failed session shows its log's end.
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_SPEF_SCRIPTS := flow/common/write_spef.tcl flow/common/settings.tcl

$(HANDOFF_STRIP)/strip_engine_%.spef: $(call hashed,$(HANDOFF_STRIP_DB) $(HANDOFF_SPEF_SCRIPTS))
	@mkdir -p $(@D) build/strip_engine/logs
	BUILD_DIR=build/strip_engine DB=$(HANDOFF_STRIP_DB) CORNER=$* SPEF=$@ \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/write_spef.tcl > build/strip_engine/logs/spef_$*.log 2>&1 \
	    || { tail -20 build/strip_engine/logs/spef_$*.log; exit 1; }

$(HANDOFF_TOP)/tsf_top_%.spef: $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_SPEF_SCRIPTS))
	@mkdir -p $(@D) build/tsf_top/logs
	BUILD_DIR=build/tsf_top DB=$(HANDOFF_TOP_DB) CORNER=$* SPEF=$@ \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/write_spef.tcl > build/tsf_top/logs/spef_$*.log 2>&1 \
	    || { tail -20 build/tsf_top/logs/spef_$*.log; exit 1; }

# BLOCK VIEWS OF THE TOP
# The chip places and times tsf_top as a block. Its LEF and its Liberty at each corner are
# written from the final database on the partition's views, one corner a session. A Liberty
# without a min and max clock tree path on both clocks fails the rule.
HANDOFF_TOP_BUILD ?= build/tsf_top
HANDOFF_PARTITION_VIEWS ?= $(TSF_TOP_PARTITION_ABSTRACT)
HANDOFF_ABSTRACT_SCRIPTS := flow/tsf_top/abstract.tcl flow/common/settings.tcl sdc/tsf_top.func.sdc
HANDOFF_INSERTION_SCRIPT := flow/tsf_top/view_insertion.py
HANDOFF_ABSTRACT_ENV = BUILD_DIR=$(HANDOFF_TOP_BUILD) DB=$(HANDOFF_TOP_DB) TSF_TOP_ABSTRACT=$(HANDOFF_PARTITION_VIEWS) OUT=$@

$(HANDOFF_TOP)/tsf_top.lef: $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_ABSTRACT_SCRIPTS) \
    $(HANDOFF_PARTITION_VIEWS)/strip_engine.lef)
	@mkdir -p $(@D) $(HANDOFF_TOP_BUILD)/logs
	$(HANDOFF_ABSTRACT_ENV) VIEW=lef timeout 900 $(HANDOFF_OPENROAD) flow/tsf_top/abstract.tcl \
	    > $(HANDOFF_TOP_BUILD)/logs/abstract_lef.log 2>&1 || { tail -20 $(HANDOFF_TOP_BUILD)/logs/abstract_lef.log; exit 1; }

$(HANDOFF_TOP)/tsf_top_%.lib: $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_ABSTRACT_SCRIPTS) $(HANDOFF_INSERTION_SCRIPT) \
    $(HANDOFF_PARTITION_VIEWS)/strip_engine.lef $(HANDOFF_PARTITION_VIEWS)/strip_engine_%.lib)
	@mkdir -p $(@D) $(HANDOFF_TOP_BUILD)/logs
	$(HANDOFF_ABSTRACT_ENV) VIEW=$* timeout 1800 $(HANDOFF_OPENROAD) flow/tsf_top/abstract.tcl \
	    > $(HANDOFF_TOP_BUILD)/logs/abstract_$*.log 2>&1 || { tail -20 $(HANDOFF_TOP_BUILD)/logs/abstract_$*.log; exit 1; }
	$(PYTHON_EXE) $(HANDOFF_INSERTION_SCRIPT) $@

# VIEW CHECK
# Each corner's LEF and Liberty are timed on a one-instance netlist with the top's port budgets
# (flow/tsf_top/view_timing.tcl) and compared, port group by port group, with flat timing of
# the routed top on sign-off's SPEF and the partition's views, as sign-off times it. The
# tolerance covers the clock driver of the top's SDC, which the views leave to the chip and
# whose derate moves the flat input slacks by up to 0.011 ns at slow (runs/top_views.rst).
TOP_VIEWS_DIR ?= $(HANDOFF_TOP_BUILD)/views_check
TOP_VIEWS_LEF ?= $(HANDOFF_TOP)/tsf_top.lef
TOP_VIEWS_LIBS ?= $(HANDOFF_TOP)
TOP_VIEWS_SPEF ?= build/signoff/tsf_top/parasitics
TOP_VIEWS_TOLERANCE := 0.02
TOP_VIEWS_GROUPS := img_data from {img_data[*] img_valid} img_ready to img_ready \
    cand_ready from cand_ready cand_data to {cand_data[*] cand_valid cand_last}
TOP_VIEWS_SPEF_slow := slow_1p08V_125C
TOP_VIEWS_SPEF_typ := typ_1p20V_25C
TOP_VIEWS_SPEF_fast := fast_1p32V_m40C
TOP_VIEWS_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_SPEF)/$(TOP_VIEWS_SPEF_$(corner)).spef)
TOP_VIEWS_SCRIPTS := flow/common/port_timing.tcl flow/common/settings.tcl sdc/tsf_top.func.sdc

# One session a corner and side, whose figures are kept apart from its log
define top_views_session
	@mkdir -p $(TOP_VIEWS_DIR)/logs $(HANDOFF_TOP_BUILD)/logs
	$(1) PORT_TIMING='$(TOP_VIEWS_GROUPS)' timeout 900 $(HANDOFF_OPENROAD) $(2) > $(TOP_VIEWS_DIR)/logs/$(notdir $(@:.txt=.log)) 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/logs/$(notdir $(@:.txt=.log)); exit 1; }
	grep -E '^(PINS|INSERTION|CORNER_TIMING|PORT_TIMING) ' $(TOP_VIEWS_DIR)/logs/$(notdir $(@:.txt=.log)) > $@
endef

# Static pattern rules: reached from the table's hash files, an implicit rule would need the
# hash rule a second time in one chain, which make does not do, and the target stopped with "No
# rule to make target" once the LEF and Liberty stood without hash files (after make handoff).
$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/view_$(corner).txt): \
    $(TOP_VIEWS_DIR)/view_%.txt: $(call hashed,$(TOP_VIEWS_LEF) $(TOP_VIEWS_LIBS)/tsf_top_%.lib flow/tsf_top/view_timing.tcl \
    $(TOP_VIEWS_SCRIPTS))
	$(call top_views_session,BUILD_DIR=$(HANDOFF_TOP_BUILD) CORNER=$* LEF=$(TOP_VIEWS_LEF) LIB=$(TOP_VIEWS_LIBS)/tsf_top_$*.lib,\
	    flow/tsf_top/view_timing.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/flat_$(corner).txt): \
    $(TOP_VIEWS_DIR)/flat_%.txt: $(call hashed,$(HANDOFF_TOP_DB) $(TOP_VIEWS_SPEFS) flow/common/corner_timing.tcl \
    $(HANDOFF_PARTITION_VIEWS)/strip_engine.lef $(HANDOFF_PARTITION_VIEWS)/strip_engine_%.lib $(TOP_VIEWS_SCRIPTS))
	$(call top_views_session,BUILD_DIR=$(HANDOFF_TOP_BUILD) LEVEL=tsf_top CORNER=$* DB=$(HANDOFF_TOP_DB) \
	    ABSTRACT=$(HANDOFF_PARTITION_VIEWS) SPEF=$(TOP_VIEWS_SPEF)/$(TOP_VIEWS_SPEF_$*).spef,flow/common/corner_timing.tcl)

TOP_VIEWS_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/view_$(corner).txt $(TOP_VIEWS_DIR)/flat_$(corner).txt)

$(TOP_VIEWS_DIR)/table.txt: $(call hashed,$(TOP_VIEWS_FIGURES) flow/tsf_top/view_compare.py)
	$(PYTHON_EXE) flow/tsf_top/view_compare.py --dir $(TOP_VIEWS_DIR) --corners $(HANDOFF_CORNERS) \
	    --groups '$(TOP_VIEWS_GROUPS)' --tolerance $(TOP_VIEWS_TOLERANCE) --out $@

.SECONDARY: $(call hashed,$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_LIBS)/tsf_top_$(corner).lib \
    $(HANDOFF_PARTITION_VIEWS)/strip_engine_$(corner).lib))

.PHONY: top-views-check
top-views-check: $(TOP_VIEWS_DIR)/table.txt $(TOP_VIEWS_FIGURES)
	@cat $<

# NETLISTS
# Both are written from the final database. final_physical.v holds every instance, and
# final_logical.v leaves out the fill, decap, tap and antenna cells.
HANDOFF_NETLIST_SCRIPTS := flow/common/write_netlists.tcl flow/common/settings.tcl

define handoff_netlists
	@mkdir -p $(@D) build/$(1)/logs
	BUILD_DIR=build/$(1) DB=$(2) PHYSICAL_NETLIST=$(@D)/final_physical.v LOGICAL_NETLIST=$(@D)/final_logical.v \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/write_netlists.tcl > build/$(1)/logs/netlists.log 2>&1 \
	    || { tail -20 build/$(1)/logs/netlists.log; exit 1; }
	@grep '^NETLISTS' build/$(1)/logs/netlists.log
endef

$(HANDOFF_STRIP)/final_physical.v $(HANDOFF_STRIP)/final_logical.v &: \
    $(call hashed,$(HANDOFF_STRIP_DB) $(HANDOFF_NETLIST_SCRIPTS))
	$(call handoff_netlists,strip_engine,$(HANDOFF_STRIP_DB))

$(HANDOFF_TOP)/final_physical.v $(HANDOFF_TOP)/final_logical.v &: \
    $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_NETLIST_SCRIPTS))
	$(call handoff_netlists,tsf_top,$(HANDOFF_TOP_DB))

# PIN PLACES
# Every signal pin of the top as the final database holds it, and a summary by edge, from which
# the Integration notes' Pins tables are written.
HANDOFF_PIN_SCRIPTS := flow/common/pin_list.tcl flow/common/pin_table.py

handoff-views: $(HANDOFF_TOP)/pins.txt

$(HANDOFF_TOP)/pins.txt: $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_PIN_SCRIPTS))
	@mkdir -p $(@D) build/tsf_top/logs
	ODB=$(HANDOFF_TOP_DB) OUT=$(@D)/pin_list.txt timeout 600 $(HANDOFF_OPENROAD) flow/common/pin_list.tcl \
	    > build/tsf_top/logs/pin_list.log 2>&1 || { tail -20 build/tsf_top/logs/pin_list.log; exit 1; }
	python3 flow/common/pin_table.py $(@D)/pin_list.txt > $@.tmp && mv $@.tmp $@

# SUPPLY MAPS
# The maps, the IR results and the activity come from the last sign-off run, which must have
# checked the database handed off. Drop and current are drawn at 1.25 times the power of the
# peak window, as in the supply check.
HANDOFF_PEAK_SCALE := 1.25
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_SUPPLY_SCRIPTS := flow/common/supply_views.py checks/supply_limits.py

# SUPPLY RESULTS
# The maps are drawn from a power and IR run of the sign-off command on the final layout, in a
# folder of its own, so that make builds them without a whole sign-off run. Every result file
# of a level comes from that one run.
$(HANDOFF_SIGNOFF)/strip_engine/report.json: $(call hashed,$(HANDOFF_STRIP_DB) build/strip_engine/final.gds signoff/strip_engine.toml)
	@mkdir -p $(@D)
	timeout 7200 signoff run signoff/strip_engine.toml --only power,ir --out $(@D) > $(HANDOFF_DIR)/strip_engine_supply.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/strip_engine_supply.log; exit 1; }

$(HANDOFF_SIGNOFF)/tsf_top/report.json: $(call hashed,$(HANDOFF_TOP_DB) build/tsf_top/final.gds signoff/tsf_top.toml \
    $(TSF_TOP_PARTITION_ABSTRACT)/strip_engine.lef build/strip_engine/final.gds)
	@mkdir -p $(@D)
	timeout 7200 signoff run signoff/tsf_top.toml --only power,ir --out $(@D) > $(HANDOFF_DIR)/tsf_top_supply.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/tsf_top_supply.log; exit 1; }

$(HANDOFF_SIGNOFF)/strip_engine/%: $(HANDOFF_SIGNOFF)/strip_engine/report.json
	@test -e $@ || { echo "the power and IR run left no $@"; exit 1; }

$(HANDOFF_SIGNOFF)/tsf_top/%: $(HANDOFF_SIGNOFF)/tsf_top/report.json
	@test -e $@ || { echo "the power and IR run left no $@"; exit 1; }

# The pattern rules below would otherwise delete the hash files of the IR results after each
# run, and then rebuild the maps every time.
.SECONDARY: $(call hashed,$(foreach level,strip_engine tsf_top,$(foreach rail,$(HANDOFF_RAILS),\
    $(addprefix $(HANDOFF_SIGNOFF)/$(level)/ir/$(rail).,voltage.csv current.csv))))

# Sign-off results of a level that every supply view reads
handoff_signoff = $(addprefix $(HANDOFF_SIGNOFF)/$(1)/,report.json layout/final.def) signoff/$(1).toml

# One session a rail draws its drop and its current density
define handoff_maps
	@mkdir -p $(@D)
	timeout 1800 $(PYTHON_EXE) flow/common/supply_views.py maps --level $(1) --rail $* \
	    --signoff $(HANDOFF_SIGNOFF)/$(1) --config signoff/$(1).toml --database $(2) \
	    --tech-lef $(HANDOFF_TECH_LEF) --scale $(HANDOFF_PEAK_SCALE) \
	    --drop $(@D)/ir_$*_drop.png --density $(@D)/ir_$*_density.png
endef

$(HANDOFF_STRIP)/ir_%_drop.png $(HANDOFF_STRIP)/ir_%_density.png: \
    $(call hashed,$(addprefix $(HANDOFF_SIGNOFF)/strip_engine/ir/%.,voltage.csv current.csv) \
        $(call handoff_signoff,strip_engine) $(HANDOFF_STRIP_DB) $(HANDOFF_SUPPLY_SCRIPTS))
	$(call handoff_maps,strip_engine,$(HANDOFF_STRIP_DB))

$(HANDOFF_TOP)/ir_%_drop.png $(HANDOFF_TOP)/ir_%_density.png: \
    $(call hashed,$(addprefix $(HANDOFF_SIGNOFF)/tsf_top/ir/%.,voltage.csv current.csv) \
        $(call handoff_signoff,tsf_top) $(HANDOFF_TOP_DB) $(HANDOFF_SUPPLY_SCRIPTS))
	$(call handoff_maps,tsf_top,$(HANDOFF_TOP_DB))

$(HANDOFF_STRIP)/ir/%.csv: $(call hashed,$(HANDOFF_SIGNOFF)/strip_engine/ir/%.csv)
	$(handoff_copy)

$(HANDOFF_TOP)/ir/%.csv: $(call hashed,$(HANDOFF_SIGNOFF)/tsf_top/ir/%.csv)
	$(handoff_copy)

# ACTIVITY
# The power window, total power and pin annotation of the sign-off run, and the commands of its steps
handoff_activity_files = $(call handoff_signoff,$(1)) \
    $(addprefix $(HANDOFF_SIGNOFF)/$(1)/,activity/run.log activity/run.log.cmd power/power.log power/power.log.cmd \
        power/unannotated.txt $(foreach rail,$(HANDOFF_RAILS),ir/$(rail).log ir/$(rail).log.cmd))

define handoff_activity
	@mkdir -p $(@D)
	timeout 600 $(PYTHON_EXE) flow/common/supply_views.py activity --level $(1) --signoff $(HANDOFF_SIGNOFF)/$(1) \
	    --config signoff/$(1).toml --database $(2) --rails $(HANDOFF_RAILS) --scale $(HANDOFF_PEAK_SCALE) --out $@
endef

$(HANDOFF_STRIP)/ir_activity.txt: \
    $(call hashed,$(call handoff_activity_files,strip_engine) $(HANDOFF_STRIP_DB) $(HANDOFF_SUPPLY_SCRIPTS))
	$(call handoff_activity,strip_engine,$(HANDOFF_STRIP_DB))

$(HANDOFF_TOP)/ir_activity.txt: \
    $(call hashed,$(call handoff_activity_files,tsf_top) $(HANDOFF_TOP_DB) $(HANDOFF_SUPPLY_SCRIPTS))
	$(call handoff_activity,tsf_top,$(HANDOFF_TOP_DB))

# POWER BY MODE
# Mode func is the sign-off power of the peak window above. BIST is sign-off's power check on
# the bench's BIST test, over its second BIST run: in the gate-level logs of both levels
# bist_done falls at 206,805 ns and rises again at 271,003 ns, and mode_power.py summary checks
# the window against the power run's own log. At the top each partition counts with its own
# BIST power. Shift has no bench, so its power is an estimate from scan inputs that toggle in
# half of the cycles (flow/common/shift_power.tcl).
HANDOFF_MODES := $(HANDOFF_DIR)/modes
HANDOFF_BIST_FROM_NS := 206900
HANDOFF_BIST_TO_NS := 270900
HANDOFF_MODE_SCRIPT := flow/common/mode_power.py
HANDOFF_SHIFT_SCRIPTS := flow/common/shift_power.tcl flow/common/settings.tcl
HANDOFF_BIST_WINDOW := --from-ns $(HANDOFF_BIST_FROM_NS) --to-ns $(HANDOFF_BIST_TO_NS)

handoff-views: $(HANDOFF_STRIP)/power_bist.txt $(HANDOFF_TOP)/power_bist.txt \
    $(HANDOFF_STRIP)/power_shift.txt $(HANDOFF_TOP)/power_shift.txt $(HANDOFF_DIR)/power_shift_total.txt

$(HANDOFF_MODES)/strip_engine_bist.toml: $(call hashed,signoff/strip_engine.toml $(HANDOFF_MODE_SCRIPT))
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_MODE_SCRIPT) config --source signoff/strip_engine.toml $(HANDOFF_BIST_WINDOW) --out $@

$(HANDOFF_MODES)/tsf_top_bist.toml: $(call hashed,signoff/tsf_top.toml $(HANDOFF_MODE_SCRIPT) \
    $(HANDOFF_MODES)/strip_engine_bist/report.json)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_MODE_SCRIPT) config --source signoff/tsf_top.toml $(HANDOFF_BIST_WINDOW) \
	    --partition $(HANDOFF_MODES)/strip_engine_bist --out $@

$(HANDOFF_MODES)/strip_engine_bist/report.json: $(call hashed,$(HANDOFF_MODES)/strip_engine_bist.toml \
    $(HANDOFF_STRIP_DB) build/strip_engine/final.gds)
	@mkdir -p $(@D)
	timeout 7200 signoff run $(HANDOFF_MODES)/strip_engine_bist.toml --only power --out $(@D) \
	    > $(HANDOFF_MODES)/strip_engine_bist.log 2>&1 || { tail -20 $(HANDOFF_MODES)/strip_engine_bist.log; exit 1; }

$(HANDOFF_MODES)/tsf_top_bist/report.json: $(call hashed,$(HANDOFF_MODES)/tsf_top_bist.toml \
    $(HANDOFF_TOP_DB) build/tsf_top/final.gds $(TSF_TOP_PARTITION_ABSTRACT)/strip_engine.lef build/strip_engine/final.gds)
	@mkdir -p $(@D)
	timeout 7200 signoff run $(HANDOFF_MODES)/tsf_top_bist.toml --only power --out $(@D) \
	    > $(HANDOFF_MODES)/tsf_top_bist.log 2>&1 || { tail -20 $(HANDOFF_MODES)/tsf_top_bist.log; exit 1; }

define handoff_bist
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(HANDOFF_MODE_SCRIPT) summary --level $(1) --signoff $(HANDOFF_MODES)/$(1)_bist \
	    --config $(HANDOFF_MODES)/$(1)_bist.toml $(HANDOFF_BIST_WINDOW) --period 8.68 --out $@
endef

$(HANDOFF_STRIP)/power_bist.txt: $(call hashed,$(HANDOFF_MODES)/strip_engine_bist/report.json $(HANDOFF_MODE_SCRIPT))
	$(call handoff_bist,strip_engine)

$(HANDOFF_TOP)/power_bist.txt: $(call hashed,$(HANDOFF_MODES)/tsf_top_bist/report.json $(HANDOFF_MODE_SCRIPT))
	$(call handoff_bist,tsf_top)

$(HANDOFF_STRIP)/power_shift.txt: $(call hashed,$(HANDOFF_STRIP_DB) $(HANDOFF_STRIP)/strip_engine_typ.spef \
    sdc/strip_engine.shift.sdc $(HANDOFF_SHIFT_SCRIPTS))
	@mkdir -p $(@D)
	BUILD_DIR=build/strip_engine DESIGN=strip_engine DB=$(HANDOFF_STRIP_DB) SPEF=$(HANDOFF_STRIP)/strip_engine_typ.spef \
	    OUT=$@ timeout 900 $(HANDOFF_OPENROAD) flow/common/shift_power.tcl > build/strip_engine/logs/shift_power.log 2>&1 \
	    || { tail -20 build/strip_engine/logs/shift_power.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/power_shift.txt: $(call hashed,$(HANDOFF_TOP_DB) $(HANDOFF_TOP)/tsf_top_typ.spef \
    sdc/tsf_top.shift.sdc $(TSF_TOP_PARTITION_ABSTRACT)/strip_engine_typ.lib $(HANDOFF_SHIFT_SCRIPTS))
	@mkdir -p $(@D)
	BUILD_DIR=build/tsf_top DESIGN=tsf_top DB=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF_TOP)/tsf_top_typ.spef OUT=$@ \
	    EXTRA_LIBS="$(TSF_TOP_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(TSF_TOP_PARTITION_ABSTRACT)/strip_engine_typ.lib" \
	    timeout 900 $(HANDOFF_OPENROAD) flow/common/shift_power.tcl > build/tsf_top/logs/shift_power.log 2>&1 \
	    || { tail -20 build/tsf_top/logs/shift_power.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/power_shift_total.txt: $(call hashed,$(HANDOFF_STRIP)/power_shift.txt $(HANDOFF_TOP)/power_shift.txt \
    $(HANDOFF_MODE_SCRIPT))
	$(PYTHON_EXE) $(HANDOFF_MODE_SCRIPT) shift --partition $(HANDOFF_STRIP)/power_shift.txt \
	    --top $(HANDOFF_TOP)/power_shift.txt --partitions 4 --out $@

# DENSITY AND ANTENNAS
# Reports for the chip from two of the kit's decks on each level's GDS: the density deck
# (neither GDS carries fill, and sign-off's DRC runs leave density out), and a stricter copy of
# the antenna deck, which counts a diode only on the layers that already join it
# (flow/common/deck_report.py).
HANDOFF_DECK_SCRIPT := flow/common/deck_report.py

handoff-views: $(foreach level,strip_engine tsf_top,$(HANDOFF_DIR)/$(level)/density.txt $(HANDOFF_DIR)/$(level)/antenna.txt)

define handoff_deck
	timeout 5400 $(PYTHON_EXE) $(HANDOFF_DECK_SCRIPT) --deck $(2) --gds $(HANDOFF_DIR)/$(1)/final.gds --top $(1) \
	    --report build/$(1)/reports/$(2).lyrdb --threads 3 --out $@
endef

$(HANDOFF_STRIP)/density.txt: $(call hashed,$(HANDOFF_STRIP)/final.gds $(HANDOFF_DECK_SCRIPT))
	$(call handoff_deck,strip_engine,density)

$(HANDOFF_TOP)/density.txt: $(call hashed,$(HANDOFF_TOP)/final.gds $(HANDOFF_DECK_SCRIPT))
	$(call handoff_deck,tsf_top,density)

$(HANDOFF_STRIP)/antenna.txt: $(call hashed,$(HANDOFF_STRIP)/final.gds $(HANDOFF_DECK_SCRIPT))
	$(call handoff_deck,strip_engine,antenna)

$(HANDOFF_TOP)/antenna.txt: $(call hashed,$(HANDOFF_TOP)/final.gds $(HANDOFF_DECK_SCRIPT))
	$(call handoff_deck,tsf_top,antenna)
