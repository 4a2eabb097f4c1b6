source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_scan_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# at-speed setup after the scan hold pass
# The hold buffers of the scan pass were placed without the at-speed clock loaded, so setup is read again here
# against what the clock tree stage left.
set ::clock_tree_built 1
read_sdc $::env(MCR_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set after [sta::worst_slack -max]
set after_tns [sta::total_negative_slack -max]

set stream [open $::env(REPORTS_DIR)/4_1_cts_setup.txt]
lassign [read $stream] before before_tns
close $stream
puts [format "setup after the tree: worst %.1f ps, tns %.1f ps" $before $before_tns]
puts [format "setup after the scan hold pass: worst %.1f ps, tns %.1f ps" $after $after_tns]
if {$after < min($before, 0.0) - 1.0 || $after_tns < $before_tns - 1.0} {
  error "the scan hold pass made at-speed setup worse"
}
