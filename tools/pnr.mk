# place and route runs the stock flow on laypnr, which takes OpenROAD's commands
OPENROAD_EXE ?= /usr/local/bin/laypnr

# the router repairs slew, capacitance and timing, not crosstalk, which no limit asks for
export MCR_ROUTER_TCL = $(MCR_ROOT)/tools/router.tcl
