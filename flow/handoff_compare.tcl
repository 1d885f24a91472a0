# Port timing of the block or its timing model
source flow/settings.tcl
source flow/handoff_corners.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set model_lib [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff_dir/xdec_$corner.lib"}]
set output $::env(HANDOFF_OUTPUT)

# Load the routed block with its parasitics and sign-off constraints
# The functional constraints are read as signed off, driving cells and exceptions included,
# and the parasitics are read once more after them, as the hand-off session does.
if {$side eq "block"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $results_dir/6_final.odb
  set spef $handoff_dir/xdec_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef
  set state "$results_dir/6_final.odb with $spef and $sdc_file"
}

# Load the timing model as one instance with the constraints a top level gives it
# The instance's ports join top ports of the same names, so every port sees the same
# driving cell and load as in the block's own constraints. The model's delay arcs are
# nominal and its checks carry the block's derates, so the top derates cell and net delays
# as the block does and leaves the checks alone.
if {$side eq "model"} {
  foreach lib [dict get $corner_libs $corner] {
    if {[string match *INVBUF_RVT* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $model_lib
  set netlist [open $handoff_dir/xdec.v r]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    lappend header $line
  }
  close $netlist
  set header [join $header "\n"]
  if {![regexp {module xdec \(([^)]*)\);} $header -> port_list]} {
    error "compare: no port list in $handoff_dir/xdec.v"
  }
  set port_names [lmap name [split $port_list ","] {string trim $name}]
  set wrapper_file $handoff_dir/compare_top.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module xdec_top ([join $port_names {, }]);"
  foreach line [split $header "\n"] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      puts $wrapper $line
    }
  }
  puts $wrapper "  xdec u_xdec ([join [lmap name $port_names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design xdec_top

  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name rx_fwd_clk0 -period 1000 [get_ports rx_fwd_clk0]
  create_clock -name rx_fwd_clk1 -period 1000 [get_ports rx_fwd_clk1]
  # As in the functional constraints, the forwarded clock is traced through the model's
  # clock-to-output arcs from both core_clk edges, as it is through the block's state flops.
  create_generated_clock -name tx_fwd_clk -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_fwd_clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  foreach cluster {0 1} {
    set lanes [get_ports [list rx${cluster}_valid rx${cluster}_data*]]
    set_input_delay -clock rx_fwd_clk$cluster 0 $lanes
    set_input_delay -clock rx_fwd_clk$cluster -clock_fall 0 -add_delay $lanes
  }
  set transmit_ports [get_ports {tx_valid tx_data*}]
  set_output_delay -clock tx_fwd_clk -max -40 $transmit_ports
  set_output_delay -clock tx_fwd_clk -min 40 $transmit_ports
  set_output_delay -clock tx_fwd_clk -clock_fall -max -40 -add_delay $transmit_ports
  set_output_delay -clock tx_fwd_clk -clock_fall -min 40 -add_delay $transmit_ports
  set_multicycle_path 0 -setup -to $transmit_ports
  set_multicycle_path -1 -hold -to $transmit_ports
  set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks tx_fwd_clk]
  set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks tx_fwd_clk]
  set_input_delay -clock core_clk 0 [get_ports {rp*_hdr_credit rp*_data_credit rp*_snp_valid rp*_snp[*]}]
  set_output_delay -clock core_clk 0 [get_ports {rp*_hdr_valid rp*_hdr[*] rp*_data_valid rp*_data[*] rp*_snp_credit}]
  set_input_delay -clock cfg_clk 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set_output_delay -clock cfg_clk 0 [get_ports {cfg_ack cfg_rdata*}]
  set state "$model_lib as one instance"
}
puts "compare: $side at $corner, $state"

# Port groups and their clocks
set groups [list \
  rx0 rx_fwd_clk0 [get_ports {rx0_valid rx0_data*}] \
  rx1 rx_fwd_clk1 [get_ports {rx1_valid rx1_data*}] \
  tx core_clk [get_ports {tx_valid tx_data*}] \
  rp_in core_clk [get_ports {rp*_hdr_credit rp*_data_credit rp*_snp_valid rp*_snp[*]}] \
  rp_out core_clk [get_ports {rp*_hdr_valid rp*_hdr[*] rp*_data_valid rp*_data[*] rp*_snp_credit}] \
  cfg_in cfg_clk [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] \
  cfg_out cfg_clk [get_ports {cfg_ack cfg_rdata*}]]

# Figures of one path end, in ps, free of the port budgets
# An input's setup figure is its data delay to the flop plus the setup time less the clock's
# delay to the flop, and its hold figure the other way round. An output's figure is its arrival
# from the launching clock edge, and a transmit lane's also the forwarded clock's arrival at
# its own pin, early in the setup check and late in the hold check. Each counts from the port,
# so the input and output delays and the clock arrival they are referred to drop out.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc path_figures {path clock clock_edge} {
  set first [[lindex [$path points] 0] arrival]
  set data [expr {[$path data_arrival_time] - $first}]
  set launch [lindex [$clock waveform] [expr {$clock_edge eq "rise" ? 0 : 1}]]
  return [list [ps $data] [ps [$path margin]] [ps [$path target_clk_delay]] [ps [expr {[$path data_arrival_time] - $launch}]]]
}

# Measure every port of every group
# An input is taken from each data edge into each capture edge, an output from each launching
# edge to each data edge at the pin, and a missing combination is left out.
set rows {}
set count 0
foreach {group clock ports} $groups {
  set clock_object [get_clocks $clock]
  foreach port $ports {
    set name [get_full_name $port]
    foreach analysis {max min} {
      foreach clock_edge {rise fall} {
        foreach data_edge {rise fall} {
          if {[string match *_out $group] || $group eq "tx"} {
            set path [lindex [find_timing_paths -${clock_edge}_from $clock_object -${data_edge}_to $port -path_delay $analysis] 0]
          } else {
            set path [lindex [find_timing_paths -${data_edge}_from $port -${clock_edge}_to $clock_object -path_delay $analysis] 0]
          }
          if {$path eq ""} {
            continue
          }
          lassign [path_figures $path $clock_object $clock_edge] data margin clock_delay arrival
          if {[string match *_out $group]} {
            set figure $arrival
            set kind [expr {$analysis eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
          } elseif {$group eq "tx"} {
            lappend rows [list $group $name [expr {$analysis eq "max" ? "forwarded_clock_early" : "forwarded_clock_late"}] $clock_edge $data_edge [format %.2f $clock_delay]]
            set figure $arrival
            set kind [expr {$analysis eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
          } elseif {$analysis eq "max"} {
            set figure [expr {$data + $margin - $clock_delay}]
            set kind setup
          } else {
            set figure [expr {$margin + $clock_delay - $data}]
            set kind hold
          }
          lappend rows [list $group $name $kind $clock_edge $data_edge [format %.2f $figure]]
        }
      }
    }
    if {[incr count] % 400 == 0} {
      puts "compare: $side at $corner, $count ports"
    }
  }
}

# Write the rows
set handle [open $output w]
puts $handle "# $side at $corner: $state"
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle
puts "compare: wrote [llength $rows] figures of $count ports to $output"
