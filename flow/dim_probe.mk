DIM_PROBE_BUILD ?= build/dim_probe
DIM_PROBE_RESULTS := $(CURDIR)/$(DIM_PROBE_BUILD)
DIM_PROBE_FLOW := flow/dim_probe
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin.
DIM_PROBE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
DIM_PROBE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(DIM_PROBE_FLOW)/config.mk \
	WORK_HOME=$(DIM_PROBE_RESULTS) \
	RESULTS_DIR=$(DIM_PROBE_RESULTS) \
	LOG_DIR=$(DIM_PROBE_RESULTS)/logs \
	REPORTS_DIR=$(DIM_PROBE_RESULTS)/reports \
	OBJECTS_DIR=$(DIM_PROBE_RESULTS)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DIM_PROBE_DONT_USE)'

dim_probe_stage = $(DIM_PROBE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# Content stamps
# A stamp is rewritten only when the text of its inputs changes, so a stage reruns from the first input
# that really changed, whatever the checkout's path (file names are written relative to it). Each stage also reads its own part of config.mk, found by the section labels.
dim_probe_stamp = mkdir -p $(@D) && { md5sum $(1) | sed 's| $(CURDIR)/| |' && echo '$(3)' && awk '/^\# /{section = substr($$0, 3)} index("|$(2)|", "|" section "|")' $(DIM_PROBE_FLOW)/config.mk; } >$@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

DIM_PROBE_JSON ?= designs/dim_probe.json
DIM_PROBE_RTL := $(shell python3 flow/common/design_files.py $(DIM_PROBE_JSON) files)

$(DIM_PROBE_BUILD)/stamps/synth: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_JSON) $(DIM_PROBE_RTL) constraints/dim_probe.sdc flow/common/synth.tcl flow/common/design_files.py,|Design|Synthesis|Macros,$(DIM_PROBE_DONT_USE))
$(DIM_PROBE_BUILD)/stamps/floorplan: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/floorplan.tcl flow/common/open.tcl,Timing corners|Floorplan)
$(DIM_PROBE_BUILD)/stamps/pdn: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/pdn.tcl,Power grid)
$(DIM_PROBE_BUILD)/stamps/scan: FORCE
	@$(call dim_probe_stamp,flow/common/scan.tcl,)
$(DIM_PROBE_BUILD)/stamps/global_place: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/global_place.tcl $(DIM_PROBE_FLOW)/bank_cones.tcl,Placement)
$(DIM_PROBE_BUILD)/stamps/place: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/place.tcl $(DIM_PROBE_FLOW)/write_data_tree.tcl flow/common/scan_stitch.tcl flow/common/picture.py,Placement)
$(DIM_PROBE_BUILD)/stamps/cts: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/cts.tcl flow/common/clock_spread.tcl,Placement|Clock tree)
$(DIM_PROBE_BUILD)/stamps/grt: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/grt.tcl flow/common/clock_spread.tcl flow/common/clock_leaf_split.tcl,Clock tree|Routing|Repair after routing)
$(DIM_PROBE_BUILD)/stamps/route: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/route.tcl,Clock tree|Routing|Detailed route)
$(DIM_PROBE_BUILD)/stamps/eco: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/eco.tcl flow/common/clock_leaf_split.tcl flow/common/eco_guides.tcl flow/common/vt_swap.tcl,Clock tree|Routing|Detailed route|Repair after routing|ECO round)
# The final stage starts from the ECO round's database, or from the detailed route where DIM_PROBE_ECO is 0.
# The round makes cell swaps only (ECO_REPAIR_HOLD = 0 in config.mk) and routes nothing: on the
# clean-checkout route it met setup (+12.1 ps at SS in the flow) and took the slew pins at SS from 21 to 6,
# with hold, clocks, markers and shorts as before (runs/dim_probe_closure.rst). Its earlier form, with
# hold buffers routed again through the band, left 52 markers and hold -21.0 ps.
DIM_PROBE_ECO ?= 1
DIM_PROBE_FINAL_FROM := $(if $(filter 1,$(DIM_PROBE_ECO)),9_eco.odb,8_route.odb)
$(DIM_PROBE_BUILD)/stamps/final: FORCE
	@$(call dim_probe_stamp,$(DIM_PROBE_FLOW)/final.tcl flow/common/picture.py,Routing,$(DIM_PROBE_FINAL_FROM))

# Stages
$(DIM_PROBE_BUILD)/1_synth.odb: $(DIM_PROBE_BUILD)/stamps/synth
	@test -n "$(DIM_PROBE_RTL)" || { echo "$(DIM_PROBE_JSON) lists no existing RTL"; exit 1; }
	$(DIM_PROBE_ORFS) do-yosys-canonicalize
	$(DIM_PROBE_ORFS) do-yosys
	$(DIM_PROBE_ORFS) do-1_synth
$(DIM_PROBE_BUILD)/2_floorplan.odb: $(DIM_PROBE_BUILD)/1_synth.odb $(DIM_PROBE_BUILD)/stamps/floorplan
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/floorplan.tcl,2_floorplan)
$(DIM_PROBE_BUILD)/3_pdn.odb: $(DIM_PROBE_BUILD)/2_floorplan.odb $(DIM_PROBE_BUILD)/stamps/pdn
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/pdn.tcl,3_pdn)
$(DIM_PROBE_BUILD)/4_scan.odb: $(DIM_PROBE_BUILD)/3_pdn.odb $(DIM_PROBE_BUILD)/stamps/scan
	$(call dim_probe_stage,flow/common/scan.tcl,4_scan)
