# Detailed routing
source flow/settings.tcl
set load_from 5_1_grt
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/stage_report.tcl
file mkdir $results_dir/reports

# Route the global guides again, since the database keeps no guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results_dir/reports/5_2_congestion.rpt

# Fill every gap in the rows, beside the taps
# The fill goes in before detailed routing, so that the router sees the decaps' M1.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $results_dir/reports/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Repair the last misses on extracted wires, routing each round again
repair_on_extracted_wires 2 $route_setup_margin $route_slew_margin $platform_dir/rcx_patterns.rules
puts "route: [detailed_route_num_drvs] violations after the repair on extracted wires"

# Check antennas and mend any with bridges, then route again
set antennas [check_antennas -report_file $results_dir/reports/5_2_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $results_dir/reports/5_2_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $results_dir/reports/5_2_antenna.rpt]
  puts "route: $antennas antenna violations after repair"
}

# Check the wiring
check_wiring
write_db $results_dir/5_2_route.odb
write_def $results_dir/5_2_route.def
