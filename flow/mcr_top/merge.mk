# the partition's layout for the top's GDS merge
# The stock merge joins cells of the same name, so the kit's cells and the vias inside the partition's GDS were
# drawn twice in the top's (27 of the partition's 30 layers held twice its shapes in run r14's GDS). The top
# merges this copy instead, made by merge_gds.py, in which those kit cells are empty and the vias have names of
# their own.
TOP_MERGE_GDS = $(MCR_BUILD)/mcr_top/merge/mcr_partition.gds

$(TOP_MERGE_GDS): $(MCR_BUILD)/mcr_partition/views/mcr_partition.gds $(MCR_FLOW)/mcr_top/merge_gds.py
	mkdir -p $(dir $@)
	$(PYTHON) $(MCR_FLOW)/mcr_top/merge_gds.py --gds $< --top mcr_partition --out $@ \
		--kit $(foreach vt,R L SL,$(ORFS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

route-mcr_top: $(TOP_MERGE_GDS)
