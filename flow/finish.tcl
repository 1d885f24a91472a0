# Final views
source flow/settings.tcl
set load_from 5_5_slew
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/stage_report.tcl

# Check the filled rows and the supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the final database and views before extraction, which drops the router's patches
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $filler_cells $results_dir/6_final.v

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_summary 6_final
