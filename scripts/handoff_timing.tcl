# result line: level, mode, corner, setup WNS, hold WNS (ps)

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hand-off timing: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "hand-off timing: FAIL missing input $path"
        exit 1
    }
    return $path
}

# Warnings of the reader, the linker and the constraints are counted, because a cell, pin or net that is not
# found is only a warning there.
proc counted {label script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        puts "hand-off timing: FAIL $label: $message"
        exit 1
    }
    set problems [regexp -all -line -inline {^(?:Warning|Error).*not found.*$} $text]
    if {$problems ne ""} {
        puts "hand-off timing: FAIL $label: [llength $problems] names not found"
        exit 1
    }
}

set handoff [required MCR_HANDOFF]
set level [required MCR_HANDOFF_LEVEL]
set modes [required MCR_HANDOFF_MODES]
set corner [required MCR_HANDOFF_CORNER]
set result [required MCR_HANDOFF_RESULT]
file delete -force $result
set views $handoff/$level

# libraries
# The kit's cells and macros come from the platform. A level that places hardened blocks links their Liberty
# from the hand-off, as integration will. A session reads one corner. With both, the timer maps the second
# corner's cells onto the first one's and could not map some arcs of the kit's XOR, XNOR and half adder cells,
# which differ between SS and FF (warning 1111).
set libraries [required MCR_HANDOFF_LIBS]
if {[info exists ::env(MCR_HANDOFF_BLOCKS)]} {
    foreach block $::env(MCR_HANDOFF_BLOCKS) {
        lappend libraries $handoff/$block/${block}_$corner.lib
    }
}
foreach lib $libraries {
    read_liberty [require_file $lib]
}

# netlist
# Inputs are found before the reader runs, since a message printed while its output is captured is lost on exit.
set netlist [require_file $views/$level.v]
counted "netlist" {
    read_verilog $netlist
    set linked [link_design $level]
}
if {!$linked} {
    puts "hand-off timing: FAIL $level did not link"
    exit 1
}
set unlinked {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    }
}
if {$unlinked ne ""} {
    puts "hand-off timing: FAIL [llength $unlinked] cells without a timing view, first [lindex $unlinked 0]"
    exit 1
}

# parasitics
set spef [require_file $views/${level}_$corner.spef]
counted "parasitics" {
    read_spef -name $corner $spef
}

# constraints and scenes
# Every mode is read before the first scene is defined. Scenes defined between two modes' constraints took
# no paths in the later modes.
foreach mode $modes {
    set sdc [require_file $views/${level}_$mode.sdc]
    counted "constraints $mode" {
        read_sdc -mode $mode $sdc
    }
}
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries -spef $corner
}

# annotation
# A driver whose net has no load needs no parasitics. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -name $corner -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $text]} {
    puts "hand-off timing: FAIL no annotation report"
    exit 1
}
set unannotated 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net eq "" || $loads ne ""} {
        incr unannotated
        if {$unannotated <= 10} {
            puts "unannotated: $name"
        }
    }
}
if {$unannotated > 0} {
    puts "hand-off timing: FAIL $unannotated loaded nets without parasitics at $corner"
    exit 1
}

# slack
# A scene with no timed path, or with a negative slack, fails.
set failed 0
set stream [open $result w]
foreach mode $modes {
    set values {}
    foreach kind {max min} {
        set worst [sta::worst_slack -$kind -scene $mode]
        if {$worst > 1e29 || $worst < 0} {
            puts "hand-off timing: FAIL $mode $corner $kind slack $worst"
            set failed 1
        }
        lappend values [format %.1f $worst]
    }
    puts $stream [list $level $mode $corner {*}$values]
}
close $stream

puts "worst paths of func"
report_checks -scenes func -path_delay min_max -digits 1
exit $failed
