set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {func shift bist flow}} {
    error "SIGNOFF_MODE is func, shift, bist or flow, not $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name clk_core -period [expr {$shift ? 10000 : 1000}] [get_ports clk_core]
create_clock -name clk_in -period [expr {$shift ? 10000 : 4000}] [get_ports clk_in]
create_clock -name tck -period [expr {$shift ? 10000 : 20000}] [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_in]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The window buffer RAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test controls
# Shift holds the scan enable and the reset bypass high, and the at-speed modes hold both low. The flow holds only
# test_mode and times scan_en like a data input, so that placement and tree repair see the shift paths too.
if {$shift} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]

    # The tester holds every reset inactive while it shifts. With the bypass on, a reset pin would otherwise
    # reach s_axis_tready and the reset logic through gates alone.
    set_case_analysis 1 [get_ports {rst_in_n rst_core_n trst_n}]
} elseif {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The BIST state is left free in bist mode. The BIST multiplexers at every RAM and the parser's stop are timed
# at the same speed in func, so holding the state would only hide the decoding paths.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}[at_mean_arrival clk_in] -max 2000 $stream_in
set_input_delay {*}[at_mean_arrival clk_in] -min 0 $stream_in
set_output_delay {*}[at_mean_arrival clk_in] -max 2000 [get_ports s_axis_tready]
set_output_delay {*}[at_mean_arrival clk_in] -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}[at_mean_arrival clk_core] -max 400 $stream_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $stream_out
set_input_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports m_axis_tready]

# TAP
# IEEE 1149.1 launches tdo on the falling edge of tck and the tester strobes it on a falling edge, so its budget
# counts from the falling edge. Against the next rising edge a 10 ns budget would leave no time at 50 MHz.
set tap_budget [expr {$shift ? 4000 : 10000}]
set_input_delay {*}[at_mean_arrival tck] -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports {tms tdi}]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0 [get_ports tdo]

# scan
# Chains 0 to 7 shift on clk_core, chain 8 on clk_in and chain 9 on tck. Each side of the tester gets 40% of
# the period.
foreach {clock first last} {clk_core 0 7 clk_in 8 8 tck 9 9} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    for {set bit $first} {$bit <= $last} {incr bit} {
        set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports scan_in[$bit]]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in[$bit]]
        set_output_delay {*}[at_mean_arrival $clock] -max $budget [get_ports scan_out[$bit]]
        set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out[$bit]]
    }
}

# scan enable in the flow
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival clk_core] -max 400 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
}

# reset inputs
# Each reset is synchronized in its own domain, and trst_n also clears the TAP state asynchronously. A bound of
# one core period keeps the first stages and the TAP recovery timed, and their hold is cut because the pins are
# asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_in_n rst_core_n trst_n}]
set_false_path -hold -from [get_ports {rst_in_n rst_core_n trst_n}]

# clock domain crossings
# The FIFO pointers cross in Gray code through two-stage synchronizers, and the FIFO words are read only once the
# synchronized write pointer covers them. The bound of one core period keeps the pointer bits within a cycle of
# each other and the words settled before they are read. Hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_in] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# The BIST request and acknowledge are levels through two-stage synchronizers, and the status flags are held
# once done is raised, so one core period bounds their skew. Hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
