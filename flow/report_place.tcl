# Placement reports
source flow/settings.tcl
set load_from 3_place
source flow/load.tcl
file mkdir $results_dir/reports

# Name the checks by which the run ends
if {[info exists ::env(PNR_REPORT_HOOK)]} {
  source $::env(PNR_REPORT_HOOK)
}

# Check the placement and the supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the constraints
estimate_parasitics -placement
check_setup -verbose

# Report timing at the slow corner
report_checks -path_delay max -group_count 20 -format end > $results_dir/reports/3_place_endpoints.rpt
report_checks -path_delay max -group_count 20 -fields {fanout cap slew} -digits 1 > $results_dir/reports/3_place_paths.rpt
report_checks -path_delay min -group_count 5 -digits 1 > $results_dir/reports/3_place_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $results_dir/reports/3_place_failing.tsv
report_design_area
report_cell_usage

# Sum the slack by clock and count the threshold voltages
set summary [open $results_dir/reports/3_place_summary.rpt w]
puts $summary [format "%-14s %10s %12s %8s" group wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set group [get_property $clock name]
  set worst_path [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  set worst [expr {$worst_path eq {} ? 0.0 : [[lindex $worst_path 0] slack] * 1e12}]
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  puts $summary [format "%-14s %10.1f %12.1f %8d" $group $worst $total [llength $paths]]
}
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
    incr cells
  }
}
dict for {vt count} $counts {
  puts $summary [format "cells %-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Estimate congestion by routing a copy
check_routability -report_file $results_dir/reports/3_place_congestion.rpt
