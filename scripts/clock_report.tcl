# Sourced in a session that holds the layout, its constraints and its parasitics. Latency is taken midway between
# the early and late arrival of the rising edge, as the port budgets take it. The report goes to the file named by
# ::clock_report_file, or to the log.

set clock_name clk
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {WC BC}}]
set out stdout
if {[info exists ::clock_report_file]} {
  set out [open $::clock_report_file w]
}

proc arrival_at {pin corner clock_name} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2.0}]
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

foreach corner $corners {
  puts $out "corner $corner"

  # registers
  set latencies {}
  foreach pin $registers {
    set latency [arrival_at $pin $corner $clock_name]
    if {$latency eq ""} continue
    if {![llength $latencies] || $latency < $earliest} {
      set earliest $latency
      set early_pin [get_full_name $pin]
    }
    if {![llength $latencies] || $latency > $latest} {
      set latest $latency
      set late_pin [get_full_name $pin]
    }
    lappend latencies $latency
  }
  if {![llength $latencies]} {
    puts $out "  registers: none clocked by $clock_name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "  registers %d" [llength $latencies]]
  puts $out [format "  insertion min %.1f mean %.1f max %.1f ps" $earliest $mean $latest]
  puts $out [format "  skew %.1f ps (earliest %s, latest %s)" [expr {$latest - $earliest}] $early_pin $late_pin]
  puts $out [format "  most off the mean %.1f ps" [expr {max($latest - $mean, $mean - $earliest)}]]

  # srams and blocks
  foreach pin $macros {
    set latency [arrival_at $pin $corner $clock_name]
    if {$latency eq ""} {
      puts $out "  [get_full_name $pin] not clocked by $clock_name"
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $out [format "  %-50s %-20s %7.1f ps, %+6.1f from the register mean" [get_full_name $pin] $master $latency [expr {$latency - $mean}]]
  }

  # blocks' own insertion included, rising edge
  with_output_to_variable text { report_clock_latency -clock $clock_name -scenes $corner -include_internal_latency -digits 1 }
  foreach line [split $text "\n"] {
    if {[string match fall* [string trim $line]]} break
    if {[regexp {latency|skew} $line]} { puts $out "  with insertion inside blocks: [string trim $line]" }
  }
}

if {$out ne "stdout"} {
  close $out
}
