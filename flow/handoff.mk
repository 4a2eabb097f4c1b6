# hand-off
# build/handoff takes each level's views under the corner names of the kit's libraries (SS for WC, TT for TC,
# FF for BC), with the chain definitions that the stitch writes beside the level's results. The constraints
# written by the router name the slow library in every set_driving_cell, which no other corner has, so the
# hand-off leaves the name out and each corner takes its own BUFx4_ASAP7_75t_R, as the project's constraints do.
HANDOFF = $(MCR_BUILD)/handoff
HANDOFF_LEVELS = mcr_partition mcr_top
HANDOFF_CORNERS = WC:SS TC:TT BC:FF

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): views-$(1)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/$(1)
	cp $(foreach kind,gds lef v,$(MCR_BUILD)/$(1)/views/$(1).$(kind)) $(HANDOFF)/$(1)/
	cp $(call results,$(1))/scan_chains.txt $(HANDOFF)/$(1)/$(1)_scan_chains.txt
	$(foreach pair,$(HANDOFF_CORNERS),$(foreach kind,lib spef, \
		cp $(MCR_BUILD)/$(1)/views/$(1)_$(word 1,$(subst :, ,$(pair))).$(kind) \
			$(HANDOFF)/$(1)/$(1)_$(word 2,$(subst :, ,$(pair))).$(kind) &&)) true
	$(foreach mode,$(VIEW_MODES),sed 's/ -library [^ ]*//' $(MCR_BUILD)/$(1)/views/$(1)_$(mode).sdc \
		> $(HANDOFF)/$(1)/$(1)_$(mode).sdc &&) true
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
	$(PYTHON) $(MCR_ROOT)/scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LEVELS)

# timing of the hand-off alone
# Each level is timed from its own netlist, SPEF and constraints in the hand-off, with the kit's cells and
# macros from the platform, one corner a session. The top links the partition's Liberty from the hand-off, as
# integration will.
HANDOFF_TIMER ?= sta -no_init -no_splash -exit -threads 3
HANDOFF_TIMING = $(MCR_BUILD)/handoff_timing
HANDOFF_TIMING_CORNERS = SS FF
HANDOFF_BLOCKS_mcr_top = mcr_partition
handoff_session = MCR_HANDOFF=$(2) MCR_HANDOFF_LEVEL=$(1) MCR_HANDOFF_CORNER=$(3) MCR_HANDOFF_MODES="$(VIEW_MODES)" \
	MCR_HANDOFF_LIBS="$(call flat_libs,$(3))" MCR_HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(1))" \
	MCR_HANDOFF_RESULT=$(4).result $(HANDOFF_TIMER) $(MCR_ROOT)/scripts/handoff_timing.tcl > $(4).log 2>&1

handoff_timing_sessions = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	handoff-timing-$(level)-$(corner)))
.PHONY: handoff-timing handoff-timing-case $(handoff_timing_sessions)
define handoff_timing_rules
handoff-timing-$(1)-$(2):
	@mkdir -p $(HANDOFF_TIMING)
	@rm -f $(HANDOFF_TIMING)/$(1)_$(2).result
	@echo "hand-off timing: $(1) at $(2)"
	@$$(call handoff_session,$(1),$(HANDOFF),$(2),$(HANDOFF_TIMING)/$(1)_$(2)) \
		|| { grep FAIL $(HANDOFF_TIMING)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(eval $(call handoff_timing_rules,$(level),$(corner)))))

handoff-timing: $(handoff_timing_sessions)
	@printf '%-14s %-13s %-6s %12s %12s\n' level mode corner "setup (ps)" "hold (ps)"
	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_TIMING_CORNERS); do \
		cat $(HANDOFF_TIMING)/$${level}_$${corner}.result; \
	done; done | while read level mode corner setup hold; do \
		printf '%-14s %-13s %-6s %12s %12s\n' $$level $$mode $$corner $$setup $$hold; \
	done
	@echo "hand-off timing: PASS"

# the session must refuse a partition whose fast SPEF has lost the parasitics of one net
HANDOFF_CASE = $(MCR_BUILD)/handoff_case
handoff-timing-case:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/mcr_partition
	ln -s $(HANDOFF)/mcr_partition/* $(HANDOFF_CASE)/mcr_partition/
	rm $(HANDOFF_CASE)/mcr_partition/mcr_partition_FF.spef
	awk '/^\*D_NET/ { net++ } net != 1 { print }' $(HANDOFF)/mcr_partition/mcr_partition_FF.spef \
		> $(HANDOFF_CASE)/mcr_partition/mcr_partition_FF.spef
	! $(call handoff_session,mcr_partition,$(HANDOFF_CASE),FF,$(HANDOFF_CASE)/mcr_partition)
	grep "FAIL 1 loaded nets without parasitics at FF" $(HANDOFF_CASE)/mcr_partition.log
