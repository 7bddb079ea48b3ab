# Kirtle-BSF build: bench, models, flow and sign-off for both levels

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
BUILD := build
LEVELS := dim_probe kirtle_bsf

.PHONY: help bench mutants model model-faults model-test dim_probe-early ci signoff

help:
	@echo "make ci          what CI runs (bench, mutants, model tests, partition flow to global placement, early checks)"
	@echo "make bench       sign-off function checks on the RTL at both levels"
	@echo "make model       Murphi models of the pool and the links (needs rumur)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# Function checks
bench:
	signoff run signoff/dim_probe.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_dim_probe
	signoff run signoff/kirtle_bsf.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_kirtle_bsf

mutants:
	signoff run signoff/dim_probe.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_dim_probe
	signoff run signoff/kirtle_bsf.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_kirtle_bsf

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

model-faults:
	$(MAKE) -C model/murphi faults

model-test:
	python3 -m pytest -q model

-include flow/dim_probe.mk
-include flow/kirtle_bsf.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/hier.mk

# Early constraint checks on the placed partition (CI places it through global placement)
dim_probe-early: build/dim_probe/reports/checks.txt
	signoff run signoff/dim_probe.toml --early build/dim_probe/5_1_global_place.odb -j $(THREADS) --out $(BUILD)/signoff/early_dim_probe

# CI: see README
ci:
	python3 scripts/run_ci.py
