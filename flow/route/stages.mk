# stages after global placement
# Each stage keeps its database in the level's results folder, and make goes on from the last one that is newer
# than its inputs, so an interrupted run resumes where it stopped.
ROUTE_STAGES = 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell \
	5_route 5_route.sdc 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds

define route_rules
.PHONY: route-$(1) route-stage-$(1)
route-$(1):
	$(call orfs,$(1)) -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
		$(call results,$(1))/6_final.gds
	test -s $(call results,$(1))/6_final.def

# rerun from one stage on, such as make route-stage-mcr_partition STAGE=5_1_grt
route-stage-$(1):
	list=; for stage in $(ROUTE_STAGES); do \
		if [ "$$$$stage" = "$(STAGE)" ] || [ -n "$$$$list" ]; then list="$$$$list do-$$$$stage"; fi; \
	done; \
	test -n "$$$$list" || { echo "no stage $(STAGE) in $(ROUTE_STAGES)"; exit 1; }; \
	$(call orfs,$(1)) $$$$list
endef

$(foreach level,mcr_partition mcr_top,$(eval $(call route_rules,$(level))))
