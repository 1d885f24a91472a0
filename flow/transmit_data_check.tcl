# Transmit data check trial
source flow/settings.tcl
set corner_libs [dict create SS $slow_libs FF $fast_libs]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
source $platform_dir/setRC.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Report the data check of one lane's rising half, as built
set lane [expr {[info exists ::env(LANE)] ? $::env(LANE) : 5}]
set mux u_tx.u_lane\[$lane\].u_mux
proc data_check_slack {label} {
  global mux corner
  foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_pins $mux/A2] -path_delay $side] 0]
    if {$path eq ""} {
      error "data check: no $side check at $mux/A2"
    }
    puts [format "data check: %s %s %s at %s/A2 slack %.1f ps" $corner $label $side $mux [expr {[$path slack] * 1e12}]]
  }
}
data_check_slack "as built"

# Delay the data input by 40 ps on its wire
set start [[lindex [find_timing_paths -to [get_pins $mux/A2] -path_delay max] 0] startpoint]
set flop [get_cells -of_objects $start]
set wire [get_full_name [get_nets -of_objects [get_pins $mux/A2]]]
set_assigned_delay -net -from [get_pins -of_objects [get_nets $wire] -filter "direction==output"] -to [get_pins $mux/A2] 40
data_check_slack "with 40 ps on the data wire"
set_assigned_delay -net -from [get_pins -of_objects [get_nets $wire] -filter "direction==output"] -to [get_pins $mux/A2] 0

# Clock the rising-half flop from the wrong edge
set inst [[ord::get_db_block] findInst [get_full_name $flop]]
regsub {^SDFL} [[$inst getMaster] getName] SDFH wrong_edge
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster $wrong_edge]
data_check_slack "with its flop on the rising edge"
