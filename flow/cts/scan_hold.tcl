source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# scan capture constraints
# The session reads the constraints once, with SIGNOFF_MODE at scan_capture, because a second read adds to what
# is loaded. Capture clocks every register, the reset bypass included, and keeps the chain hold checks. Shift
# would set the clock gates' test enable, which the timer reads as stopping the clock behind them.
set ::clock_tree_built 1
read_sdc $::env(MCR_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_2_scan_hold.odb
