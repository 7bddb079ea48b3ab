# Change-order revision: bank index k[8:5] ^ k[12:9]
# The base sources are copied to build/rev_xor and patched there, so rtl/ and tb/ keep building the
# base revision. Any change to a base source or a patch makes a fresh copy.
REV_XOR := $(BUILD)/rev_xor
REV_XOR_PATCHES := eco/bank_xor_rtl.patch eco/bank_xor_tb.patch eco/bank_xor_model.patch
REV_XOR_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: rev_xor rev_xor-model-test rev_xor-bench rev_xor-mutants rev_xor-synth

rev_xor: $(REV_XOR)/patched

# A hunk that needs fuzz fails the copy, so a moved base line is seen rather than guessed at.
$(REV_XOR)/patched: $(REV_XOR_PATCHES) $(REV_XOR_SOURCES) eco/eco.mk
	rm -rf $@ $(REV_XOR)/next $(REV_XOR)/rtl $(REV_XOR)/tb $(REV_XOR)/model
	mkdir -p $(REV_XOR)/next/model
	cp -r rtl tb $(REV_XOR)/next/
	cp model/*.py $(REV_XOR)/next/model/
	for patch in $(REV_XOR_PATCHES); do \
		patch -d $(REV_XOR)/next -p1 -F 0 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	mv $(REV_XOR)/next/rtl $(REV_XOR)/next/tb $(REV_XOR)/next/model $(REV_XOR)/
	rmdir $(REV_XOR)/next
	touch $@

rev_xor-model-test: $(REV_XOR)/patched
	python3 -m pytest -q -p no:cacheprovider $(REV_XOR)/model

rev_xor-bench: $(REV_XOR)/patched
	signoff run signoff/dim_probe_xor.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_dim_probe_xor
	signoff run signoff/kirtle_bsf_xor.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_kirtle_bsf_xor

rev_xor-mutants: $(REV_XOR)/patched
	signoff run signoff/dim_probe_xor.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_dim_probe_xor
	signoff run signoff/kirtle_bsf_xor.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_kirtle_bsf_xor

# Synthesis of the revised partition, the netlist that equivalence holds the ECO'd layout to
rev_xor-synth: $(REV_XOR)/patched
	$(MAKE) dim_probe-synth DIM_PROBE_JSON=$(CURDIR)/designs/dim_probe_xor.json DIM_PROBE_BUILD=$(REV_XOR)/dim_probe

# Layout ECO of the revised partition
# flow/dim_probe/change_order.tcl applies the change to a copy of the base partition's routed database,
# the one that the base's final stage starts from, in a folder of its own. The final stage then fills
# and streams it there.
DIM_PROBE_XOR_BUILD ?= build/dim_probe_xor
DIM_PROBE_XOR_START ?= $(DIM_PROBE_BUILD)/$(DIM_PROBE_FINAL_FROM)

.PHONY: dim_probe-xor-eco

$(DIM_PROBE_XOR_BUILD)/9_xor.odb $(DIM_PROBE_XOR_BUILD)/final.odb: private DIM_PROBE_RESULTS = $(CURDIR)/$(DIM_PROBE_XOR_BUILD)

$(DIM_PROBE_XOR_BUILD)/start.odb: $(DIM_PROBE_XOR_START)
	mkdir -p $(@D)
	cp $< $@

# Router passes of the ECO route: three that route the touched nets, then repair passes
XOR_DROUTE_END_ITER ?= 10

$(DIM_PROBE_XOR_BUILD)/9_xor.odb: $(DIM_PROBE_XOR_BUILD)/start.odb $(DIM_PROBE_FLOW)/change_order.tcl flow/common/eco_guides.tcl
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/change_order.tcl,9_xor) XOR_DROUTE_END_ITER=$(XOR_DROUTE_END_ITER)

# The base's swap round, run again on the changed partition: on the change order's route of the swap round's
# database, sign-off read setup -12.7 ps at SS through the change's own cells (bank_xor_73, an LVT XNOR2,
# on u_fifo.entries[130] to stat_replay[1]); the round swaps masters of the same footprint and routes
# nothing (runs/dim_probe_change_order.rst). XOR_ECO=0 skips it.
XOR_ECO ?= 1
XOR_FINAL_FROM := $(if $(filter 1,$(XOR_ECO)),9_xor_eco,9_xor)
$(DIM_PROBE_XOR_BUILD)/9_xor_eco.odb: private DIM_PROBE_RESULTS = $(CURDIR)/$(DIM_PROBE_XOR_BUILD)
$(DIM_PROBE_XOR_BUILD)/9_xor_eco.odb: $(DIM_PROBE_XOR_BUILD)/9_xor.odb $(DIM_PROBE_FLOW)/eco.tcl flow/common/vt_swap.tcl
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/eco.tcl,9_xor_eco) ECO_FROM=9_xor ECO_TO=9_xor_eco
$(DIM_PROBE_XOR_BUILD)/final.odb: $(DIM_PROBE_XOR_BUILD)/$(XOR_FINAL_FROM).odb $(DIM_PROBE_FLOW)/final.tcl
	$(DIM_PROBE_ORFS) do-klayout_tech do-klayout
	$(call dim_probe_stage,$(DIM_PROBE_FLOW)/final.tcl,final) FINAL_FROM=$(XOR_FINAL_FROM).odb

# At most 2% of the start's placed cells may move.
$(DIM_PROBE_XOR_BUILD)/reports/moved_cells.txt: $(DIM_PROBE_XOR_BUILD)/final.odb scripts/moved_cells.py
	python3 scripts/moved_cells.py $(DIM_PROBE_XOR_BUILD)/start.def $(DIM_PROBE_XOR_BUILD)/final.def \
		--max-percent 2 >$@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

dim_probe-xor-eco: $(DIM_PROBE_XOR_BUILD)/reports/moved_cells.txt

# Revised partition views
# Written from the revised partition's own folder, one corner a session, as the base's are.
.PHONY: dim_probe-xor-views kirtle_bsf-xor-gds
dim_probe-xor-views: $(DIM_PROBE_XOR_BUILD)/final.odb
	$(MAKE) dim_probe-views DIM_PROBE_BUILD=$(DIM_PROBE_XOR_BUILD) DIM_PROBE_VIEWS_DB=final.odb

# Revised top
# The top's layout is the base revision's. Only its GDS changes, with the revised partition merged in.
REV_XOR_TOP := $(REV_XOR)/kirtle_bsf
$(REV_XOR_TOP)/final.gds: private KIRTLE_BSF_RESULTS = $(CURDIR)/$(REV_XOR_TOP)
$(REV_XOR_TOP)/final.gds: $(KIRTLE_BSF_BUILD)/final.odb $(DIM_PROBE_XOR_BUILD)/final.gds
	mkdir -p $(REV_XOR_TOP)/logs
	cp $(KIRTLE_BSF_BUILD)/final.odb $(REV_XOR_TOP)/final.odb
	cp $(KIRTLE_BSF_BUILD)/final.def $(REV_XOR_TOP)/6_final.def
	$(KIRTLE_BSF_ORFS) do-klayout_tech do-klayout
	$(KIRTLE_BSF_ORFS) ADDITIONAL_GDS=$(CURDIR)/$(DIM_PROBE_XOR_BUILD)/final.gds do-gds
	cp $(REV_XOR_TOP)/6_final.gds $@

kirtle_bsf-xor-gds: $(REV_XOR_TOP)/final.gds
