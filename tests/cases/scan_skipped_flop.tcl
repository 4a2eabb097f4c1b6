read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# chain 1 of the placed partition
set stream [open $::env(RESULTS_DIR)/scan_chains.txt]
set flops {}
set chain ""
while {[gets $stream line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "chain"} {
    set chain [lindex $words 1]
  } elseif {[lindex $words 0] eq "flop" && $chain eq "1"} {
    lappend flops [string map {[ \\[ ] \\]} [lindex $words 1]]
  }
}
close $stream

# The 501st flop takes its scan input from the 499th, so the chain loses one flop and one
# inversion. The simulation must see the pattern one edge early.
set before [$block findInst [lindex $flops 498]]
set after [$block findInst [lindex $flops 500]]
if {$before eq "NULL" || $after eq "NULL"} {
  error "chain 1 of the chain definitions is not in the database"
}
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]

write_verilog $::env(MCR_CASE_NETLIST)
