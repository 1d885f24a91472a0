# Hold repair in scan shift on the routed layout
# The shift hold stage after the clock tree repairs on placement estimates. The routed layout
# of release 2.0 (commit dcbaa20) came out 21 ps under that estimate at the path from
# rp0_data_credit into port 0's data credit flop (shift hold -5.7 ps at FF), since the flops of
# the root-port inputs are clocked up to about 43 ps after the mean arrival that their budget
# counts from. This stage times the routed layout on extracted wires under the shift
# constraints alone, at both corners, and repairs the ends that miss hold by the margin, routing
# the touched nets again. The shift clock is one clock of 10 ns, with no generated clock, so
# both corners in one session give each corner its own latency.
source flow/settings.tcl
set load_from 5_2_route
set load_corners {slow fast}
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
keep_transmit_room
source flow/stage_report.tcl

# Report the shift hold ends under the margin before the repair
proc shift_hold_ends {label} {
  global shift_route_hold_margin
  set margin [expr {$shift_route_hold_margin * 1e-12}]
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin -scene $scene] {
      puts [format "shift route: %s %s hold %.1f ps at %s" $label $scene [expr {[$path slack] * 1e12}] \
              [get_full_name [$path pin]]]
      incr count
    }
  }
  puts "shift route: $label, $count ends under the margin of $shift_route_hold_margin ps"
  return $count
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [shift_hold_ends before]

# Repair hold alone, and route each round again
# Setup in shift has nine of its ten nanoseconds to spare, and the functional mode's slew and
# capacitance were repaired by the routing stage, so only hold is repaired here, and only at the
# ends that miss the margin: a repair that also pads the ends that meet it added 556 buffers on
# this layout for one end. The functional
# timing of the result is reported by the final stage.
set violations 0
if {$before > 0} {
  repair_hold_on_extracted_wires 2 $shift_route_hold_margin $platform_dir/rcx_patterns.rules
  set violations [detailed_route_num_drvs]
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set after [shift_hold_ends after]
report_worst_slack -min -digits 1
puts "shift route: $violations routing violations"
if {$after > 0 || $violations > 0} {
  error "shift route: $after ends under the margin and $violations routing violations after the repair"
}

check_placement -verbose
check_wiring
write_db $results_dir/5_3_shift.odb
write_def $results_dir/5_3_shift.def
