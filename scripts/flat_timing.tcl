# result line: mode, corner, setup WNS and TNS, hold WNS and TNS (ps), unannotated drivers

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "flat timing: FAIL missing input $path"
        exit 1
    }
    return $path
}

set mode [required SIGNOFF_MODE]
set corner [required MCR_FLAT_CORNER]
set result [required MCR_FLAT_RESULT]
set instances [required MCR_FLAT_INSTANCES]
set top_netlist [require_file [required MCR_FLAT_TOP_NETLIST]]
set top_spef [require_file [required MCR_FLAT_TOP_SPEF]]
set partition_netlist [require_file [required MCR_FLAT_PARTITION_NETLIST]]
set partition_spef [require_file [required MCR_FLAT_PARTITION_SPEF]]
set top_sdc [require_file [required MCR_FLAT_SDC]]
file delete -force $result

# libraries
foreach lib [required MCR_FLAT_LIBS_$corner] {
    read_liberty [require_file $lib]
}

# netlists
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mcr_top

# parasitics
# ASAP7 has one set of extraction rules, so the routed SPEF of a level serves both corners.
read_spef $top_spef
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        puts "flat timing: FAIL no instance $instance in $top_netlist"
        exit 1
    }
    read_spef -path $instance $partition_spef
}

# port budget reference
# The top's port budgets count from the clk register nearest the mean clock arrival at the top's own registers.
# Read flat, at_mean_arrival would take the partitions' registers into that mean as well, so the register
# comes from a session that reads the top as its own timing does (scripts/port_reference.tcl), and is handed to
# the constraints in mcr_port_reference.
set ::clock_tree_built 1
set ::mcr_port_reference [required MCR_FLAT_REFERENCE]
if {[get_pins -quiet $::mcr_port_reference] eq "" || [regexp {^u_partition\d+/} $::mcr_port_reference]} {
    puts "flat timing: FAIL the port budget reference $::mcr_port_reference is no top register pin"
    exit 1
}
puts "flat timing: $mode $corner port budgets count from $::mcr_port_reference"

# constraints
# The tree is built in both levels, so the port budgets count from the propagated arrival.
source $top_sdc
set_propagated_clock [all_clocks]

# The partition's constraints give its typical-only macros twice the derate, and the flat run keeps that.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */$macro]
}

# annotation
# A driver whose net has no load needs no parasitics, as in sign-off, which asks for every loaded net.
puts "flat timing: $mode $corner timing"
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net eq "" || $loads eq ""} {
        incr unloaded
        continue
    }
    incr unannotated
    if {$unannotated <= 20} {
        puts "unannotated: $name"
    }
}
puts "flat timing: $mode $corner $unannotated loaded nets without parasitics, $unloaded unloaded drivers left out"

# slack
proc slack_ps {kind} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    if {$worst > 1e29} {
        return [list inf 0.0]
    }
    list [format %.1f [expr {$worst * 1e12}]] [format %.1f [expr {$total * 1e12}]]
}
lassign [slack_ps max] setup_wns setup_tns
lassign [slack_ps min] hold_wns hold_tns

# worst paths anywhere
puts "worst setup paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "worst hold paths"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1

# paths across the partition boundary
set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }]]
puts "worst setup paths through a partition pin"
report_checks -path_delay max -through $boundary -group_path_count 5 -format end
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1
puts "worst hold paths through a partition pin"
report_checks -path_delay min -through $boundary -group_path_count 5 -format end
report_checks -path_delay min -through $boundary -digits 1

# scan enable, free in capture
if {$mode eq "scan_capture"} {
    puts "worst scan_en paths"
    report_checks -path_delay max -from [get_ports scan_en] -format end
    report_checks -path_delay min -from [get_ports scan_en] -format end
}

set stream [open $result w]
puts $stream [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
close $stream
exit 0
