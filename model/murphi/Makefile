# Murphi models of the partition links and the replay pool

OUT ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 600
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16

MODELS := link pipeline

.PHONY: all faults clean
.SECONDARY:

all: $(MODELS:%=$(OUT)/%.pass)

$(OUT):
	mkdir -p $@

# verifier build
$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A design model passes only on exit status 0 and the verifier's own
# closing line, so a verifier that stops early cannot pass.
$(OUT)/%.pass: $(OUT)/%
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	grep -E 'states,|error' $<.log | tail -2; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "FAIL $*: exit $$status, see $<.log"; exit 1; \
	fi
	@echo "PASS $*"
	@touch $@

# Faulty variants. Each sets constants of a design model and must fail
# with the given message.
FAULTS :=

define fault
FAULTS += $(1)
$(OUT)/$(1).m: $(2).m | $(OUT)
	sed $(foreach s,$(3),-e 's/^  $(firstword $(subst =, ,$(s))): .*;/  $(subst =,: ,$(s));/') $$< > $$@

$(OUT)/$(1).found: $(OUT)/$(1)
	@rm -f $$@
	@status=0; timeout $(TIME_LIMIT) $$< > $$<.log 2>&1 || status=$$$$?; \
	grep -E 'failed|states,' $$<.log | head -2; \
	if [ $$$$status -eq 0 ] || ! grep -qF '$(4)' $$<.log; then \
	  echo "FAIL $(1): expected '$(4)', exit $$$$status, see $$<.log"; exit 1; \
	fi
	@echo "FOUND $(1)"
	@touch $$@
endef

$(eval $(call fault,link_margin2,link,MARGIN=2,beat arrived at a full FIFO))
$(eval $(call fault,link_extra_stage,link,DATA_REGS=2,beat arrived at a full FIFO))
$(eval $(call fault,link_ready_stage,link,READY_REGS=3,beat arrived at a full FIFO))
$(eval $(call fault,link_depth3,link,FIFO_DEPTH=3,ready stays high at full rate))
$(eval $(call fault,pipeline_direct,pipeline,DIRECT_ENTRY=1,completion buffer overflow))
$(eval $(call fault,pipeline_direct_pool,pipeline,DIRECT_ENTRY=1 COMPLETION_DEPTH=4,pool overflow))
$(eval $(call fault,pipeline_load,pipeline,LOAD_ANY_TIME=1,load and lookup on one bank in one cycle))
$(eval $(call fault,pipeline_new_first,pipeline,NEW_FIRST=1,pool entry lost to a newer request))
$(eval $(call fault,pipeline_req_margin2,pipeline,REQ_MARGIN=2,request group arrived at a full FIFO))
$(eval $(call fault,pipeline_res_margin2,pipeline,RES_MARGIN=2 COMPLETION_DEPTH=3,result beat arrived at a full alignment FIFO))

faults: $(FAULTS:%=$(OUT)/%.found)

clean:
	rm -rf $(OUT)
