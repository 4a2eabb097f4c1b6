export DESIGN_NAME = mcr_partition
export DESIGN_NICKNAME = mcr_partition

include $(MCR_FLOW)/asap7.mk

# inputs
export SYNTH_NETLIST_FILES = $(MCR_BUILD)/mcr_partition/synth/mcr_partition.v
export SDC_FILE = $(MCR_ROOT)/constraints/mcr_partition.sdc
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# floorplan
include $(MCR_BUILD)/mcr_partition/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(MCR_BUILD)/mcr_partition/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(MCR_FLOW)/mcr_partition/macros.tcl
export PDN_TCL = $(MCR_FLOW)/mcr_partition/pdn.tcl
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# scan
# Flops become scan flops once the floorplan stands. The chains are stitched by location at the
# head of the global placement hook, ahead of its DEF and timing.
export POST_FLOORPLAN_TCL = $(MCR_FLOW)/scan/swap.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(MCR_FLOW)/global_place_post.tcl

# clock tree and routing
include $(MCR_FLOW)/cts/config.mk
include $(MCR_FLOW)/route/config.mk
