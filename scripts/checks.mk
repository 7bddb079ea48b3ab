# Own checks of the targets that sign-off does not measure

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_CASES := tests/cases

.PHONY: check-scripts check-vt check-xprop check-ir-sum check-idle-power check-reg-port-meta

# A check on its bad input must report a miss (exit 1), not pass and not fail to run (exit 2).
expect_miss = if $(2); then status=0; else status=$$?; fi; \
	if [ $$status -ne 1 ]; then echo "check-scripts: $(1) gave exit $$status on its bad input, not a miss"; exit 1; fi

# A bad activity file must stop a check (exit 2) for the given reason, since it gives no figure to judge.
expect_cannot_run = status=0; $(2) >$(3) || status=$$?; cat $(3); \
	if [ $$status -ne 2 ] || ! grep -q "$(4)" $(3); then echo "check-scripts: $(1) gave exit $$status without '$(4)'"; exit 1; fi

IDLE_TOGGLE = python3 scripts/check_idle_power.py --netlist $(CHECK_CASES)/check_idle_power/idle_toggle.v --top idle_toggle \
	$(foreach liberty,$(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*) $(ASAP7_LIBERTY)/fakeram7_256x32.lib,--liberty $(liberty)) \
	--sdc $(CHECK_CASES)/check_idle_power/idle_toggle.sdc --scope idle_toggle_tb/dut --load-ns 20 120 --idle-ns 140 240

check-scripts:
	@$(call expect_miss,check_vt_share,python3 scripts/check_vt_share.py $(CHECK_CASES)/check_vt_share/slvt_heavy.v)
	@$(call expect_miss,check_xprop,python3 scripts/check_xprop.py --files $(CHECK_CASES)/check_xprop/unreset_ready.sv --top unreset_ready)
	@$(call expect_miss,moved_cells,python3 scripts/moved_cells.py \
		$(CHECK_CASES)/moved_cells/start.def $(CHECK_CASES)/moved_cells/shifted.def --max-percent 2)
	@$(call expect_miss,check_ir_sum,python3 scripts/check_ir_sum.py \
		--partition $(CHECK_CASES)/check_ir_sum/dim_probe.report.json --top $(CHECK_CASES)/check_ir_sum/kirtle_bsf.report.json)
	@$(call expect_miss,check_idle_power,$(IDLE_TOGGLE) --vcd $(CHECK_CASES)/check_idle_power/idle_toggle.vcd \
		--out build/checks/idle_toggle)
	@$(call expect_miss,check_reg_port_meta,python3 scripts/check_reg_port_meta.py \
		--port $(CHECK_CASES)/check_reg_port_meta/bsf_reg_port_sampled.sv --out build/checks/reg_port_meta_sampled)
	@$(call expect_miss,check_reg_port_meta,python3 scripts/check_reg_port_meta.py \
		--port $(CHECK_CASES)/check_reg_port_meta/bsf_reg_port_reoffered.sv --out build/checks/reg_port_meta_reoffered)
	@mkdir -p build/checks
	@$(call expect_cannot_run,check_idle_power,$(IDLE_TOGGLE) --vcd $(CHECK_CASES)/check_idle_power/idle_toggle_ports.vcd \
		--out build/checks/idle_toggle_ports,build/checks/idle_toggle_ports.txt,too few pins take their activity from the VCD.*register pins)
	@echo "check-scripts: every check failed on its bad input as it should"

# Threshold voltage share
VT_INPUTS ?= build/dim_probe/synth.v build/kirtle_bsf/synth.v

check-vt:
	@status=0; for design in $(VT_INPUTS); do python3 scripts/check_vt_share.py $$design || status=1; done; exit $$status

# Four-state reset
XPROP_DESIGN ?= designs/kirtle_bsf.json
XPROP_OUT ?= build/xprop

check-xprop:
	python3 scripts/check_xprop.py --design $(XPROP_DESIGN) --out $(XPROP_OUT)

# Register port against a core reset at every point of an access
REG_PORT_META_PORT ?= rtl/bsf_reg_port.sv
REG_PORT_META_OUT ?= build/checks/reg_port_meta

check-reg-port-meta:
	python3 scripts/check_reg_port_meta.py --port $(REG_PORT_META_PORT) --out $(REG_PORT_META_OUT)

# IR drop of both levels
IR_SUM_PARTITION ?= build/signoff/dim_probe/report.json
IR_SUM_TOP ?= build/signoff/kirtle_bsf/report.json

check-ir-sum:
	python3 scripts/check_ir_sum.py --partition $(IR_SUM_PARTITION) --top $(IR_SUM_TOP)

# Idle power on the final netlists of both levels, from the workload's activity
POWER_NETLISTS ?= $(POWER_PARTITION_OUT)/layout/final.v $(POWER_TOP_OUT)/layout/final.v
POWER_SPEF ?= $(POWER_TOP_OUT)/parasitics/TT.spef \
	$(foreach dim,0 1 2 3 4 5 6 7,u_dim$(dim)=$(POWER_PARTITION_OUT)/parasitics/TT.spef)
POWER_VCD ?= $(POWER_OUT)/workload.vcd
POWER_LOG ?= $(POWER_OUT)/workload.log
POWER_SCOPE ?= kirtle_bsf_tb/dut
POWER_LIBERTY ?= $(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_*VT_TT_nldm_2*.lib*) $(ASAP7_LIBERTY)/fakeram7_256x32.lib
IDLE_POWER_OUT ?= build/checks/idle_power

check-idle-power:
	python3 scripts/check_idle_power.py --top kirtle_bsf $(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) \
		$(foreach liberty,$(POWER_LIBERTY),--liberty $(liberty)) $(foreach spef,$(POWER_SPEF),--spef $(spef)) \
		--sdc constraints/kirtle_bsf.sdc --vcd $(POWER_VCD) --scope $(POWER_SCOPE) --bench-log $(POWER_LOG) \
		--out $(IDLE_POWER_OUT)
