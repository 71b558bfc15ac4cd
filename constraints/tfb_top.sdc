# Top-level constraints, shared by its modes
# ::sdc_mode picks the mode: func, shift, flow (the layout flow, scan inputs left free so that shift
# paths get hold repair) or abstract (flow without driving cells, for the timing views).

if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
set shift [expr {$::sdc_mode eq "shift"}]

# Clocks
# clk and sc_clk come from separate oscillators. Scan shift runs both at 25 MHz.
create_clock -name clk -period [expr {$shift ? 40.0 : 8.316}] [get_ports clk]
create_clock -name sc_clk -period [expr {$shift ? 40.0 : 100.0}] [get_ports sc_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk sc_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk sc_clk}]

# Mode
if {$::sdc_mode eq "func"} {
    # Functional mode holds scan shift and test logic off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    # Scan shift mode shifts the chains and holds the clock gates open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
if {$::sdc_mode ne "abstract"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM views ask for 0.04 ns on address and mask pins, which no cell can drive. The flow reads a
# copy of the view without that limit, and this design-wide limit holds those pins instead.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its delays get 10% either way.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Port budgets
# Budgets count from the mean clock arrival at the port registers. The hand-off SDCs name the pins
# that at_mean_arrival picks in place of these lines, so each call stays on a line of its own.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set slow [at_mean_arrival sc_clk]

set lanes [get_ports lane_data*]
set_input_delay {*}$main -max 3.3 $lanes
set_input_delay {*}$main -min 0.0 $lanes

# In shift the fast commands and the register port only hold their value, so they get the tester's
# 4.0 ns, as the scan and reset pins do.
set fast_budget [expr {$shift ? 4.0 : 4.2}]
set register_budget [expr {$shift ? 4.0 : 50.0}]

set fast_commands [get_ports fast_*]
set_input_delay {*}$main -max $fast_budget $fast_commands
set_input_delay {*}$main -min 0.0 $fast_commands

set links [get_ports link_data*]
set_output_delay {*}$main -max 3.7 $links
set_output_delay {*}$main -min 0.0 $links

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$slow -max $register_budget $register_inputs
set_input_delay {*}$slow -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_error reg_rdata*}]
set_output_delay {*}$slow -max $register_budget $register_outputs
set_output_delay {*}$slow -min 0.0 $register_outputs

# Scan ports
# Chains 0 to 22 run on clk and chain 23 on sc_clk. In shift the tester gets 4.0 ns, as the top
# does at the partition ports, which is small against the 40 ns shift period. In function the scan
# pins only hold their chip-level value while scan_en is 0, so they get 1.0 ns: a partition's chain
# runs from a north pin to the south partition, and 4.0 ns at both ends leaves nothing for that wire.
set scan_budget [expr {$shift ? 4.0 : 1.0}]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend main_scan_in "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
}
set main_test [get_ports [concat $main_scan_in scan_en test_mode]]
set_input_delay {*}$main -max $scan_budget $main_test
set_input_delay {*}$main -min 0.0 $main_test
set_input_delay {*}$slow -max $scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$slow -min 0.0 [get_ports {scan_in[23]}]

set_output_delay {*}$main -max $scan_budget [get_ports $main_scan_out]
set_output_delay {*}$main -min 0.0 [get_ports $main_scan_out]
set_output_delay {*}$slow -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$slow -min 0.0 [get_ports {scan_out[23]}]

# Resets
# In function rst_n and sc_rst_n are asynchronous and reach only the reset synchronizers, which
# assert at once and release on their own clock. Their delay of 0 only gives the ports a clock.
# The bound, which ends at registers, keeps the wire to the synchronizers short, and hold
# (removal) has no meaning for an asynchronous input. In shift the bypasses give the pins to every
# reset, and the tester drives them as it drives the other ports, within 4.0 ns and hold timed.
if {$shift} {
    set_input_delay {*}$main -max 4.0 [get_ports rst_n]
    set_input_delay {*}$main -min 0.0 [get_ports rst_n]
    set_input_delay {*}$slow -max 4.0 [get_ports sc_rst_n]
    set_input_delay {*}$slow -min 0.0 [get_ports sc_rst_n]
} elseif {$::sdc_mode eq "func"} {
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock sc_clk 0.0 [get_ports sc_rst_n]
    set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n sc_rst_n}] -to [all_registers]
    set_false_path -hold -from [get_ports {rst_n sc_rst_n}]
} else {
    # The flow leaves test_mode free, so the bypasses carry the pins to every reset. They are timed
    # as in shift, from the mean arrival with hold timed, so that the repair pads the short ways
    # from the pins, and the bound is the shift period less the tester's 4.0 ns. A max delay without
    # the mean arrival also stood for the min and asked 3.4 ns of hold at every reset pin (run T8).
    # With the mean arrival the function's 4.0 ns bound would count the clock latency, so that
    # bound is left to sign-off (1.85 ns of slack in run T8).
    set_input_delay {*}$main 0.0 [get_ports rst_n]
    set_input_delay {*}$slow 0.0 [get_ports sc_rst_n]
    set_max_delay -ignore_clock_latency 36.0 -from [get_ports {rst_n sc_rst_n}] -to [all_registers]

    # test_mode is static in both modes, where sign-off holds it by case analysis. Timed at the
    # function's period, its way to the bypasses of the far resets missed by 2.1 ns (run T8).
    set_false_path -from [get_ports test_mode]

    # scan_en reaches the scan enables of the sc_clk registers as a crossing. It is static in
    # function, where sign-off holds it by case analysis, and in shift it meets the 40 ns crossing
    # bound 4.0 ns after the mean arrival, so the flow bounds it there as it bounds the reset pins.
    # Under the function's 8.0 ns bound, counted from the mean arrival, it missed by 0.55 ns at the
    # register port (run T17), and the ECO's rounds, judged against that path, kept one that put a
    # reset pin on a 2.8 mm detour.
    set_max_delay -ignore_clock_latency 36.0 -from [get_ports scan_en] -to [get_clocks sc_clk]
}

# Clock-domain crossings
# Every crossing between clk and sc_clk passes a synchronizer or a word held stable by a toggle
# handshake. The bound keeps each word's bits within one clk period of each other, so the word has
# settled before its synchronized toggle is seen; hold has no meaning between unrelated clocks.
# In shift, where clk runs at 40 ns, the bound is that period. Nothing crosses there, as every
# flop takes its scan input, but the reset pins' way through the bypass into the other domain's
# synchronizer starts 4.0 ns after the mean clock arrival and would not fit in 8.0 ns.
set crossing_bound [expr {$shift ? 40.0 : 8.0}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks sc_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks sc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks clk]
