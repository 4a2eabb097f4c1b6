read_db $::env(MCR_PLACED_DB)
set block [ord::get_db_block]

# The copy is compared with scan_en low. Its scan outputs go, and its lockup latches are bypassed, since both
# carry only scan data and the scan shift simulation covers them.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    if {![string match {DLL*} [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
}

write_verilog $::env(MCR_NETLIST)
