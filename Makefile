SHELL := /bin/bash
THREADS ?= 8
BUILD := build

.PHONY: all ci early model-test vectors bench mutants coverage signoff own-checks

all: flow

model-test:
	python3 -m unittest discover -s model -v

vectors:
	python3 model/make_vectors.py

bench:
	signoff run signoff/llrf.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/llrf.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

coverage:
	signoff run signoff/llrf.toml --only coverage --out $(BUILD)/signoff/coverage

early: $(BUILD)/llrf/6_global_place.odb
	signoff run signoff/llrf.toml --early $(BUILD)/llrf/6_global_place.odb --out $(BUILD)/signoff/early

ci: model-test mutants ci-flow early

# Full sign-off: the layout from a clean checkout to GDS, every check of the signoff
# command in both modes at the slow and fast corners, then the project's own scripts on
# the finished layout, each beside a run on a bad input that must fail. Every part runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run (never in CI)
SIGNOFF_FLAGS ?=
OWN_CHECKS := skew-report skew-report-bad utilization utilization-bad check-scan check-scan-bad scan-shift scan-shift-bad \
  reset-xcheck reset-xcheck-bad current-density current-density-bad read-nets read-nets-bad

signoff: final routed-image
	@status=0; \
	signoff run signoff/llrf.toml --out $(BUILD)/signoff/llrf $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks SKEW_DB=$(BUILD)/llrf/final.odb || status=1; \
	echo "make signoff: signoff command and own checks $$( [ $$status = 0 ] && echo completed without failure || echo had failures, see above)"; \
	exit $$status

own-checks: $(OWN_CHECKS)

include flow/flow.mk
include flow/handoff.mk
