KIRTLE_BSF_BUILD ?= build/kirtle_bsf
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
# that really changed, whatever the checkout's path (file names are written relative to it). Each stage also reads its own part of config.mk, found by the section labels.
kirtle_bsf_stamp = mkdir -p $(@D) && { md5sum $(1) | sed 's| $(CURDIR)/| |' && awk '/^\# /{section = substr($$0, 3)} index("|$(2)|", "|" section "|")' $(KIRTLE_BSF_FLOW)/config.mk; } >$@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

KIRTLE_BSF_JSON ?= designs/kirtle_bsf.json
KIRTLE_BSF_RTL := $(shell python3 flow/common/design_files.py $(KIRTLE_BSF_JSON) files 2>/dev/null)
DIM_PROBE_VIEWS ?= $(CURDIR)/build/dim_probe/views
KIRTLE_BSF_VIEWS := $(DIM_PROBE_VIEWS)/dim_probe.lef $(DIM_PROBE_VIEWS)/dim_probe_slow.lib $(DIM_PROBE_VIEWS)/dim_probe_fast.lib

$(KIRTLE_BSF_BUILD)/stamps/synth: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_JSON) $(KIRTLE_BSF_RTL) constraints/kirtle_bsf.sdc $(KIRTLE_BSF_FLOW)/synth.tcl flow/common/design_files.py $(KIRTLE_BSF_FLOW)/netlist.py,|Design|Synthesis)
$(KIRTLE_BSF_BUILD)/stamps/views: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_VIEWS),Macros)
$(KIRTLE_BSF_BUILD)/stamps/floorplan: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/floorplan.tcl flow/common/open.tcl,Timing corners|Floorplan)
$(KIRTLE_BSF_BUILD)/stamps/pdn: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/pdn.tcl,Power grid)
$(KIRTLE_BSF_BUILD)/stamps/scan: FORCE
	@$(call kirtle_bsf_stamp,flow/common/scan.tcl,)
$(KIRTLE_BSF_BUILD)/stamps/place: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/place.tcl flow/common/scan_stitch.tcl flow/common/scan_timing.tcl,Placement)
$(KIRTLE_BSF_BUILD)/stamps/cts: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/cts.tcl $(KIRTLE_BSF_FLOW)/hold_pad.tcl $(KIRTLE_BSF_FLOW)/clock_balance.tcl $(KIRTLE_BSF_FLOW)/clock_far_loads.tcl flow/common/clock_spread.tcl flow/common/clock_pad.tcl flow/common/scan_timing.tcl flow/common/vt_swap.tcl,Clock tree)
$(KIRTLE_BSF_BUILD)/stamps/clock: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/clock_routed.tcl $(KIRTLE_BSF_FLOW)/clock_balance.tcl flow/common/clock_pad.tcl flow/common/clock_spread.tcl $(KIRTLE_BSF_FLOW)/port_paths.tcl flow/common/scan_timing.tcl,Clock tree|Global route)
$(KIRTLE_BSF_BUILD)/stamps/grt: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/grt.tcl $(KIRTLE_BSF_FLOW)/port_paths.tcl $(KIRTLE_BSF_FLOW)/clock_balance.tcl flow/common/clock_spread.tcl flow/common/scan_timing.tcl,Global route)
$(KIRTLE_BSF_BUILD)/stamps/route: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/route.tcl,)
$(KIRTLE_BSF_BUILD)/stamps/eco: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/eco.tcl $(KIRTLE_BSF_FLOW)/clock_far_loads.tcl flow/common/scan_timing.tcl flow/common/eco_guides.tcl flow/common/vt_swap.tcl,Global route|Repair after routing)
$(KIRTLE_BSF_BUILD)/stamps/swap: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/swap.tcl flow/dim_probe/eco.tcl flow/common/open.tcl flow/common/extract.tcl flow/common/eco_guides.tcl flow/common/clock_spread.tcl flow/common/clock_leaf_split.tcl flow/common/vt_swap.tcl,)
# The final stage starts from the database that config.mk names in FINAL_FROM: the swap round's, the ECO round's or the detailed route's.
KIRTLE_BSF_FINAL_FROM := $(shell awk '$$1 == "export" && $$2 == "FINAL_FROM" {print $$4}' $(KIRTLE_BSF_FLOW)/config.mk)
$(KIRTLE_BSF_BUILD)/stamps/final: FORCE
	@$(call kirtle_bsf_stamp,$(KIRTLE_BSF_FLOW)/final.tcl flow/common/scan_timing.tcl,Final)

