# hand-off views
# Each level's views go to build/LEVEL/views from its final database: GDS, LEF, the netlist and DEF, Liberty and
# SPEF for each corner, each corner in a session of its own, and the constraints of each mode.
VIEW_MODES = func mbist scan_shift scan_capture
VIEW_CORNERS_mcr_partition = WC BC TC
VIEW_CORNERS_mcr_top = WC BC TC
# The routing settings give the typical corner the kit's cells alone, so the top's typical session is given the
# partition's typical view beside them.
VIEW_LIBS_mcr_top = TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(MCR_BUILD)/mcr_partition/views/mcr_partition_TC.lib'
view_session = $(call orfs,$(1)) run RUN_SCRIPT=$(MCR_FLOW)/route/views.tcl MCR_VIEWS=$(MCR_BUILD)/$(1)/views

define view_rules
.PHONY: views-$(1)
views-$(1): $(MCR_BUILD)/$(1)/views/$(1).gds

$(MCR_BUILD)/$(1)/views/$(1).gds: $(call results,$(1))/6_final.gds $(call results,$(1))/6_final.odb $(MCR_FLOW)/route/views.tcl \
		$(MCR_ROOT)/constraints/$(1).sdc
	rm -rf $(MCR_BUILD)/$(1)/views
	mkdir -p $(MCR_BUILD)/$(1)/views
	$(call view_session,$(1)) MCR_VIEW_KIND=layout RUN_LOG_NAME_STEM=views_layout
	for corner in $(VIEW_CORNERS_$(1)); do \
		MCR_VIEW=1 $(call view_session,$(1)) $$(VIEW_LIBS_$(1)) MCR_VIEW_KIND=corner CORNERS=$$$$corner \
			RUN_LOG_NAME_STEM=views_$$$$corner || exit 1; \
		test -s $(MCR_BUILD)/$(1)/views/$(1)_$$$$corner.lib || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		SIGNOFF_MODE=$$$$mode $(call view_session,$(1)) MCR_VIEW_KIND=mode RUN_LOG_NAME_STEM=views_$$$$mode || exit 1; \
	done
	test -s $(MCR_BUILD)/$(1)/views/$(1).lef
	cp $(call results,$(1))/6_final.gds $$@
endef

$(foreach level,mcr_partition mcr_top,$(eval $(call view_rules,$(level))))

.PHONY: views
views: views-mcr_partition views-mcr_top

# the top's GDS takes in the partition's
route-mcr_top: views-mcr_partition
