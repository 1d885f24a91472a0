# Repair and detailed placement
source flow/settings.tcl
set load_from 3_2_stitch
source flow/load.tcl

# Buffer the scan enable and repair slew, load and fanout
# The scan enable is held by case analysis in the functional constraints, so its net is named to the repair.
estimate_parasitics -placement
repair_design -case_ports

# Legalize and refine
detailed_placement
improve_placement
check_placement -verbose

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