# Synthesis of the top alone
# Each partition is a black box with its RTL ports, so synthesis runs without the partition views.
# The parser still resolves every instance in the partition's files, so it reads the kit's SRAM Liberty.
# The views join when the netlist is read into the first database.
KIRTLE_BSF_SYNTH_LIBS := ADDITIONAL_LEFS= ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
$(KIRTLE_BSF_BUILD)/synth.v: $(KIRTLE_BSF_BUILD)/stamps/synth
	@test -n "$(KIRTLE_BSF_RTL)" || { echo "$(KIRTLE_BSF_JSON) lists RTL that does not exist yet"; exit 1; }
	$(KIRTLE_BSF_ORFS) $(KIRTLE_BSF_SYNTH_LIBS) do-yosys-canonicalize
	$(KIRTLE_BSF_ORFS) $(KIRTLE_BSF_SYNTH_LIBS) do-yosys
	python3 $(KIRTLE_BSF_FLOW)/netlist.py $(KIRTLE_BSF_BUILD)/1_2_yosys.v $@.new
	mv $@.new $(KIRTLE_BSF_BUILD)/1_2_yosys.v
	cp $(KIRTLE_BSF_BUILD)/1_2_yosys.v $@
$(KIRTLE_BSF_BUILD)/1_synth.odb: $(KIRTLE_BSF_BUILD)/synth.v $(KIRTLE_BSF_BUILD)/stamps/views
	@for view in $(KIRTLE_BSF_VIEWS); do test -f $$view || { echo "missing partition view $$view"; exit 1; }; done
	$(KIRTLE_BSF_ORFS) do-1_synth

# Stages
$(KIRTLE_BSF_BUILD)/2_floorplan.odb: $(KIRTLE_BSF_BUILD)/1_synth.odb $(KIRTLE_BSF_BUILD)/stamps/floorplan
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/floorplan.tcl,2_floorplan)
$(KIRTLE_BSF_BUILD)/3_pdn.odb: $(KIRTLE_BSF_BUILD)/2_floorplan.odb $(KIRTLE_BSF_BUILD)/stamps/pdn
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/pdn.tcl,3_pdn)
$(KIRTLE_BSF_BUILD)/4_scan.odb: $(KIRTLE_BSF_BUILD)/3_pdn.odb $(KIRTLE_BSF_BUILD)/stamps/scan
	$(call kirtle_bsf_stage,flow/common/scan.tcl,4_scan)
$(KIRTLE_BSF_BUILD)/5_place.odb: $(KIRTLE_BSF_BUILD)/4_scan.odb $(KIRTLE_BSF_BUILD)/stamps/place
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/place.tcl,5_place)
$(KIRTLE_BSF_BUILD)/6_cts.odb: $(KIRTLE_BSF_BUILD)/5_place.odb $(KIRTLE_BSF_BUILD)/stamps/cts
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/cts.tcl,6_cts)
# The tree padded and balanced again on routed wires, in a session of its own
$(KIRTLE_BSF_BUILD)/6_5_clock.odb: $(KIRTLE_BSF_BUILD)/6_cts.odb $(KIRTLE_BSF_BUILD)/stamps/clock
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/clock_routed.tcl,6_5_clock)
$(KIRTLE_BSF_BUILD)/7_grt.odb: $(KIRTLE_BSF_BUILD)/6_5_clock.odb $(KIRTLE_BSF_BUILD)/stamps/grt
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/grt.tcl,7_grt)
$(KIRTLE_BSF_BUILD)/8_route.odb: $(KIRTLE_BSF_BUILD)/7_grt.odb $(KIRTLE_BSF_BUILD)/stamps/route
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/route.tcl,8_route)
# Timing repair on the routed database, with its own incremental route
$(KIRTLE_BSF_BUILD)/9_eco.odb: $(KIRTLE_BSF_BUILD)/8_route.odb $(KIRTLE_BSF_BUILD)/stamps/eco
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/eco.tcl,9_eco)
# Swaps of the same footprint on the routed database, with no net rewired (swap.tcl)
$(KIRTLE_BSF_BUILD)/9_swap.odb: $(KIRTLE_BSF_BUILD)/8_route.odb $(KIRTLE_BSF_BUILD)/stamps/swap
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/swap.tcl,9_swap)
$(KIRTLE_BSF_BUILD)/final.odb: $(KIRTLE_BSF_BUILD)/$(KIRTLE_BSF_FINAL_FROM) $(KIRTLE_BSF_BUILD)/stamps/final
	@test -n "$(KIRTLE_BSF_FINAL_FROM)" || { echo "config.mk names no FINAL_FROM"; exit 1; }
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/final.tcl,9_final)

