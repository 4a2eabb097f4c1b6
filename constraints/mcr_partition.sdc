# sign-off names the mode; the flow and synthesis time both at-speed modes at once
set mcr_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mcr_mode $::env(SIGNOFF_MODE)
}
set scan_mode [expr {$mcr_mode in {scan scan_shift scan_capture}}]

# clock
set clk_period [expr {$scan_mode ? 10000.0 : 1176.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# The flow times func and mbist together at 850 MHz. The scan modes run at 10 ns, where setup is no concern, so
# their hold is repaired after the clock tree in a pass of its own, in a flow mode (scan) that leaves scan_en
# free. The timer then keeps both the shift and the capture arcs of every scan flop, and the clock gates pass
# the clock, which a held test enable would stop. A timing view serves every mode of the top, so it is written
# with no input held and every arc kept.
set timing_view [expr {$mcr_mode eq "flow" && [info exists ::env(MCR_VIEW)]}]
if {$mcr_mode in {flow func mbist} && !$timing_view} {
    # functional use holds test_mode low
    set_case_analysis 0 [get_ports test_mode]
    # functional use holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
}
# The collars' select is left free in func, since the BIST sequencer raises it at s + 64 and lowers it at
# s + 2,660 of every run during functional use, so its register-to-register paths are timed at speed. mbist
# holds it high to time the collars' paths while they own the macros.
if {$mcr_mode eq "mbist"} {
    set_case_analysis 1 [get_ports bist_mode]
}
if {$scan_mode} {
    # test_mode is high for a whole scan session
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is high through shift. In capture it is left free: it falls after the last shift edge and must
    # settle at every scan flop's SE and every clock gate's test enable before the capture edge, so its paths are
    # timed from its port budget below, as in the flow's scan mode, where they also get hold repair.
    if {$mcr_mode eq "scan_shift"} {
        set_case_analysis 1 [get_ports scan_en]
    }
}

# drivers and loads
# The top drives every pin through a repeater of the spine and loads every output with the pin of the next one
# and a short stretch of wire. Timing views are written without the drivers, which would count into every arc.
if {![info exists ::env(MCR_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival and follow the top's floorplan at the slow corner. A top register
# gives its output about 90 ps after the clock, and buffered M6 or M7 wire costs about 50 ps for every 100 um.
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# ingress
# The link takes 45% outside the top, and the wire from the south edge to the pins on the spine edge is up to
# 155 um over the north row, so the beats arrive at 60% and the credit must leave by 40%.
set ingress_in [get_ports {ingress_valid ingress_first ingress_data*}]
set_input_delay {*}$clk_at -max [expr {0.60 * $clk_period}] $ingress_in
set_input_delay {*}$clk_at -min 0 $ingress_in
set_output_delay {*}$clk_at -max [expr {0.60 * $clk_period}] [get_ports ingress_credit]
set_output_delay {*}$clk_at -min 0 [get_ports ingress_credit]

# arbiter
# The arbiter sits in the spine within 200 um of every partition. A request needs 60% there for the wire and
# the rotating grant. grant comes from a register and is registered at the pin. free_mask is used in the
# class-select loop in the cycle it arrives, so its arbiter register must stand close enough to deliver it
# by 20%.
set request_out [get_ports {request_valid request_mask* claim_valid claim_mask*}]
set_output_delay {*}$clk_at -max [expr {0.60 * $clk_period}] $request_out
set_output_delay {*}$clk_at -min 0 $request_out
set_input_delay {*}$clk_at -max [expr {0.40 * $clk_period}] [get_ports grant]
set_input_delay {*}$clk_at -min 0 [get_ports grant]
set_input_delay {*}$clk_at -max [expr {0.20 * $clk_period}] [get_ports free_mask*]
set_input_delay {*}$clk_at -min 0 [get_ports free_mask*]

# read-out
# The beats need 55% for up to 200 um to the crossbar, its one-hot select and the output register. readout_ready
# starts at the registered ready in the north egress strip, crosses 150 um to the spine, passes the AND over
# the owned outputs and runs up to 200 um along the spine, so it arrives at 35% and is used in that cycle.
set readout_out [get_ports {readout_valid readout_first readout_data*}]
set_output_delay {*}$clk_at -max [expr {0.55 * $clk_period}] $readout_out
set_output_delay {*}$clk_at -min 0 $readout_out
set_input_delay {*}$clk_at -max [expr {0.35 * $clk_period}] [get_ports readout_ready]
set_input_delay {*}$clk_at -min 0 [get_ports readout_ready]

# configuration and bist buses
# Both buses are pipelined along the spine and every input is registered at the pin. A stage can be up to
# 450 um away at the west end, which leaves 40% for the inputs and 50% for the outputs.
set bus_in [get_ports {config_valid config_write config_addr* config_wdata* bist_drop bist_mode bist_clear bist_valid bist_write bist_addr* bist_data*}]
set bus_out [get_ports {config_done config_rdata* bist_empty bist_fail*}]
set_input_delay {*}$clk_at -max [expr {0.40 * $clk_period}] $bus_in
set_input_delay {*}$clk_at -min 0 $bus_in
set_output_delay {*}$clk_at -max [expr {0.50 * $clk_period}] $bus_out
set_output_delay {*}$clk_at -min 0 $bus_out

# reset
# rst_n is synchronous here. It comes from the register of this partition in the top and is registered at the pin.
set_input_delay {*}$clk_at -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_at -min 0 [get_ports rst_n]

# scan
# The scan port buffers stand in the east strip, up to 450 um away, so scan_in, scan_out and scan_en get 50%.
set_input_delay {*}$clk_at -max [expr {0.50 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$clk_at -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_at -max [expr {0.50 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0 [get_ports scan_out*]
# scan_en has its budget in every mode: in the scan modes at the 10 ns scan period, where capture times its
# fall into every SE and clock gate, and at 850 MHz, where case analysis holds it low.
set_input_delay {*}$clk_at -max [expr {0.50 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
if {!$scan_mode && !$timing_view} {
    # scan_in is held low and scan_out ignored outside the scan modes, which time both at 10 ns. Setup is cut at
    # 850 MHz and hold is kept, so that the repair after the clock tree still covers them.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram views are typical only, so the macros carry twice the derate
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
