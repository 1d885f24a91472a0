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
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Estimate congestion by routing a copy
check_routability -report_file $results_dir/reports/3_place_congestion.rpt
