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

ci: model-test mutants ci-flow early bridge-race bridge-race-bad bridge-race-bad-hresetn

# Full sign-off: the layout from a clean checkout to GDS, every check of the signoff
# command in both modes at the slow and fast corners, then the project's own scripts on
# the finished layout, each beside a run on a bad input that must fail. Every part runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run (never in CI)
SIGNOFF_FLAGS ?=
OWN_CHECKS := skew-report skew-report-bad utilization utilization-bad check-scan check-scan-bad scan-shift scan-shift-bad \
  reset-xcheck reset-xcheck-bad current-density current-density-bad read-nets read-nets-bad \
  bridge-race bridge-race-bad bridge-race-bad-hresetn

signoff: final routed-image
	@status=0; \
	signoff run signoff/llrf.toml --out $(BUILD)/signoff/llrf $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks SKEW_DB=$(BUILD)/llrf/final.odb || status=1; \
	echo "make signoff: signoff command and own checks $$( [ $$status = 0 ] && echo completed without failure || echo had failures, see above)"; \
	exit $$status

own-checks: $(OWN_CHECKS)

# the bridge against a fall of rst_core_n in every cycle of a transfer and of hresetn around
# every launch, and against two bad builds that must fail: the hclk copy of the core reset
# clearing asynchronously, and hresetn in the bridge's issue term
.PHONY: bridge-race bridge-race-bad bridge-race-bad-hresetn

bridge-race:
	python3 tests/bridge_race/run.py --work $(BUILD)/bridge_race

bridge-race-bad:
	@mkdir -p $(BUILD)/bridge_race_bad
	@if python3 tests/bridge_race/run.py --work $(BUILD)/bridge_race_bad --hclk-reset-async --cases core rx \
	    > $(BUILD)/bridge_race_bad/run.log 2>&1; then \
	  tail -20 $(BUILD)/bridge_race_bad/run.log; echo "bridge_race passed the asynchronous hclk reset copy"; exit 1; \
	fi
	@grep -q '^bridge_race: bridge, [1-9][0-9]* of' $(BUILD)/bridge_race_bad/run.log \
	  && grep -q '^bridge_race: FAIL' $(BUILD)/bridge_race_bad/run.log || { tail -20 $(BUILD)/bridge_race_bad/run.log; exit 1; }
	@grep '^bridge_race: ' $(BUILD)/bridge_race_bad/run.log
	@echo "bridge_race failed the asynchronous hclk reset copy, as it must"

bridge-race-bad-hresetn:
	@mkdir -p $(BUILD)/bridge_race_bad_hresetn
	@if python3 tests/bridge_race/run.py --work $(BUILD)/bridge_race_bad_hresetn --hresetn-in-issue --cases hresetn \
	    > $(BUILD)/bridge_race_bad_hresetn/run.log 2>&1; then \
	  tail -20 $(BUILD)/bridge_race_bad_hresetn/run.log; echo "bridge_race passed the copy with hresetn in the issue term"; exit 1; \
	fi
	@grep -q '^bridge_race: hresetn, [1-9][0-9]* of' $(BUILD)/bridge_race_bad_hresetn/run.log \
	  && grep -q '^bridge_race: FAIL' $(BUILD)/bridge_race_bad_hresetn/run.log || { tail -20 $(BUILD)/bridge_race_bad_hresetn/run.log; exit 1; }
	@grep '^bridge_race: ' $(BUILD)/bridge_race_bad_hresetn/run.log
	@echo "bridge_race failed the copy with hresetn in the issue term, as it must"

include flow/flow.mk
include flow/handoff.mk
