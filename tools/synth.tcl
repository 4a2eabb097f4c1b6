lassign $argv top out_dir sdc
set sources {}
set boxes {}
for {set index 3} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-blackbox"} {
        incr index
        lappend boxes [lindex $argv $index]
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir
set_thread_count 4

# libraries at the slow corner
# RVT is read first and sets the units. The macros come last because their views are in ns and pF.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# SLVT leaks most, so it is priced up and taken only where timing needs it
set_layout_estimate -figures {leak_price 0.3}

# cells
# DFFHQx4 has no scan twin, and scan flops come only from the scan step. The rest are the platform's own bars.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# registers
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off check of the
# final netlist against the RTL can pair them. No power-up value is assumed, so a reset is never dropped where
# the register would otherwise hold its power-up value through the reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_power_up 16

# design
# Values that the language leaves open are fixed as the RTL is read, so that the word-level reference and the
# netlist agree on them.
set box_options {}
foreach box $boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top -undefined fixed {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# clock gates
# The RTL's clock gates stay, also those that synthesis would find always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# the word-level reading of the RTL, with the netlist's flop names, is the reference of the equivalence check
synthesize -words $out_dir/words.v
write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt

set counts [dict create cells 0 registers 0 buffers 0 slvt 0 macros 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $name in $boxes} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
        dict incr counts registers
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match {TIE*} $name]} {
        dict incr counts buffers
    }
    if {[string match {*_SL} $name]} {
        dict incr counts slvt
    }
}
set cells [dict get $counts cells]
set report [open $out_dir/cells.txt w]
puts $report "top $top"
puts $report "cells $cells"
puts $report "logic_cells [expr {$cells - [dict get $counts buffers]}]"
puts $report "registers [dict get $counts registers]"
puts $report "buffers_and_ties [dict get $counts buffers]"
puts $report "macros [dict get $counts macros]"
puts $report "slvt_cells [dict get $counts slvt]"
puts $report [format "slvt_share_pct %.1f" [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}]]
# the estimate counts the buffers that layout will add, which the ideal timing of report_checks leaves out
set estimate [open $out_dir/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimated {}
foreach {match slack} $slacks {
    lappend estimated $slack
}
if {[llength $estimated]} {
    puts $report [format "estimated_worst_slack_ps %.1f" [tcl::mathfunc::min {*}$estimated]]
}
puts $report [format "unbuffered_worst_slack_ps %.1f" [worst_slack -max]]
close $report
