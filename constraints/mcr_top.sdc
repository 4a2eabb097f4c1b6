# sign-off names the mode; the flow and synthesis time both at-speed modes at once
set mcr_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mcr_mode $::env(SIGNOFF_MODE)
}
set scan_mode [expr {$mcr_mode in {scan scan_shift scan_capture}}]

# clocks
set clk_period [expr {$scan_mode ? 10000.0 : 1176.0}]
set tck_period 20000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The flow times func and mbist together at 850 MHz. The scan modes run at 10 ns, where setup is no concern, so
# their hold is repaired after the clock tree in a pass of its own, in a flow mode (scan) that leaves scan_en
# free. The timer then keeps both the shift and the capture arcs of every scan flop, and the clock gates pass
# the clock, which a held test enable would stop.
if {$mcr_mode in {flow func mbist}} {
    # functional use holds test_mode low, so the reset synchronizer is in the path
    set_case_analysis 0 [get_ports test_mode]
    # functional use holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
}
# The collars' select is left free in func, since the BIST sequencer raises it at s + 64 and lowers it at
# s + 2,660 of every run during functional use, so its register-to-register paths are timed at speed. mbist
# holds it high to time the collars' paths while they own the macros.
if {$mcr_mode eq "mbist"} {
    set_case_analysis 1 [get_pins u_partition*/bist_mode]
}
if {$scan_mode} {
    # test_mode is high for a whole scan session, which bypasses the reset synchronizer
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is high through shift. In capture it is left free: it falls after the last shift edge and must
    # settle at every scan flop's SE and every clock gate's test enable before the capture edge, so its paths are
    # timed from its port budget below, as in the flow's scan mode, where they also get hold repair.
    if {$mcr_mode eq "scan_shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
    # the tester holds the TAP in reset during scan, since its flops are not on a chain
    set_case_analysis 0 [get_ports trst_n]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The flow repairs slew to 300 ps, 20 ps inside the library's limit that sign-off checks, because sign-off's
# extraction read two routed nets of r28 up to 8 ps slower than the routed repair's own did.
if {!($mcr_mode in {func mbist scan_shift scan_capture})} {
    set_max_transition 300 [current_design]
}

# port budgets
# They count from the register nearest the mean clock arrival at the top's own registers, since sign-off reads the
# top with the partitions as hardened blocks. A flat read of the whole unit would take the partitions' registers
# into that mean, so the own flat timing check names the top's register in mcr_port_reference, found as sign-off
# finds it (scripts/flat_timing.tcl). tck reaches no partition register.
source /opt/signoff/sdc.tcl
if {[info exists ::mcr_port_reference]} {
    set clk_at [list -clock clk -reference_pin [get_pins $::mcr_port_reference]]
} else {
    set clk_at [at_mean_arrival clk]
}
set tck_at [at_mean_arrival tck]

# egress
set egress_in [get_ports -filter "direction == input" egress*]
set egress_out [get_ports -filter "direction == output" egress*]
set_input_delay {*}$clk_at -max [expr {0.65 * $clk_period}] $egress_in
set_input_delay {*}$clk_at -min 0 $egress_in
set_output_delay {*}$clk_at -max [expr {0.65 * $clk_period}] $egress_out
set_output_delay {*}$clk_at -min 0 $egress_out

# ingress
set ingress_in [get_ports -filter "direction == input" ingress*]
set ingress_out [get_ports -filter "direction == output" ingress*]
set_input_delay {*}$clk_at -max [expr {0.45 * $clk_period}] $ingress_in
set_input_delay {*}$clk_at -min 0 $ingress_in
set_output_delay {*}$clk_at -max [expr {0.45 * $clk_period}] $ingress_out
set_output_delay {*}$clk_at -min 0 $ingress_out

# ahb-lite
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$clk_at -max [expr {0.5 * $clk_period}] $ahb_in
set_input_delay {*}$clk_at -min 0 $ahb_in
set_output_delay {*}$clk_at -max [expr {0.5 * $clk_period}] $ahb_out
set_output_delay {*}$clk_at -min 0 $ahb_out

# tap
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_en}]
set_input_delay {*}$tck_at -max [expr {0.4 * $tck_period}] $tap_in
set_input_delay {*}$tck_at -min 0 $tap_in
set_output_delay {*}$tck_at -max [expr {0.4 * $tck_period}] $tap_out
set_output_delay {*}$tck_at -min 0 $tap_out

# scan
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$clk_at -max [expr {0.5 * $clk_period}] $scan_in
set_input_delay {*}$clk_at -min 0 $scan_in
set_output_delay {*}$clk_at -max [expr {0.5 * $clk_period}] $scan_out
set_output_delay {*}$clk_at -min 0 $scan_out
# scan_en has its budget in every mode: in the scan modes at the 10 ns scan period, where capture times its
# fall into every SE and clock gate, and at 850 MHz, where case analysis holds it low.
set_input_delay {*}$clk_at -max [expr {0.5 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
if {!$scan_mode} {
    # scan_in is held low and scan_out ignored outside the scan modes, which time both at 10 ns. Setup is cut at
    # 850 MHz and hold is kept, so that the repair after the clock tree still covers them.
    set_false_path -setup -from $scan_in
    set_false_path -setup -to $scan_out
}

# resets
# In the scan modes test_mode bypasses the synchronizer, so rst_n is a clk input that reaches ahb_hreadyout in the
# same cycle. 30% leaves that path 20% of the period beside the AHB-Lite output budget. test_mode has no delay,
# as a static input.
if {$scan_mode} {
    set_input_delay {*}$clk_at -max [expr {0.3 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$clk_at -min 0 [get_ports rst_n]
    # test_mode selects rst_n past both of its synchronizers, on clk and in the TAP on tck, whose flops then drive
    # nothing. The clk synchronizer's recovery and removal against rst_n are not timed in the scan modes; the TAP's
    # is a crossing into tck and keeps the bound of every clk to tck path below.
    set_false_path -from [get_ports rst_n] -to [get_cells {u_reset_sync.stage1* u_reset_sync.stage2*}]
} else {
    # rst_n is asynchronous and enters only its reset synchronizers, on clk and in the TAP on tck, so it is bounded to
    # one clk period and has no hold check
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
if {!$scan_mode} {
    # trst_n is asynchronous and enters only the tck reset synchronizer, so it is bounded to one tck period and has no hold check
    set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
    set_false_path -hold -from [get_ports trst_n]
}

# tck to clk
# clk and tck are asynchronous. The start request and the returned status toggle go through synchronizers, so each
# path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# clk to tck
# The status toggle and done enter synchronizers. The status word is loaded two tck edges after its toggle reaches
# the first stage and is held until the TAP returns the toggle, and the result words are qualified by the
# synchronized done and held for 64 clk cycles after it falls at a start. One clk period on every path keeps the
# word and the result bits within 1.2 ns of their toggle or done, far inside those margins, and there is no hold
# check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
