# scan chains by location
source $::env(MCR_FLOW)/scan/stitch.tcl

# scan_en port buffer
# The flow holds scan_en low by case analysis, so port buffering skips it, yet the scan capture mode times it from
# the port. It gets its buffer at the pin here, and repair builds its tree behind that buffer.
set scan_en_pin [lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0]
set scan_en_box [lindex [$scan_en_pin getBoxes] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered \
  -location [list [expr {([$scan_en_box xMin] + [$scan_en_box xMax]) / 2.0 / $dbu}] \
    [expr {([$scan_en_box yMin] + [$scan_en_box yMax]) / 2.0 / $dbu}]]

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
