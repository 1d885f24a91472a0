# xdec scan shift mode

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select the test clock and shift
# Every clock mux passes scan_clk while scan_mode is high, so every domain shifts on it,
# and scan_en holds the clock gates open and the scan flops on their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros further
# The macros have a typical view only, so their delays carry 10% either way.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Every port against the mean scan_clk arrival
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_cfg_n}]
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(scan_clk|rst_.*_n)$} [get_name $port]]} { lappend timed_inputs $port }
}
set_input_delay {*}$scan_outside -max 5000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Bound the asynchronous resets
# The resets still reach the reset synchronizers, which scan_mode holds inactive at their
# outputs. Each is held to one core cycle, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound the transmit lane selects
# The lane muxes take their selects from the core_clk pin ahead of its clock mux, so in shift
# mode core_clk reaches the transmit pins as data. The pins are not observed in shift mode and
# core_clk only moves each lane between its two held halves, so the paths are held to one core
# cycle and hold is not checked.
set transmit_ports [get_ports {tx_fwd_clk tx_valid tx_data*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_clk] -to $transmit_ports
set_false_path -hold -from [get_ports core_clk] -to $transmit_ports
