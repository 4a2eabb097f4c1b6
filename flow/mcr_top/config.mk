export DESIGN_NAME = mcr_top
export DESIGN_NICKNAME = mcr_top

include $(MCR_FLOW)/asap7.mk

# inputs
# The partition enters as its routed hand-off views, with a timing view for each corner.
export SYNTH_NETLIST_FILES = $(MCR_BUILD)/mcr_top/synth/mcr_top.v
export SDC_FILE = $(MCR_ROOT)/constraints/mcr_top.sdc
PARTITION_VIEWS = $(MCR_BUILD)/mcr_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/mcr_partition.lef
export WC_BLOCK_LIBS = $(PARTITION_VIEWS)/mcr_partition_WC.lib
export BC_BLOCK_LIBS = $(PARTITION_VIEWS)/mcr_partition_BC.lib

# floorplan
include $(MCR_BUILD)/mcr_top/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(MCR_BUILD)/mcr_top/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(MCR_FLOW)/mcr_top/macros.tcl
export MCR_PLACE_AFTER_TAPS = $(MCR_FLOW)/mcr_top/egress.tcl
export MACRO_NAMES = mcr_partition
export PDN_TCL = $(MCR_FLOW)/mcr_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
# The top's chains start at scan_in[32]. The clk side of the BIST start synchronizer stays out,
# so that its first stage keeps a plain flop with nothing but the crossing in front of it.
export POST_FLOORPLAN_TCL = $(MCR_FLOW)/scan/swap.tcl
export SCAN_FIRST_PORT = 32
export SCAN_EXCLUDE = u_bist_sequencer.u_request_sync.*

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(MCR_FLOW)/global_place_post.tcl

# clock tree and routing
include $(MCR_FLOW)/cts/config.mk
include $(MCR_FLOW)/route/config.mk
# The dense M7 straps that the bumps need take vertical tracks over the spine, and global route then left three M2
# edges in the spine one track over the share that M2 keeps for pin access, each with free tracks. The top's M2
# keeps no such share.
export ROUTE_LAYER_ADJUSTMENTS = M2 0 M3 0.1 M4 0 M5 0 M6 0 M7 0
# The routed repair loads both corners in one session, where the port budgets count from the register whose
# arrival is nearest the mean at both corners at once. Sign-off times one corner a session and takes the register
# nearest that corner's mean. Judged by the same paths' slack, sign-off's register sat about 14 ps later at SS and
# 8 ps later at FF in r27: the repair read the egress_ready paths +5.4 ps at SS where sign-off read -8.9 ps, and port hold about 8 ps worse at FF than sign-off.
# The top's repair therefore aims setup at 20 ps and hold at 15 ps.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 15
# The routed repair may buffer on the scan_en tree's nets (flow/route/eco.tcl).
export MCR_ECO_SCAN_EN_NETS = 1
# Padding hold to 30 ps already at the tree (r22) was tried and taken back: it spent the egress_ready paths' setup
# there, and the routed top read -12.0 ps of hold at FF on egress6_ready, against +5.2 ps with the tree's 15 (r21).

# gds
# The partition's layout enters the merge as the copy that merge.mk makes, with the kit's cells left to the kit's
# own GDS, in place of the hand-off GDS that the routing settings name.
export ADDITIONAL_GDS = $(MCR_BUILD)/mcr_top/merge/mcr_partition.gds
