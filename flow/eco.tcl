# ECO round on the routed layout
source flow/settings.tcl
set load_from 6_final
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the fillers out and open an incremental route
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Mend the last setup and hold misses without moving the cells that stay
repair_eco_timing $eco_hold_margin

# Legalize the new and resized cells alone
# Unchanged cells are locked around the legalization, so that only the cells of the repair
# move and every other wire stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Destroy the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach inst_name [dict keys $before] {
  if {[$block findInst $inst_name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $removed cells removed"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $results_dir/reports/7_eco_congestion.rpt
detailed_route -output_drc $results_dir/reports/7_eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $results_dir/reports/7_eco_antenna.rpt
check_wiring

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
write_verilog -remove_cells $filler_cells $results_dir/7_eco.v

# Time the result on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_summary 7_eco
