# Transmit check trial
source flow/settings.tcl
set corner_libs [dict create SS $slow_libs FF $fast_libs]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report one lane's pin checks, as built
set lane [expr {[info exists ::env(LANE)] ? $::env(LANE) : 5}]
set port [get_ports "tx_data\[$lane\]"]
proc lane_slack {label} {
  global port corner
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_from [get_clocks core_clk] -to $port -path_delay $side] 0]
      if {$path eq ""} {
        puts [format "transmit check: %s %s %s %s edge at %s has no path" $corner $label $side $edge [get_full_name $port]]
        continue
      }
      puts [format "transmit check: %s %s %s %s edge at %s slack %.1f ps" $corner $label $side $edge [get_full_name $port] [expr {[$path slack] * 1e12}]]
    }
  }
}
lane_slack "as built"

# Delay the lane by 40 ps on the wire into its port buffer
set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
set gate_output [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction==output"]
set_assigned_delay -net -from $gate_output -to $buffer_input 40
lane_slack "with 40 ps before its port buffer"
set_assigned_delay -net -from $gate_output -to $buffer_input 0

# Clock the lane's falling-edge state flop from the rising edge
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -of_objects $gate_output] -filter "direction==input"] {
  set flop [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set inst [$block findInst [get_full_name $flop]]
  set master [[$inst getMaster] getName]
  if {[regsub {^SDFL} $master SDFH wrong_edge]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $wrong_edge]
  }
}
lane_slack "with its falling-edge flop on the rising edge"
