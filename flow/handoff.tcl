# Timing views of one corner
source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set views_sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/views.sdc"}]
set corner $::env(HANDOFF_VIEW)

# Read this corner's libraries alone
# With both corners in one session every view would take the slow corner's clock-to-output.
source flow/handoff_corners.tcl
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
puts "handoff: $corner session on $results_dir/6_final.odb"

# Extract the routed wires with the platform's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/xdec_$corner.spef
read_spef $handoff_dir/xdec_$corner.spef

# Read the view constraints on the built tree
# The port budgets count from the mean clock arrival, which needs the parasitics first. The
# outputs' set_load comes after them, so the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $handoff_dir/xdec_$corner.spef

# Report the corner's worst paths
report_worst_slack -max
report_worst_slack -min

# Write the block as one Liberty cell
write_timing_model -library_name xdec_$corner -cell_name xdec $handoff_dir/xdec_$corner.lib
puts "handoff: wrote $handoff_dir/xdec_$corner.lib and $handoff_dir/xdec_$corner.spef"
