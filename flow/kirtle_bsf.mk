KIRTLE_BSF_BUILD := build/kirtle_bsf
KIRTLE_BSF_RESULTS := $(CURDIR)/$(KIRTLE_BSF_BUILD)
KIRTLE_BSF_FLOW := flow/kirtle_bsf
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
KIRTLE_BSF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(KIRTLE_BSF_FLOW)/config.mk \
	WORK_HOME=$(KIRTLE_BSF_RESULTS) \
	RESULTS_DIR=$(KIRTLE_BSF_RESULTS) \
	LOG_DIR=$(KIRTLE_BSF_RESULTS)/logs \
	REPORTS_DIR=$(KIRTLE_BSF_RESULTS)/reports \
	OBJECTS_DIR=$(KIRTLE_BSF_RESULTS)/objects \
	NUM_CORES=$(NUM_CORES) \
	KIRTLE_BSF_JSON=$(abspath $(KIRTLE_BSF_JSON)) \
	DIM_PROBE_VIEWS=$(DIM_PROBE_VIEWS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*'

kirtle_bsf_stage = $(KIRTLE_BSF_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# Content stamps
# A stamp is rewritten only when the text of its inputs changes, so a stage reruns from the first input
# that really changed. Each stage also reads its own part of config.mk, found by the section labels.
kirtle_bsf_stamp = mkdir -p $(@D) && { md5sum $(1) && awk '/^\# /{section = substr($$0, 3)} index("|$(2)|", "|" section "|")' $(KIRTLE_BSF_FLOW)/config.mk; } >$@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

KIRTLE_BSF_JSON ?= designs/kirtle_bsf.json
KIRTLE_BSF_RTL := $(shell python3 flow/common/design_files.py $(KIRTLE_BSF_JSON) files 2>/dev/null)
DIM_PROBE_VIEWS ?= $(CURDIR)/build/dim_probe/views
KIRTLE_BSF_VIEWS := $(DIM_PROBE_VIEWS)/dim_probe.lef $(DIM_PROBE_VIEWS)/dim_probe_slow.lib $(DIM_PROBE_VIEWS)/dim_probe_fast.lib

$(KIRTLE_BSF_BUILD)/stamps/synth: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_JSON) $(KIRTLE_BSF_RTL) $(KIRTLE_BSF_VIEWS) constraints/kirtle_bsf.sdc flow/common/synth.tcl flow/common/design_files.py flow/kirtle_bsf.mk,|Design|Synthesis|Macros)
$(KIRTLE_BSF_BUILD)/stamps/floorplan: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/floorplan.tcl flow/common/open.tcl,Timing corners|Floorplan)
$(KIRTLE_BSF_BUILD)/stamps/pdn: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/pdn.tcl,Power grid)
$(KIRTLE_BSF_BUILD)/stamps/scan: FORCE
	@$(call kirtle_bsf_stamp,flow/common/scan.tcl,)
$(KIRTLE_BSF_BUILD)/stamps/place: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/place.tcl,Placement)

# Synthesis of the top alone, with each partition as a black box
$(KIRTLE_BSF_BUILD)/1_synth.odb: $(KIRTLE_BSF_BUILD)/stamps/synth
	@test -n "$(KIRTLE_BSF_RTL)" || { echo "$(KIRTLE_BSF_JSON) lists RTL that does not exist yet"; exit 1; }
	@for view in $(KIRTLE_BSF_VIEWS); do test -f $$view || { echo "missing partition view $$view"; exit 1; }; done
	$(KIRTLE_BSF_ORFS) do-yosys-canonicalize
	$(KIRTLE_BSF_ORFS) do-yosys
	$(KIRTLE_BSF_ORFS) do-1_synth
	cp $(KIRTLE_BSF_BUILD)/1_2_yosys.v $(KIRTLE_BSF_BUILD)/synth.v

# Stages
$(KIRTLE_BSF_BUILD)/2_floorplan.odb: $(KIRTLE_BSF_BUILD)/1_synth.odb $(KIRTLE_BSF_BUILD)/stamps/floorplan
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/floorplan.tcl,2_floorplan)
$(KIRTLE_BSF_BUILD)/3_pdn.odb: $(KIRTLE_BSF_BUILD)/2_floorplan.odb $(KIRTLE_BSF_BUILD)/stamps/pdn
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/pdn.tcl,3_pdn)
$(KIRTLE_BSF_BUILD)/4_scan.odb: $(KIRTLE_BSF_BUILD)/3_pdn.odb $(KIRTLE_BSF_BUILD)/stamps/scan
	$(call kirtle_bsf_stage,flow/common/scan.tcl,4_scan)
$(KIRTLE_BSF_BUILD)/5_place.odb: $(KIRTLE_BSF_BUILD)/4_scan.odb $(KIRTLE_BSF_BUILD)/stamps/place
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/place.tcl,5_place)
$(KIRTLE_BSF_BUILD)/5_place.png: $(KIRTLE_BSF_BUILD)/5_place.odb $(KIRTLE_BSF_FLOW)/picture.tcl
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/picture.tcl,5_place_picture)

.PHONY: kirtle_bsf-synth kirtle_bsf-floorplan kirtle_bsf-pdn kirtle_bsf-scan kirtle_bsf-place kirtle_bsf-early FORCE
kirtle_bsf-synth: $(KIRTLE_BSF_BUILD)/1_synth.odb
kirtle_bsf-floorplan: $(KIRTLE_BSF_BUILD)/2_floorplan.odb
kirtle_bsf-pdn: $(KIRTLE_BSF_BUILD)/3_pdn.odb
kirtle_bsf-scan: $(KIRTLE_BSF_BUILD)/4_scan.odb
kirtle_bsf-place: $(KIRTLE_BSF_BUILD)/5_place.odb $(KIRTLE_BSF_BUILD)/5_place.png
kirtle_bsf-early: $(KIRTLE_BSF_BUILD)/1_synth.odb
	signoff run signoff/kirtle_bsf.toml --early $(KIRTLE_BSF_BUILD)/synth.v
FORCE:
