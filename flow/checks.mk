# OWN CHECKS
# Each check reads the final views by default, with the netlists, parasitics and IR results
# that a whole sign-off run leaves under build/signoff/NAME. The OWN_ variables on make's
# command line point it at other files (OWN_TOP_DB=build/tsf_top/cts.odb).

OWN_DIR      := build/own_checks
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_SIGNOFF  := build/signoff
OWN_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
OWN_STA      := sta -no_init -no_splash -threads 2 -exit

OWN_TOP_DB        ?= build/tsf_top/final.odb
OWN_STRIP_DB      ?= build/strip_engine/final.odb
OWN_TOP_GDS       ?= build/tsf_top/final.gds
OWN_TOP_NETLIST   ?= $(OWN_SIGNOFF)/tsf_top/layout/final.v
OWN_STRIP_NETLIST ?= $(OWN_SIGNOFF)/strip_engine/layout/final.v
OWN_TOP_IR        ?= $(OWN_SIGNOFF)/tsf_top/ir
OWN_STRIP_IR      ?= $(OWN_SIGNOFF)/strip_engine/ir
OWN_TOP_CONFIG    ?= signoff/tsf_top.toml

# Parasitics of each corner: MODULE:FILE for the top and the partition, or none
OWN_CORNER_slow := slow_1p08V_125C
OWN_CORNER_typ  := typ_1p20V_25C
OWN_CORNER_fast := fast_1p32V_m40C
own_spef = tsf_top:$(OWN_SIGNOFF)/tsf_top/parasitics/$(OWN_CORNER_$(1)).spef \
    strip_engine:$(OWN_SIGNOFF)/strip_engine/parasitics/$(OWN_CORNER_$(1)).spef
OWN_SPEF_slow ?= $(call own_spef,slow)
OWN_SPEF_typ  ?= $(call own_spef,typ)
OWN_SPEF_fast ?= $(call own_spef,fast)
OWN_CLOCK_TREE_BUILT ?= 1

OWN_FLAT_ENV = TOP=tsf_top NETLISTS="$(OWN_TOP_NETLIST) $(OWN_STRIP_NETLIST)" CLOCK_TREE_BUILT=$(OWN_CLOCK_TREE_BUILT)

# A flat sta session: log name, script, corner, SDC. The paths go to a report beside the log,
# and the console shows the log without the tool's warnings. Every session of a target runs,
# and own_verdict then fails the target if one of them failed.
define own_sta
	@mkdir -p $(OWN_DIR)/logs; rm -f $(OWN_DIR)/logs/$(1).failed; \
	    $(OWN_FLAT_ENV) CORNER=$(3) SDC=$(4) SPEF="$(OWN_SPEF_$(3))" REPORT=$(OWN_DIR)/logs/$(1).rpt \
	    timeout 3600 $(OWN_STA) checks/$(2).tcl > $(OWN_DIR)/logs/$(1).log 2>&1 || touch $(OWN_DIR)/logs/$(1).failed; \
	    grep -v '^Warning' $(OWN_DIR)/logs/$(1).log
endef

define own_verdict
	@failed=""; for run in $(1); do [ ! -e $(OWN_DIR)/logs/$$run.failed ] || failed="$$failed $$run"; done; \
	    if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

# An openroad session: log name, then the command. The console shows the log without the
# tool's messages.
define own_openroad
	@mkdir -p $(OWN_DIR)/logs
	@$(2) > $(OWN_DIR)/logs/$(1).log 2>&1; status=$$?; \
	    grep -v -E '^(\[(INFO|WARNING) |OpenROAD |Features included)' $(OWN_DIR)/logs/$(1).log; exit $$status
endef

OWN_CHECKS := own-scan-shift own-reset-x own-flat-timing own-utilization own-channels own-supply \
    own-tm2-spacing own-taps own-aspect own-port-skew

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS"

