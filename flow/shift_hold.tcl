# Hold repair in scan shift
source flow/settings.tcl
set load_from 4_cts
set load_corners {slow fast}
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/stage_report.tcl

# Repair hold under the shift constraints at both corners
# Functional constraints hold the scan inputs by case analysis, so the paths from scan_in to
# the first flop of each chain, and what the test clock's own tree leaves between domains,
# are repaired here alone.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $shift_hold_margin
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_summary 4_shift scan_clk
write_db $results_dir/4_shift.odb
write_def $results_dir/4_shift.def
