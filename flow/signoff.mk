# SIGN-OFF

SIGNOFF_LOGS := build/signoff_logs

# The steps call make through a variable of their own, so that a dry run (make -n) prints
# them instead of running the checks.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# A checking step: log name, then the command. The console shows the step's result line.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$(1).failed
	@$(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || touch $(SIGNOFF_LOGS)/$(1).failed; \
	    result=$$(grep -E '^(SIGNOFF|OWN CHECKS) ' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	    echo "$(1): $${result:-$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)}"
endef

.PHONY: signoff signoff-strip_engine signoff-tsf_top-build signoff-tsf_top

# A failed flow stage stops the target, while the three checking steps all run and the
# verdict comes at the end. The picture is left out of the verdict.
# tsf_top.mk picks the partition's abstract and GDS when the make files are read, and on a
# clean checkout neither exists yet. The top is therefore built by a second make, pinned to
# the routed abstract so that an early or stand-in copy is never used. The top's run reads the
# partition's report, so it waits for it; with make -j2 the partition is signed off while the
# top is built.
signoff: signoff-tsf_top
	$(call signoff_step,own_checks,$(SIGNOFF_MAKE) own-checks)
	@failed=""; for step in strip_engine tsf_top own_checks; do \
	    [ ! -e $(SIGNOFF_LOGS)/$$step.failed ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF STEPS FAILED:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "no sign-off step failed (logs in $(SIGNOFF_LOGS))"

signoff-strip_engine: strip_engine-gds strip_engine-abstract
	$(call signoff_step,strip_engine,signoff run signoff/strip_engine.toml --out build/signoff/strip_engine)

signoff-tsf_top-build: strip_engine-gds strip_engine-abstract
	-$(MAKE) strip_engine-picture
	$(MAKE) tsf_top-gds TSF_TOP_ABSTRACT=$(TSF_TOP_PARTITION_ABSTRACT)

signoff-tsf_top: signoff-strip_engine signoff-tsf_top-build
	$(call signoff_step,tsf_top,signoff run signoff/tsf_top.toml --out build/signoff/tsf_top)