# SCAN SHIFT
own-scan-shift:
	TMPDIR=/tmp timeout 7200 python3 checks/scan_shift.py --top tsf_top \
	    --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_STRIP_NETLIST) \
	    --liberty $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --macro-liberty $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	    --macro-liberty $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	    --model tb/models/sg13g2_slgcp_1.v --clock clk_core --clock clk_host \
	    --hold scan_en=1 --hold test_mode=1 --hold rst_core_n=1 --hold rst_host_n=1 \
	    --jobs 2 --work $(OWN_DIR)/scan_shift

# RESET AND UNKNOWNS
# The RTL and both final netlists
own-reset-x:
	@mkdir -p $(OWN_DIR)/logs; rm -f $(OWN_DIR)/logs/reset_x_rtl.failed $(OWN_DIR)/logs/reset_x_netlist.failed
	timeout 900 python3 checks/reset_x.py --work $(OWN_DIR)/reset_x/rtl || touch $(OWN_DIR)/logs/reset_x_rtl.failed
	timeout 1800 python3 checks/reset_x.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_STRIP_NETLIST) \
	    --timeout 1200 --work $(OWN_DIR)/reset_x/netlist || touch $(OWN_DIR)/logs/reset_x_netlist.failed
	$(call own_verdict,reset_x_rtl reset_x_netlist)

# FLAT TIMING
# Setup at slow and hold at fast, in both modes
own-flat-timing:
	$(call own_sta,flat_func_slow,flat_timing,slow,sdc/tsf_top.func.sdc)
	$(call own_sta,flat_func_fast,flat_timing,fast,sdc/tsf_top.func.sdc)
	$(call own_sta,flat_shift_slow,flat_timing,slow,sdc/tsf_top.shift.sdc)
	$(call own_sta,flat_shift_fast,flat_timing,fast,sdc/tsf_top.shift.sdc)
	$(call own_verdict,flat_func_slow flat_func_fast flat_shift_slow flat_shift_fast)

# PORT AND BOUNDARY REGISTERS
own-port-skew:
	$(call own_sta,skew_slow,port_skew,slow,sdc/tsf_top.func.sdc)
	$(call own_sta,skew_fast,port_skew,fast,sdc/tsf_top.func.sdc)
	$(call own_verdict,skew_slow skew_fast)

# BOUNDARY PAIRS
# A report beside the port-skew check: every register pair across the partitions' pins with
# both clock arrivals, and each boundary register with the clock cells above it; then the
# worst pair of each copy and the clock groups' spread (flow/common/pair_table.py).
.PHONY: boundary-pairs
boundary-pairs:
	$(call own_sta,pairs_slow,../flow/common/boundary_pairs,slow,sdc/tsf_top.func.sdc)
	$(call own_sta,pairs_fast,../flow/common/boundary_pairs,fast,sdc/tsf_top.func.sdc)
	$(call own_verdict,pairs_slow pairs_fast)
	python3 flow/common/pair_table.py $(OWN_DIR)/logs/pairs_slow.rpt $(OWN_DIR)/logs/pairs_fast.rpt \
	    > $(OWN_DIR)/logs/pairs_table.txt && cat $(OWN_DIR)/logs/pairs_table.txt

# CLOCK BREAKDOWN
# Insertion of each level at slow and fast on its extracted database, split by stage, with the
# clock drivers by role and the clock group's power from sign-off's instance report.
CLOCK_BREAKDOWN_DIR ?= build/clock_breakdown
CLOCK_BREAKDOWN_PARASITICS ?= extracted
CLOCK_BREAKDOWN_ABSTRACT ?= build/strip_engine/abstract
CLOCK_BREAKDOWN_POWER ?= $(OWN_SIGNOFF)

