export PLATFORM = asap7

# netlists come from synthesis outside the stock flow
export SYNTH_HIERARCHICAL = 0

# libraries
# Synthesis maps to all three flavours and gives RVT the flops and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# corners
# Timing is read at the slow corner. The fast corner is loaded alongside for hold, and the
# fakeram views, which are typical only, stand in at both.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(WC_BLOCK_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BC_BLOCK_LIBS)

# run
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# floorplan
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export TAPCELL_TCL = $(MCR_FLOW)/tapcell.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
