set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
if {$mode ni {func shift bist flow}} {
    error "SIGNOFF_MODE is func, shift, bist or flow, not $mode"
}

# clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# test controls
# Shift holds the scan enable and the test mode high, and the at-speed modes hold both low. The flow holds only
# test_mode and times scan_en like a data input, so that placement and tree repair see the shift paths too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The BIST state is left free in bist mode. The BIST multiplexers sit in front of every register file in both
# modes, so holding it would only hide the decoding paths, which are timed at the same speed in func.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# A top register drives each input across at most about 100 um of channel, about 250 ps at SS for its
# clock-to-output, two repeaters and the wire, so 40% of the period is kept outside. The remaining 570 ps cover
# the engine's input buffer and any handshake gates ahead of its port register, and outputs are split alike.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]
set inputs [get_ports {rst_core_n win_valid win_data[*] win_last cmt_ready cfg_* bist_mode bist_clear bist_read bist_write
    bist_addr[*] bist_pattern scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan enable in the flow
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
