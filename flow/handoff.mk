# Hand-off views
REVISION ?= base
HANDOFF_BUILD ?= $(BUILD)/handoff/$(REVISION)

# The revision's folders are the ones that signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml read.
ifeq ($(REVISION),xor)
HANDOFF_DIM_PROBE_BUILD ?= $(DIM_PROBE_XOR_BUILD)
HANDOFF_DIM_PROBE_VIEWS ?= $(DIM_PROBE_XOR_BUILD)/views
HANDOFF_KIRTLE_BSF_BUILD ?= $(REV_XOR)/kirtle_bsf
else
HANDOFF_DIM_PROBE_BUILD ?= $(DIM_PROBE_BUILD)
HANDOFF_DIM_PROBE_VIEWS ?= $(HANDOFF_DIM_PROBE_BUILD)/views
HANDOFF_KIRTLE_BSF_BUILD ?= $(KIRTLE_BSF_BUILD)
endif

HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_PARTITION := $(HANDOFF_BUILD)/dim_probe
HANDOFF_TOP := $(HANDOFF_BUILD)/kirtle_bsf

handoff_views = $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Inputs
# They are named by absolute path, which no stage rule matches, so the hand-off never starts a flow stage,
# while a newer database still remakes its views.
HANDOFF_PARTITION_ODB = $(abspath $(HANDOFF_DIM_PROBE_BUILD)/final.odb)
HANDOFF_PARTITION_VIEWS = $(abspath $(HANDOFF_DIM_PROBE_VIEWS))
HANDOFF_TOP_ODB = $(abspath $(HANDOFF_KIRTLE_BSF_BUILD)/final.odb)
HANDOFF_INPUTS = $(HANDOFF_PARTITION_ODB) $(abspath $(HANDOFF_DIM_PROBE_BUILD)/final.gds) \
	$(HANDOFF_PARTITION_VIEWS)/dim_probe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/dim_probe_$(corner).lib) \
	$(HANDOFF_TOP_ODB) $(abspath $(HANDOFF_KIRTLE_BSF_BUILD)/final.gds)

.PHONY: handoff handoff-inputs

handoff: handoff-inputs $(call handoff_views,dim_probe) $(call handoff_views,kirtle_bsf)
	ls -l $(HANDOFF_PARTITION) $(HANDOFF_TOP)

handoff-inputs:
	@$(if $(filter base xor,$(REVISION)),true,echo "handoff: REVISION is base or xor, not '$(REVISION)'"; exit 1)
	@missing=0; for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; done; exit $$missing

# Sessions
# Each reads the level's database where it lies and writes only into the hand-off folder and its logs.
handoff_session = HANDOFF_DIR=$(abspath $(@D)) WORK_HOME=$(abspath $(HANDOFF_BUILD)) LOG_DIR=$(abspath $(HANDOFF_BUILD))/logs \
	REPORTS_DIR=$(abspath $(HANDOFF_BUILD))/logs OBJECTS_DIR=$(abspath $(HANDOFF_BUILD))/logs

$(HANDOFF_PARTITION) $(HANDOFF_TOP):
	mkdir -p $@

# Partition
$(HANDOFF_PARTITION)/%: DIM_PROBE_RESULTS = $(abspath $(HANDOFF_DIM_PROBE_BUILD))

$(HANDOFF_PARTITION)/dim_probe.gds: $(abspath $(HANDOFF_DIM_PROBE_BUILD)/final.gds) | $(HANDOFF_PARTITION)
	cp $< $@

# The LEF and Liberty are the ones that the top was built and signed off with, so they are copied, not written again.
HANDOFF_PARTITION_COPIES := dim_probe.lef $(patsubst %,dim_probe_%.lib,$(HANDOFF_CORNERS))
$(addprefix $(HANDOFF_PARTITION)/,$(HANDOFF_PARTITION_COPIES)): $(HANDOFF_PARTITION)/%: $(HANDOFF_PARTITION_VIEWS)/% | $(HANDOFF_PARTITION)
	@test $< -nt $(HANDOFF_PARTITION_ODB) || { echo "handoff: $< is older than $(HANDOFF_PARTITION_ODB)"; exit 1; }
	cp $< $@

