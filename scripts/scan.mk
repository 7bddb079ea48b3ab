# Scan shift simulation on the final netlists

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SCAN_OUT ?= build/scan_sim
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(SCAN_NLDM)/asap7sc7p5t_*VT_TT_nldm_*.lib*))
SCAN_SIM = python3 scripts/scan_shift_sim.py $(foreach liberty,$(SCAN_LIBERTY),--liberty $(liberty)) \
	--macro-liberty $(SCAN_NLDM)/fakeram7_256x32.lib --threads $(THREADS)
SCAN_DIM_PROBE_NETLIST ?= build/signoff/dim_probe/layout/final.v
SCAN_KIRTLE_BSF_NETLIST ?= build/signoff/kirtle_bsf/layout/final.v

.PHONY: scan-sim-dim_probe scan-sim-kirtle_bsf scan-sim-bad

scan-sim-dim_probe:
	$(SCAN_SIM) --netlist $(SCAN_DIM_PROBE_NETLIST) --top dim_probe --clock core_clk --out $(SCAN_OUT)/dim_probe

# The partitions are simulated from their own netlist, linked under the top's instances.
scan-sim-kirtle_bsf:
	$(SCAN_SIM) --netlist $(SCAN_KIRTLE_BSF_NETLIST) --netlist $(SCAN_DIM_PROBE_NETLIST) --top kirtle_bsf \
		--clock core_clk --clock reg_clk --out $(SCAN_OUT)/kirtle_bsf

# The broken chains must be reported as misses (exit 1), one found by tracing and one by the shift.
scan-sim-bad:
	@mkdir -p $(SCAN_OUT)
	@if $(SCAN_SIM) --netlist tests/cases/scan_shift_sim/broken_chains.v --top broken_chains --clock core_clk \
		--out $(SCAN_OUT)/broken_chains >$(SCAN_OUT)/broken_chains.txt; then status=0; else status=$$?; fi; \
	if [ $$status -ne 1 ]; then echo "scan-sim-bad: exit $$status on the broken chains, not a miss"; exit 1; fi; \
	grep -q "^MISS  chain scan_out\[1\]: the chain loops" $(SCAN_OUT)/broken_chains.txt && \
	grep -q "^MISS  chain scan_out\[0\]: 3 flops, inverted; .* wrong bits" $(SCAN_OUT)/broken_chains.txt && \
	echo "scan-sim-bad: both broken chains reported"