.PHONY: clock-breakdown
clock-breakdown:
	@mkdir -p $(CLOCK_BREAKDOWN_DIR)
	@for level in strip_engine tsf_top; do for corner in slow fast; do \
	    db=$(OWN_STRIP_DB); [ $$level = strip_engine ] || db=$(OWN_TOP_DB); \
	    BUILD_DIR=$(CLOCK_BREAKDOWN_DIR) LEVEL=$$level CORNER=$$corner DB=$$db \
	        ABSTRACT=$(CLOCK_BREAKDOWN_ABSTRACT) PARASITICS=$(CLOCK_BREAKDOWN_PARASITICS) \
	        OUT=$(CLOCK_BREAKDOWN_DIR)/$${level}_$$corner timeout 1800 $(OWN_OPENROAD) flow/common/clock_breakdown.tcl \
	        > $(CLOCK_BREAKDOWN_DIR)/$${level}_$$corner.log 2>&1 \
	        || { tail -5 $(CLOCK_BREAKDOWN_DIR)/$${level}_$$corner.log; exit 1; }; \
	done; \
	python3 flow/common/clock_breakdown.py $$level $(CLOCK_BREAKDOWN_DIR)/$${level}_slow \
	    $(CLOCK_BREAKDOWN_DIR)/$${level}_fast $(if $(filter none,$(CLOCK_BREAKDOWN_POWER)),,$(CLOCK_BREAKDOWN_POWER)/$$level/power) > $(CLOCK_BREAKDOWN_DIR)/$$level.txt \
	    || exit 1; cat $(CLOCK_BREAKDOWN_DIR)/$$level.txt; done

# CLOCK POWER
# An estimate of each level's clock group power at typical before sign-off, on a database that
# sign-off has not seen, with the activity of a signed-off build (CLOCK_POWER_ACTIVITY).
CLOCK_POWER_DIR ?= build/clock_power
CLOCK_POWER_PARASITICS ?= extracted
CLOCK_POWER_ACTIVITY ?= $(OWN_SIGNOFF)

.PHONY: clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_DIR)
	@for level in strip_engine tsf_top; do \
	    db=$(OWN_STRIP_DB); [ $$level = strip_engine ] || db=$(OWN_TOP_DB); \
	    BUILD_DIR=$(CLOCK_POWER_DIR) LEVEL=$$level DB=$$db ABSTRACT=$(CLOCK_BREAKDOWN_ABSTRACT) \
	        PARASITICS=$(CLOCK_POWER_PARASITICS) ACTIVITY=$(CLOCK_POWER_ACTIVITY)/$$level/activity/activity.tcl \
	        OUT=$(CLOCK_POWER_DIR)/$$level.tsv timeout 1800 $(OWN_OPENROAD) flow/common/clock_power.tcl \
	        > $(CLOCK_POWER_DIR)/$$level.log 2>&1 || { tail -5 $(CLOCK_POWER_DIR)/$$level.log; exit 1; }; \
	    grep '^CLOCK_POWER' $(CLOCK_POWER_DIR)/$$level.log || exit 1; \
	done

# FLOORPLAN
own-utilization:
	$(call own_openroad,utilization,DB=$(OWN_STRIP_DB) timeout 600 $(OWN_OPENROAD) checks/utilization.tcl)

own-channels:
	$(call own_openroad,channels,DB=$(OWN_TOP_DB) timeout 600 $(OWN_OPENROAD) checks/channels.tcl)

own-aspect:
	$(call own_openroad,aspect,DB=$(OWN_TOP_DB) timeout 600 $(OWN_OPENROAD) checks/die_aspect.tcl)

# SUPPLY
own-supply:
	timeout 3600 python3 checks/supply_limits.py --level strip_engine $(OWN_STRIP_IR) $(OWN_STRIP_DB) \
	    --level tsf_top $(OWN_TOP_IR) $(OWN_TOP_DB) --tech-lef $(OWN_PLATFORM)/lef/sg13g2_tech.lef

own-taps:
	timeout 600 python3 checks/supply_taps.py --config $(OWN_TOP_CONFIG) --db $(OWN_TOP_DB)

own-tm2-spacing:
	timeout 1800 $(PYTHON_EXE) checks/topmetal2_spacing.py --gds $(OWN_TOP_GDS) --top tsf_top