# Pictures
$(KIRTLE_BSF_BUILD)/%.png: $(KIRTLE_BSF_BUILD)/%.odb $(KIRTLE_BSF_FLOW)/picture.tcl
	$(call kirtle_bsf_stage,$(KIRTLE_BSF_FLOW)/picture.tcl,$*_picture) PICTURE_STAGE=$*

# GDS with the routed partition merged in
DIM_PROBE_GDS := build/dim_probe/final.gds
$(KIRTLE_BSF_BUILD)/final.gds: $(KIRTLE_BSF_BUILD)/final.odb $(DIM_PROBE_GDS)
	cp $(KIRTLE_BSF_BUILD)/final.def $(KIRTLE_BSF_BUILD)/6_final.def
	$(KIRTLE_BSF_ORFS) ADDITIONAL_GDS=$(CURDIR)/$(DIM_PROBE_GDS) do-gds
	cp $(KIRTLE_BSF_BUILD)/6_final.gds $@

.PHONY: kirtle_bsf-synth kirtle_bsf-floorplan kirtle_bsf-pdn kirtle_bsf-scan kirtle_bsf-place kirtle_bsf-cts kirtle_bsf-grt \
	kirtle_bsf-route kirtle_bsf-eco kirtle_bsf-swap kirtle_bsf-final kirtle_bsf-gds kirtle_bsf-signoff kirtle_bsf-early FORCE
kirtle_bsf-synth: $(KIRTLE_BSF_BUILD)/synth.v
kirtle_bsf-floorplan: $(KIRTLE_BSF_BUILD)/2_floorplan.odb
kirtle_bsf-pdn: $(KIRTLE_BSF_BUILD)/3_pdn.odb
kirtle_bsf-scan: $(KIRTLE_BSF_BUILD)/4_scan.odb
kirtle_bsf-place: $(KIRTLE_BSF_BUILD)/5_place.odb $(KIRTLE_BSF_BUILD)/5_place.png
kirtle_bsf-cts: $(KIRTLE_BSF_BUILD)/6_cts.odb
kirtle_bsf-grt: $(KIRTLE_BSF_BUILD)/7_grt.odb
kirtle_bsf-route: $(KIRTLE_BSF_BUILD)/8_route.odb
kirtle_bsf-eco: $(KIRTLE_BSF_BUILD)/9_eco.odb
kirtle_bsf-swap: $(KIRTLE_BSF_BUILD)/9_swap.odb
kirtle_bsf-final: $(KIRTLE_BSF_BUILD)/final.odb $(KIRTLE_BSF_BUILD)/final.png
kirtle_bsf-gds: $(KIRTLE_BSF_BUILD)/final.gds
kirtle_bsf-signoff: $(KIRTLE_BSF_BUILD)/final.gds
	signoff run signoff/kirtle_bsf.toml -j $(NUM_CORES)
kirtle_bsf-early: $(KIRTLE_BSF_BUILD)/synth.v
	signoff run signoff/kirtle_bsf.toml --early $(KIRTLE_BSF_BUILD)/synth.v -j $(NUM_CORES) --out build/signoff/early_kirtle_bsf
FORCE:
