# Lane partition constraints, shared by its modes
# ::sdc_mode picks the mode: func, shift, flow (the layout flow, scan inputs left free so that shift
# paths get hold repair) or abstract (flow without driving cells, for the timing views).

if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}

# Clock
set clock_period [expr {$::sdc_mode eq "shift" ? 40.0 : 8.316}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode
if {$::sdc_mode eq "func"} {
    # Functional mode holds scan shift and test logic off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$::sdc_mode eq "shift"} {
    # Scan shift mode shifts the chains and holds the clock gates open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
if {$::sdc_mode ne "abstract"} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every port but the lanes and the scan and test pins joins a register of the top to a register
# beside the pin in here. Setup leaves 8.316 - 0.25 = 8.07 ns between the two clock edges, which we
# split in half: the top and the partition each get about 4.0 ns. The external delay of 4.0 ns is
# the top's share, counted from the mean clock arrival at the port registers, so each side keeps
# its own insertion delay out of it. The lanes come from the deserializers at the top's pins and
# keep the top's 3.3 ns budget. The scan and test pins come straight from the top's pins too, and
# take the same 4.0 ns as the others. The hand-off SDCs name the pin that at_mean_arrival picks in
# place of the next two lines, so the call stays on a line of its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 4.0
set lane_budget 3.3

set lanes [get_ports lane_data*]
set_input_delay {*}$outside -max $lane_budget $lanes
set_input_delay {*}$outside -min 0.0 $lanes

# rst_n is the top's synchronized reset, so its release is timed as recovery and removal.
set from_top [get_ports {rst_n lane_enable* align_restart deskew_arm deskew_set crossing_strobe scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $top_share $from_top
set_input_delay {*}$outside -min 0.0 $from_top

set to_top [all_outputs]
set_output_delay {*}$outside -max $top_share $to_top
set_output_delay {*}$outside -min 0.0 $to_top
