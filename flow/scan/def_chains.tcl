# The database has no call that makes scan chains, so the chains are written into the DEF
# from the chain definitions, each as one ordered list. Each chain gets a partition of its own,
# because the DEF reader of the open tools stops on a chain without one.
proc scan_chains_to_def {chains_file def_file} {
  set stream [open $chains_file]
  set chains {}
  set members {}
  while {[gets $stream line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      chain {
        set start [lindex $words 3]
        set stop [lindex $words 5]
        set members {}
      }
      flop {
        lappend members "[string map {[ \\[ ] \\]} [lindex $words 1]] ( IN SI ) ( OUT QN )"
      }
      lockup {
        lappend members "[lindex $words 1] ( IN D ) ( OUT Q )"
      }
      end {
        lappend chains [list $start $stop $members]
      }
    }
  }
  close $stream

  set section [list "SCANCHAINS [llength $chains] ;"]
  set index 0
  foreach chain $chains {
    lassign $chain start stop members
    lappend section "    - chain$index" "      + PARTITION chain$index" "      + START PIN $start" "      + ORDERED"
    foreach member $members {
      lappend section "        $member"
    }
    lappend section "      + STOP PIN $stop ;"
    incr index
  }
  lappend section "END SCANCHAINS"

  set stream [open $def_file]
  set text [read $stream]
  close $stream
  regsub {\nSCANCHAINS .*?\nEND SCANCHAINS\n} $text "\n" text
  set at [string first "\nEND NETS\n" $text]
  if {$at < 0} {
    error "scan: no NETS section in $def_file"
  }
  set at [expr {$at + [string length "\nEND NETS\n"]}]
  set stream [open $def_file w]
  puts -nonewline $stream [string range $text 0 [expr {$at - 1}]]
  puts $stream [join $section "\n"]
  puts -nonewline $stream [string range $text $at end]
  close $stream
}
