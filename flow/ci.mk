# CONTINUOUS INTEGRATION
# The README's test command. Function checks at both levels, the partition's flow through
# global placement with its stage checks and the floorplan check, and the early sign-off
# run of each level: the partition on its placed database, the top on its netlist with the
# partition's views from the placed database.

CI_DIR := build/ci

.PHONY: ci-function ci-early

ci-function:
	@mkdir -p $(CI_DIR)
	signoff lock
	signoff run signoff/strip_engine.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/strip_engine_function
	signoff run signoff/tsf_top.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/tsf_top_function

# The engines' scan chains are stitched only after placement, so their scan_out pins have no
# arcs in the abstract yet, and the top's synthesis check lets exactly those ports through.
ci-early: ci-strip_engine strip_engine-early-abstract
	$(MAKE) tsf_top-synth TSF_TOP_UNSTITCHED_ENGINES=1 TSF_TOP_ABSTRACT=build/strip_engine/early_abstract
	signoff run signoff/strip_engine.toml --early build/strip_engine/place.odb --out $(CI_DIR)/strip_engine_early
	signoff run signoff/tsf_top.toml --early build/tsf_top/synth.v -D abstract=build/strip_engine/early_abstract --out $(CI_DIR)/tsf_top_early

ci: ci-function ci-early
	@echo "CI PASS"
