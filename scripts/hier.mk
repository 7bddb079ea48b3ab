# Flat timing, clock report and power workload across both levels

THREADS ?= 4
HIER_OUT ?= build/hier
# Final netlists and SPEF of build/signoff by default; before routing, for example:
# HIER_LEVELS='--top-netlist T.v --partition-netlist P.v --no-spef' FLAT_OPTIONS=--ideal-clocks
HIER_LEVELS ?=
FLAT_OPTIONS ?=
HIER_CASES := tests/cases

.PHONY: flat-timing clock-report power-workload hier-checks-bad

flat-timing:
	python3 scripts/flat_timing.py $(HIER_LEVELS) $(FLAT_OPTIONS) --threads $(THREADS) --out $(HIER_OUT)/flat_timing

clock-report:
	python3 scripts/clock_report.py $(HIER_LEVELS) --threads $(THREADS) --out $(HIER_OUT)/clock_report

# Workload on the final netlists of both levels
# The revised bench takes its bank mapping from +revision=xor, not from its source, so a revision run sets both.
POWER_PARTITION_OUT ?= build/signoff/dim_probe
POWER_TOP_OUT ?= build/signoff/kirtle_bsf
POWER_WORKLOAD_INPUTS ?= --netlist $(POWER_PARTITION_OUT)/layout/final.v --netlist $(POWER_TOP_OUT)/layout/final.v
POWER_BENCH ?= tb/kirtle_bsf_tb.sv
POWER_PLUSARGS ?=
POWER_OUT ?= build/power

power-workload:
	python3 scripts/power_workload.py $(POWER_WORKLOAD_INPUTS) --bench $(POWER_BENCH) \
		$(foreach plusarg,$(POWER_PLUSARGS),--plusarg $(plusarg)) --threads $(THREADS) --out $(POWER_OUT)

# Each bad input must give a miss (exit 1) for its own reason, not a pass or a failure to run.
expect_hier_miss = status=0; $(2) >$(3) || status=$$?; cat $(3); \
	if [ $$status -ne 1 ] || ! grep -q "$(4)" $(3); then echo "hier-checks-bad: $(1) gave exit $$status without '$(4)'"; exit 1; fi

hier-checks-bad:
	@mkdir -p $(HIER_OUT)
	@$(call expect_hier_miss,flat_timing,python3 scripts/flat_timing.py $(HIER_LEVELS) $(FLAT_OPTIONS) --mode func --corner SS \
		--sdc-override $(HIER_CASES)/flat_timing/half_period.sdc --threads 1 --out $(HIER_OUT)/flat_timing_bad,\
		$(HIER_OUT)/flat_timing_bad.txt,^MISS  flat setup/func/SS)
	@$(call expect_hier_miss,flat_timing slew,python3 scripts/flat_timing.py $(HIER_LEVELS) $(FLAT_OPTIONS) --mode func --corner FF \
		--sdc-override $(HIER_CASES)/flat_timing/tight_slew.sdc --threads 1 --out $(HIER_OUT)/flat_slew_bad,\
		$(HIER_OUT)/flat_slew_bad.txt,^MISS  flat slew/func/FF)
	@$(call expect_hier_miss,clock_report,python3 scripts/clock_report.py $(HIER_LEVELS) --corner SS \
		--sdc-override $(HIER_CASES)/clock_report/late_port_register.sdc --threads 2 --out $(HIER_OUT)/clock_report_bad,\
		$(HIER_OUT)/clock_report_bad.txt,^MISS  port register spread)
	@echo "hier-checks-bad: every bad input gave its miss"