$(HANDOFF_PARTITION)/dim_probe.v: $(HANDOFF_PARTITION_ODB) flow/common/handoff_layout.tcl | $(HANDOFF_PARTITION)
	$(call dim_probe_stage,flow/common/handoff_layout.tcl,dim_probe_layout) $(handoff_session) HANDOFF_ABSTRACT=0

# ASAP7 has one set of extraction rules, so the three corners' SPEF files hold the same parasitics.
$(patsubst %,$(HANDOFF_PARTITION)/dim_probe_%.spef,$(HANDOFF_CORNERS)): $(HANDOFF_PARTITION)/dim_probe_%.spef: \
		$(HANDOFF_PARTITION_ODB) flow/common/handoff_parasitics.tcl flow/common/extract.tcl | $(HANDOFF_PARTITION)
	$(call dim_probe_stage,flow/common/handoff_parasitics.tcl,dim_probe_parasitics_$*) $(handoff_session) CORNERS=$*

$(patsubst %,$(HANDOFF_PARTITION)/dim_probe_%.sdc,$(HANDOFF_MODES)): $(HANDOFF_PARTITION)/dim_probe_%.sdc: \
		$(HANDOFF_PARTITION)/dim_probe_slow.spef $(HANDOFF_PARTITION)/dim_probe_fast.spef constraints/dim_probe.sdc flow/common/handoff_sdc.tcl
	$(call dim_probe_stage,flow/common/handoff_sdc.tcl,dim_probe_sdc_$*) $(handoff_session) SIGNOFF_MODE=$*

# Top
$(HANDOFF_TOP)/%: KIRTLE_BSF_RESULTS = $(abspath $(HANDOFF_KIRTLE_BSF_BUILD))
$(HANDOFF_TOP)/%: DIM_PROBE_VIEWS = $(HANDOFF_PARTITION_VIEWS)

# The top's settings name no typical Liberty, so the sessions get one here.
handoff_top_session = $(handoff_session) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_PARTITION_VIEWS)/dim_probe_typical.lib'

$(HANDOFF_TOP)/kirtle_bsf.gds: $(abspath $(HANDOFF_KIRTLE_BSF_BUILD)/final.gds) | $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_TOP)/kirtle_bsf.v $(HANDOFF_TOP)/kirtle_bsf.lef &: $(HANDOFF_TOP_ODB) flow/common/handoff_layout.tcl | $(HANDOFF_TOP)
	$(call kirtle_bsf_stage,flow/common/handoff_layout.tcl,kirtle_bsf_layout) $(handoff_top_session) HANDOFF_ABSTRACT=1

$(patsubst %,$(HANDOFF_TOP)/kirtle_bsf_%.spef,$(HANDOFF_CORNERS)): $(HANDOFF_TOP)/kirtle_bsf_%.spef: \
		$(HANDOFF_TOP_ODB) flow/common/handoff_parasitics.tcl flow/common/extract.tcl | $(HANDOFF_TOP)
	$(call kirtle_bsf_stage,flow/common/handoff_parasitics.tcl,kirtle_bsf_parasitics_$*) $(handoff_top_session) CORNERS=$*

# One corner a session: with several loaded, the fast model gets the slow corner's delays.
$(patsubst %,$(HANDOFF_TOP)/kirtle_bsf_%.lib,$(HANDOFF_CORNERS)): $(HANDOFF_TOP)/kirtle_bsf_%.lib: \
		$(HANDOFF_TOP)/kirtle_bsf_%.spef $(HANDOFF_PARTITION_VIEWS)/dim_probe_%.lib constraints/kirtle_bsf.sdc flow/common/handoff_timing_model.tcl \
		flow/common/liberty_input_limit.tcl
	$(call kirtle_bsf_stage,flow/common/handoff_timing_model.tcl,kirtle_bsf_timing_model_$*) $(handoff_top_session) CORNERS=$*

$(patsubst %,$(HANDOFF_TOP)/kirtle_bsf_%.sdc,$(HANDOFF_MODES)): $(HANDOFF_TOP)/kirtle_bsf_%.sdc: \
		$(HANDOFF_TOP)/kirtle_bsf_slow.spef $(HANDOFF_TOP)/kirtle_bsf_fast.spef constraints/kirtle_bsf.sdc flow/common/handoff_sdc.tcl
	$(call kirtle_bsf_stage,flow/common/handoff_sdc.tcl,kirtle_bsf_sdc_$*) $(handoff_top_session) SIGNOFF_MODE=$*
