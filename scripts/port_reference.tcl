# The flat check's port budgets must count from the clk register that the top's own timing takes, so it is found
# here on the routed top with the partitions as their timing views, one corner and mode a session.
# result line: mode, corner, register clock pin

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port reference: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set mode [required SIGNOFF_MODE]
set corner [required MCR_FLAT_CORNER]
set result [required MCR_REFERENCE_RESULT]
file delete -force $result
foreach path [list [required MCR_REFERENCE_ODB] [required MCR_FLAT_TOP_SPEF] [required MCR_FLAT_SDC]] {
    if {![file readable $path]} {
        puts "port reference: FAIL missing input $path"
        exit 1
    }
}
foreach lib [concat [required MCR_FLAT_LIBS_$corner] [required MCR_REFERENCE_VIEW_$corner]] {
    if {![file readable $lib]} {
        puts "port reference: FAIL missing input $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $::env(MCR_REFERENCE_ODB)
read_spef $::env(MCR_FLAT_TOP_SPEF)
set ::clock_tree_built 1
source $::env(MCR_FLAT_SDC)
if {![info exists clk_at] || [lsearch -exact $clk_at -reference_pin] < 0} {
    puts "port reference: FAIL the constraints gave clk no reference register"
    exit 1
}
set pin [get_full_name [lindex $clk_at [expr {[lsearch -exact $clk_at -reference_pin] + 1}]]]
puts "port reference: $mode $corner $pin"
set stream [open $result w]
puts $stream "$mode $corner $pin"
close $stream
exit 0
