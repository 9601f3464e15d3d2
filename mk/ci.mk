# CHECKS RUN AT EVERY LANDING
# Sign-off's function checks at both levels, the partition through global
# placement with the flow's own checks and the floorplan targets, and
# sign-off's early constraint checks on the placed partition and the
# synthesized top.

SIGNOFF_JOBS ?= 8
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_BENCH ?= lock,design,bench,coverage
CI_MUTANTS ?= lock,design,mutants
CI_OUT := $(BUILD)/ci

.PHONY: ci test lock ci-function-dungloe ci-function-checker ci-early-checker ci-early-dungloe \
  ci-bench-dungloe ci-bench-checker ci-mutants-dungloe ci-mutants-checker ci-early-checker-placed

ci test:
	tclsh scripts/ci_steps.tcl

lock:
	signoff lock

ci-function-dungloe ci-function-checker: ci-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/$*.function

# CI runs the function checks in two parts a level, side by side.
ci-bench-dungloe ci-bench-checker: ci-bench-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_BENCH) --out $(CI_OUT)/$*.bench

ci-mutants-dungloe ci-mutants-checker: ci-mutants-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_MUTANTS) --out $(CI_OUT)/$*.mutants

ci-early-checker: place-checker
	signoff run signoff/checker.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/checker/3_place.odb --out $(CI_OUT)/checker.early

# The same once ci-flow has placed the partition, without make's stamps, so
# that it can run beside the top's steps.
ci-early-checker-placed:
	test -s $(BUILD)/checker/3_place.odb
	signoff run signoff/checker.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/checker/3_place.odb --out $(CI_OUT)/checker.early

ci-early-dungloe: synth-dungloe
	signoff run signoff/dungloe.toml -D views=early -j $(SIGNOFF_JOBS) --early $(BUILD)/dungloe/1_synth.v --out $(CI_OUT)/dungloe.early
