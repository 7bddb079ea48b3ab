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
	@echo "make signoff     every level of both revisions from a clean checkout to GDS, then sign-off"
	@echo "make handoff     hand-off views of both levels in build/handoff/base (REVISION=xor: the change order)"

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
-include eco/eco.mk
-include flow/handoff.mk

# Early constraint checks on the placed partition (CI places it through global placement)
dim_probe-early: build/dim_probe/reports/checks.txt
	signoff run signoff/dim_probe.toml --early build/dim_probe/5_1_global_place.odb -j $(THREADS) --out $(BUILD)/signoff/early_dim_probe

# Full sign-off: both levels to GDS, the sign-off command on each, then the project's own checks.
# The partition goes first, because the top reads its views and its run. Each step runs even if an
# earlier check fails, and the target fails at the end if any of them did. Checks that share a step
# run under -k, so that a miss in one does not hide the other, except the idle-power check, which would
# read the last run's activity if its workload failed.
# The change order follows the base, since it starts from the base's routed partition and top.
XOR_PARTITION_OUT ?= $(BUILD)/signoff/dim_probe_xor
XOR_TOP_OUT ?= $(BUILD)/signoff/kirtle_bsf_xor

SIGNOFF_STEPS := \
	"make dim_probe-final dim_probe-views" \
	"signoff run signoff/dim_probe.toml -j $(THREADS)" \
	"make kirtle_bsf-gds" \
	"signoff run signoff/kirtle_bsf.toml -j $(THREADS)" \
	"make -k scan-sim-dim_probe scan-sim-kirtle_bsf" \
	"make -k flat-timing clock-report" \
	"make power-workload check-idle-power" \
	"make -k check-ir-sum check-xprop" \
	"make check-vt VT_INPUTS='build/dim_probe/final.odb build/kirtle_bsf/final.odb'" \
	"make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views kirtle_bsf-xor-gds" \
	"signoff run signoff/dim_probe_xor.toml -j $(THREADS)" \
	"signoff run signoff/kirtle_bsf_xor.toml -j $(THREADS)" \
	"make -k scan-sim-dim_probe scan-sim-kirtle_bsf SCAN_OUT=$(BUILD)/scan_sim_xor \
		SCAN_DIM_PROBE_NETLIST=$(XOR_PARTITION_OUT)/layout/final.v SCAN_KIRTLE_BSF_NETLIST=$(XOR_TOP_OUT)/layout/final.v" \
	"make -k flat-timing clock-report HIER_OUT=$(BUILD)/hier_xor \
		HIER_LEVELS='--top-out $(XOR_TOP_OUT) --partition-out $(XOR_PARTITION_OUT)'" \
	"make power-workload check-idle-power POWER_PARTITION_OUT=$(XOR_PARTITION_OUT) POWER_TOP_OUT=$(XOR_TOP_OUT) \
		POWER_BENCH=$(REV_XOR)/tb/kirtle_bsf_tb.sv POWER_PLUSARGS=+revision=xor \
		POWER_OUT=$(BUILD)/power_xor IDLE_POWER_OUT=$(BUILD)/checks/idle_power_xor" \
	"make -k check-ir-sum check-xprop IR_SUM_PARTITION=$(XOR_PARTITION_OUT)/report.json IR_SUM_TOP=$(XOR_TOP_OUT)/report.json \
		XPROP_DESIGN=designs/kirtle_bsf_xor.json XPROP_OUT=$(BUILD)/xprop_xor" \
	"make check-vt VT_INPUTS='$(DIM_PROBE_XOR_BUILD)/final.odb $(REV_XOR_TOP)/final.odb'"

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do echo "== $$step"; bash -c "$$step" || { echo "FAILED: $$step"; failed=1; }; done; exit $$failed

# CI: see README
ci:
	python3 scripts/run_ci.py
