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

# Every port against the mean scan_clk arrival, on the edge of its registers
# A budget from the rising edge leaves a falling-edge register behind the port half a cycle,
# so each port is timed from the edge of the registers that it feeds or that drive it, found
# by a walk from the data and output pins of each edge's registers.
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_cfg_n}]
set scan_outside [at_mean_arrival scan_clk]
proc ports_among {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            lappend names [get_full_name $pin]
        }
    }
    return [lsort -unique $names]
}
set falling_inputs [ports_among [get_fanin -to [all_registers -fall_clock scan_clk -edge_triggered -data_pins] -startpoints_only -flat]]
set rising_inputs [ports_among [get_fanin -to [all_registers -rise_clock scan_clk -edge_triggered -data_pins] -startpoints_only -flat]]
set falling_outputs [ports_among [get_fanout -from [all_registers -fall_clock scan_clk -edge_triggered -output_pins] -endpoints_only -flat]]
set rise_inputs {}
set fall_inputs {}
set both_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(scan_clk|rst_.*_n)$} $name]} {
        continue
    }
    if {$name ni $falling_inputs} {
        lappend rise_inputs $port
    } elseif {$name in $rising_inputs} {
        lappend both_inputs $port
    } else {
        lappend fall_inputs $port
    }
}
set rise_outputs {}
set fall_outputs {}
set both_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match tx_* $name]} {
        # Each transmit pin is the XNOR of a rising-edge and a falling-edge state flop
        lappend both_outputs $port
    } elseif {$name in $falling_outputs} {
        lappend fall_outputs $port
    } else {
        lappend rise_outputs $port
    }
}
set_input_delay {*}$scan_outside -max 5000 [concat $rise_inputs $both_inputs]
set_input_delay {*}$scan_outside -min 0 [concat $rise_inputs $both_inputs]
set_input_delay {*}$scan_outside -clock_fall -max 5000 -add_delay [concat $fall_inputs $both_inputs]
set_input_delay {*}$scan_outside -clock_fall -min 0 -add_delay [concat $fall_inputs $both_inputs]
set_output_delay {*}$scan_outside -max 5000 $rise_outputs
set_output_delay {*}$scan_outside -min 0 $rise_outputs
set_output_delay {*}$scan_outside -clock_fall -max 5000 $fall_outputs
set_output_delay {*}$scan_outside -clock_fall -min 0 $fall_outputs
set_output_delay {*}$scan_outside -max 5000 $both_outputs
set_output_delay {*}$scan_outside -min 0 $both_outputs
set_output_delay {*}$scan_outside -clock_fall -max 5000 -add_delay $both_outputs
set_output_delay {*}$scan_outside -clock_fall -min 0 -add_delay $both_outputs

# Pair each transmit pin's setup with the state flop of the same edge
# Each transmit pin is the XNOR of a rising-edge and a falling-edge state flop, so it changes
# after both scan_clk edges, each time from the flop of that edge, and a strobe against one
# edge's budget reads the value that edge launched. The setup of a change against the other
# edge's strobe therefore checks nothing that is read. Its hold against that strobe, which
# says that the change comes only after the other edge's value has been read, stays checked.
set transmit_drivers [get_pins *u_lane*.u_drive/Y]
set_false_path -setup -rise_from [get_clocks scan_clk] -through $transmit_drivers -fall_to [get_clocks scan_clk]
set_false_path -setup -fall_from [get_clocks scan_clk] -through $transmit_drivers -rise_to [get_clocks scan_clk]

# Pair each receive lane's budgets with the capture flops of the same edge
# A lane feeds a rising and a falling capture flop, so it is timed from both edges, and a
# budget into the flop of the other edge would leave half a cycle. Neither pair is a real
# path: scan_en holds both flops on their scan inputs in shift mode, so the lane reaches
# no register at all, and in functional mode each flop takes the half that its own edge
# launches. The constraints stop if a lane reaches a register whose scan enable is not held.
foreach port $both_inputs {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == SE"]
        if {$enable eq {} || [sta::pin_sim_logic_value $enable] ne "1"} {
            error "shift.sdc: [get_full_name $port] reaches [get_full_name $pin], whose register does not shift"
        }
    }
}
set_false_path -rise_from [get_clocks scan_clk] -through $both_inputs -fall_to [get_clocks scan_clk]
set_false_path -fall_from [get_clocks scan_clk] -through $both_inputs -rise_to [get_clocks scan_clk]

# Bound the asynchronous resets
# The resets still reach the reset synchronizers, which scan_mode holds inactive at their
# outputs. Each is held to one core cycle, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Hold core_clk in shift
# The tester stops core_clk while scan_clk shifts every domain, so core_clk reaches nothing
# but its clock mux.
set_case_analysis 0 [get_ports core_clk]
