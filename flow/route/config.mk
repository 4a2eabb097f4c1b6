# global route
# Adjustments come from the congestion maps of trial routes after the tree. Each level overflowed at one spot: the
# middle of the partition north of its macros, where about 70 OA332 cells stand in a 6 um square, and the spine
# beside the crossbar at the top, which stays at about 117% of what detailed routing can fill. With 0.5 on M2,
# 0.3 on M3 and 0.2 above, 15 and 1,393 edges were left over, so M2 keeps a little for pin access and the other
# layers stay nearly whole. The partition's spot left one vertical M3 edge over at 0.15 on M3, so M3 keeps 0.1.
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/route/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MCR_FLOW)/route/global_route_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
ifeq ($(DESIGN_NAME),mcr_top)
export ROUTE_LAYER_ADJUSTMENTS = M2 0.05 M3 0.1 M4 0 M5 0 M6 0 M7 0
else
export ROUTE_LAYER_ADJUSTMENTS = M2 0.15 M3 0.1 M4 0 M5 0.05
endif

# antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# detailed route
export POST_DETAIL_ROUTE_TCL = $(MCR_FLOW)/route/detail_route_post.tcl

# fill
# Plain fillers only. Decap cells placed after detailed routing can break spacing to the wires around them.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# final report
export PRE_FINAL_REPORT_TCL = $(MCR_FLOW)/route/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(MCR_FLOW)/route/final_report_post.tcl
export MCR_CLOCK_REPORT = $(MCR_ROOT)/scripts/clock_report.tcl

# gds
# The fakeram and fakeregfile macros have no layout, so their cells stay empty in the merged GDS. The top takes
# the partition's layout from its hand-off views.
export GDS_ALLOW_EMPTY = fake.*
ifeq ($(DESIGN_NAME),mcr_top)
export ADDITIONAL_GDS = $(MCR_BUILD)/mcr_partition/views/mcr_partition.gds
endif

# hand-off views
# The typical view serves sign-off of the top, which times the partition at three corners.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
