# scan chains by location
source $::env(MCR_FLOW)/scan/stitch.tcl

# placed layout for the sign-off command and the open tools
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
source $::env(MCR_FLOW)/scan/def_chains.tcl
scan_chains_to_def $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/3_3_place_gp.def

# netlist with scan, for the scan shift simulation
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

# placed timing
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
