SHELL := /bin/bash
THREADS ?= 8
BUILD := build

.PHONY: all ci early model-test vectors bench mutants coverage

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

include flow/flow.mk
