# stages after global placement
# Each stage keeps its database in the level's results folder, and make goes on from the last one that is newer
# than its inputs, so an interrupted run resumes where it stopped. A change of the clock tree or routing scripts
# clears the databases from the clock tree on.
ROUTE_STAGES = 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell \
	5_route 5_route.sdc 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds

# scan hold pass
# After the clock tree and its at-speed repair, hold is repaired once more in a session of its own that loads the
# constraints of the scan mode beside the at-speed ones. The pass stops if at-speed setup falls. Its database stands
# in for the stock flow's copy of the clock tree stage.
define scan_hold_rules
$(call results,$(1))/4_cts.odb: $(call results,$(1))/4_1_cts.odb
	rm -f $(call results,$(1))/4_2_scan_hold.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(MCR_FLOW)/cts/scan_hold.tcl RUN_LOG_NAME_STEM=4_2_scan_hold
	cp $(call results,$(1))/4_2_scan_hold.odb $$@
endef

# routed repair
# The last misses are repaired on the routed and filled database, on extracted wires, in a session of its own
# that loads the at-speed and scan constraints at both corners. Its database stands in for the stock flow's copy
# of the routing stage. Sign-off read the top's hold at the egress flags about 6 ps worse than this extraction
# does, so hold aims at 12 ps.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 12

define eco_rules
$(call results,$(1))/5_route.odb: $(call results,$(1))/5_3_fillcell.odb
	rm -f $(call results,$(1))/5_4_eco.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(MCR_FLOW)/route/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(call results,$(1))/5_4_eco.odb $$@
endef

define route_rules
.PHONY: route-$(1) route-stage-$(1)
route-$(1):
	{ sha256sum $(MCR_FLOW)/cts/* $(MCR_FLOW)/route/* | cut -d' ' -f1; } > $(call results,$(1))/route_inputs.new
	if ! cmp -s $(call results,$(1))/route_inputs.new $(call results,$(1))/route_inputs.sha256; then \
		rm -f $(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*; \
		mv $(call results,$(1))/route_inputs.new $(call results,$(1))/route_inputs.sha256; \
	fi
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
		$(call results,$(1))/4_1_cts.odb
	$(MAKE) --no-print-directory $(call results,$(1))/4_cts.odb
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
		$(call results,$(1))/5_3_fillcell.odb
	$(MAKE) --no-print-directory $(call results,$(1))/5_route.odb
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
		$(call results,$(1))/6_final.gds
	test -s $(call results,$(1))/6_final.def

# rerun from one stage on, such as make route-stage-mcr_partition STAGE=5_1_grt
route-stage-$(1):
	list=; for stage in $(ROUTE_STAGES); do \
		if [ "$$$$stage" = "$(STAGE)" ] || [ -n "$$$$list" ]; then list="$$$$list $$$$stage"; fi; \
	done; \
	test -n "$$$$list" || { echo "no stage $(STAGE) in $(ROUTE_STAGES)"; exit 1; }; \
	for stage in $$$$list; do \
		case $$$$stage in \
		4_cts|5_route) \
			rm -f $(call results,$(1))/$$$$stage.odb; \
			$(MAKE) --no-print-directory $(call results,$(1))/$$$$stage.odb || exit 1;; \
		*) \
			$(call orfs,$(1)) do-$$$$stage || exit 1;; \
		esac; \
	done
endef

$(foreach level,mcr_partition mcr_top,$(eval $(call scan_hold_rules,$(level))))
$(foreach level,mcr_partition mcr_top,$(eval $(call eco_rules,$(level))))
$(foreach level,mcr_partition mcr_top,$(eval $(call route_rules,$(level))))
