# Global routing and repair
source flow/settings.tcl
set load_from 4_receive_pad
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
keep_transmit_room
source flow/stage_report.tcl

# Route every signal on M2 to M7 and leave M8 to the supply straps
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then update the routes that the repair touched
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_held_ports $route_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $results_dir/reports/5_1_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_summary 5_1_grt

# Stop before detailed routing while setup at the slow corner misses by far
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < $route_setup_floor} {
  error [format "global_route: worst setup slack %.1f ps is under %.1f ps, which detailed routing will not mend" $worst $route_setup_floor]
}

write_db $results_dir/5_1_grt.odb
write_def $results_dir/5_1_grt.def
write_guides $results_dir/5_1_grt.guide