$(DIM_PROBE_BUILD)/5_1_global_place.odb: $(DIM_PROBE_BUILD)/4_scan.odb $(DIM_PROBE_BUILD)/stamps/global_place
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/global_place.tcl,5_1_global_place)
$(DIM_PROBE_BUILD)/5_place.odb: $(DIM_PROBE_BUILD)/5_1_global_place.odb $(DIM_PROBE_BUILD)/stamps/place
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/place.tcl,5_place)
$(DIM_PROBE_BUILD)/6_cts.odb: $(DIM_PROBE_BUILD)/5_place.odb $(DIM_PROBE_BUILD)/stamps/cts
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/cts.tcl,6_cts)
$(DIM_PROBE_BUILD)/7_grt.odb: $(DIM_PROBE_BUILD)/6_cts.odb $(DIM_PROBE_BUILD)/stamps/grt
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/grt.tcl,7_grt)
$(DIM_PROBE_BUILD)/8_route.odb: $(DIM_PROBE_BUILD)/7_grt.odb $(DIM_PROBE_BUILD)/stamps/route
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/route.tcl,8_route)
# Timing repair on the routed database, with its own incremental route
$(DIM_PROBE_BUILD)/9_eco.odb: $(DIM_PROBE_BUILD)/8_route.odb $(DIM_PROBE_BUILD)/stamps/eco
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/eco.tcl,9_eco)
# The GDS is streamed by the final stage, with the .lyt that ORFS writes for this results folder.
$(DIM_PROBE_BUILD)/final.odb: $(DIM_PROBE_BUILD)/$(DIM_PROBE_FINAL_FROM) $(DIM_PROBE_BUILD)/stamps/final
	$(DIM_PROBE_ORFS) do-klayout_tech do-klayout
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/final.tcl,final) FINAL_FROM=$(DIM_PROBE_FINAL_FROM)

# Views
# They come from the newest database (placed, with its clock tree, or routed) without building it, each corner
# in a session of its own.
DIM_PROBE_VIEWS_DB ?= $(notdir $(firstword $(shell ls -t $(DIM_PROBE_BUILD)/final.odb $(DIM_PROBE_BUILD)/6_cts.odb $(DIM_PROBE_BUILD)/5_place.odb 2>/dev/null)))
DIM_PROBE_VIEW_CORNERS := slow fast typical

dim_probe-views:
	@test -f $(DIM_PROBE_BUILD)/$(DIM_PROBE_VIEWS_DB) || { echo "no database $(DIM_PROBE_VIEWS_DB) for the views"; exit 1; }
	$(foreach corner,$(DIM_PROBE_VIEW_CORNERS),$(call dim_probe_stage,$(DIM_PROBE_FLOW)/views.tcl,views_$(corner)) \
		VIEWS_DB=$(DIM_PROBE_VIEWS_DB) CORNERS=$(corner) &&) true
	ls -l $(DIM_PROBE_BUILD)/views

# Checks on the placed partition
# The floorplan check must also refuse the bad settings kept in tests/cases, or it proves nothing.
$(DIM_PROBE_BUILD)/reports/checks.txt: $(DIM_PROBE_BUILD)/5_1_global_place.odb flow/common/checks.tcl \
		scripts/check_floorplan.py tests/cases/floorplan_bad/config.mk
	$(call dim_probe_stage,flow/common/checks.tcl,checks) CHECK_DB=5_1_global_place.odb
	python3 scripts/check_floorplan.py --settings $(DIM_PROBE_FLOW)/config.mk \
		--floorplan $(DIM_PROBE_BUILD)/2_floorplan.odb $(DIM_PROBE_BUILD)/5_1_global_place.odb \
		>$(DIM_PROBE_BUILD)/reports/check_floorplan.txt
	! python3 scripts/check_floorplan.py --settings tests/cases/floorplan_bad/config.mk \
		--floorplan $(DIM_PROBE_BUILD)/2_floorplan.odb $(DIM_PROBE_BUILD)/5_1_global_place.odb \
		>$(DIM_PROBE_BUILD)/reports/check_floorplan_bad.txt
	grep -q "^MISS  settings MAX_ROUTING_LAYER" $(DIM_PROBE_BUILD)/reports/check_floorplan_bad.txt
	cat $(DIM_PROBE_BUILD)/reports/check_floorplan.txt >$@

.PHONY: dim_probe-synth dim_probe-floorplan dim_probe-pdn dim_probe-scan dim_probe-gpl dim_probe-place dim_probe-cts dim_probe-grt dim_probe-route dim_probe-eco dim_probe-final dim_probe-views FORCE
dim_probe-synth: $(DIM_PROBE_BUILD)/1_synth.odb
dim_probe-floorplan: $(DIM_PROBE_BUILD)/2_floorplan.odb
dim_probe-pdn: $(DIM_PROBE_BUILD)/3_pdn.odb
dim_probe-scan: $(DIM_PROBE_BUILD)/4_scan.odb
dim_probe-gpl: $(DIM_PROBE_BUILD)/reports/checks.txt
dim_probe-place: $(DIM_PROBE_BUILD)/5_place.odb
dim_probe-cts: $(DIM_PROBE_BUILD)/6_cts.odb
dim_probe-grt: $(DIM_PROBE_BUILD)/7_grt.odb
dim_probe-route: $(DIM_PROBE_BUILD)/8_route.odb
dim_probe-eco: $(DIM_PROBE_BUILD)/9_eco.odb
dim_probe-final: $(DIM_PROBE_BUILD)/final.odb
FORCE:
