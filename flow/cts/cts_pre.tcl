# clock wires on M5
# The platform prices clock wire at 51 ohm/um, close to M2. The tree is routed on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5

# srams off the tree
# The tree builder balances macros on a tree of their own, which clocked the SRAMs well before their registers.
# Their clock pins are taken off here and go back beside the nearest register leaf once the tree stands.
set ::mcr_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set is_sram 0
  foreach pattern $::env(SRAM_MASTERS) {
    if {[string match $pattern $master]} { set is_sram 1 }
  }
  if {!$is_sram} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    lappend ::mcr_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $::mcr_sram_clock_pins]"
