# xdec functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Receive forwarded clocks
create_clock -name rx_fwd_clk0 -period 1000 [get_ports rx_fwd_clk0]
create_clock -name rx_fwd_clk1 -period 1000 [get_ports rx_fwd_clk1]

# Transmit forwarded clock
# The forwarded clock is a transmit lane whose state flops turn at every edge, so its latency
# runs through the clock tree, the lane's state flop and its lane driver, like a data lane's.
create_generated_clock -name tx_fwd_clk -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fwd_clk]

# Control clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select the functional clocks and hold scan off
# The clock muxes pass the functional clocks and the clock gates follow their enables only
# while scan_mode and scan_en are low, which is the whole of functional mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the scan inputs low
# Each scan input feeds only the scan input of the first flop of its chain, which scan_en
# leaves unselected, so in functional mode the pins are held low and carry no path.
set_case_analysis 0 [get_ports scan_in*]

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

# Receive cluster inputs at the pins
# Each lane holds its eye for 110 ps on either side of every forwarded-clock edge, so it
# changes between 110 and 390 ps after the edge that launched it.
foreach cluster {0 1} {
    set lanes [get_ports [list rx${cluster}_valid rx${cluster}_data*]]
    set_input_delay -clock rx_fwd_clk$cluster -max 390 $lanes
    set_input_delay -clock rx_fwd_clk$cluster -min 110 $lanes
    set_input_delay -clock rx_fwd_clk$cluster -clock_fall -max 390 -add_delay $lanes
    set_input_delay -clock rx_fwd_clk$cluster -clock_fall -min 110 -add_delay $lanes
}

# Transmit outputs at the pins
# Each lane must switch within 40 ps of its forwarded-clock edge, so it may arrive up to
# 40 ps after the edge (a negative maximum) and no earlier than 40 ps before it (a
# positive minimum).
set transmit_ports [get_ports {tx_valid tx_data*}]
set_output_delay -clock tx_fwd_clk -max -40 $transmit_ports
set_output_delay -clock tx_fwd_clk -min 40 $transmit_ports
set_output_delay -clock tx_fwd_clk -clock_fall -max -40 -add_delay $transmit_ports
set_output_delay -clock tx_fwd_clk -clock_fall -min 40 -add_delay $transmit_ports

# Compare each transmit lane with the forwarded clock on the same edge
# Data and forwarded clock leave their state flops on the same core_clk edge, so the lane is
# checked against the edge that launches it (setup) and that edge alone (hold), which gives
# the window of 40 ps on either side. The testbench asserts in every cycle that each frame half is on
# the pins in the phase of tx_fwd_clk that the same edge opens, which is the pairing assumed here.
set_multicycle_path 0 -setup -to $transmit_ports
set_multicycle_path -1 -hold -to $transmit_ports

# Pair each transmit edge with the forwarded-clock edge that leaves beside it
# A lane switches on both core_clk edges, each from the state flop of that edge, which also
# switches the forwarded clock. The output delay of the other edge would pair a rising launch with a
# falling forwarded-clock edge half a cycle away, which no lane ever sees.
set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd_clk]
set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd_clk]

# Root-port channels against the mean core_clk arrival
set core_outside [at_mean_arrival core_clk]
set root_inputs [get_ports {rp*_hdr_credit rp*_data_credit rp*_snp_valid rp*_snp[*]}]
set root_outputs [get_ports {rp*_hdr_valid rp*_hdr[*] rp*_data_valid rp*_data[*] rp*_snp_credit}]
set_input_delay {*}$core_outside -max 650 $root_inputs
set_input_delay {*}$core_outside -min 0 $root_inputs
set_output_delay {*}$core_outside -max 650 $root_outputs
set_output_delay {*}$core_outside -min 0 $root_outputs

# Control port against the mean cfg_clk arrival
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Bound the receive FIFO crossings
# Write and read pointers cross in Gray code through two-flop synchronizers, and the
# entries are read only once the synchronized pointer covers them. Each crossing is held
# to one core cycle so that a pointer never skews by a whole cycle, and hold is not
# checked between the unrelated clocks.
foreach cluster {0 1} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fwd_clk$cluster] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_fwd_clk$cluster] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk$cluster]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk$cluster]
}

# Bound the control handshake crossings
# The registered request and acknowledge cross through two-flop synchronizers, and the
# registered write, address, write data and read data are held stable by the handshake
# while the other side samples them. Each path is held to one core cycle, and hold is not
# checked between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Bound the asynchronous resets
# Every reset is asserted asynchronously and released through a reset synchronizer in its
# own domain, so the pins carry no clock. Each is held to one core cycle to the
# synchronizers, and hold is not checked.
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_cfg_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
