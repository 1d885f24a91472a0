# Slew repair on the routed layout
# The routing stage repairs slew under the functional constraints, where the timer holds the
# scan enables by case analysis and reads the slew of a long scan connection low: on the first
# release 3.0 layout, u_rx0_fifo.storage[2][144]/SI read 201 ps at SS there, against 394 ps under
# the shift constraints and 386 ps in sign-off, whose limit is 320 ps. This stage times the
# routed layout under the shift constraints at SS, gives each input pin over the set share of its
# limit a buffer halfway along its net, and routes the touched nets again.
source flow/settings.tcl
set load_from 5_4_trim
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input pins over a slew limit, from the timer's own check report
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit_ps slew_ps slack_ps]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin direction] eq "input"} {
        lappend pins [list $pin $slew_ps $limit_ps]
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew route: unparsed line: $line"
    }
  }
  return $pins
}
proc slew_table {label limit} {
  set pins [slew_pins]
  foreach item $pins {
    lassign $item pin slew limit
    puts [format "slew route: %s %s slew %.1f ps, limit %.1f ps" $label [get_full_name $pin] $slew $limit]
  }
  puts [format "slew route: %s, %d input pins over %.1f ps" $label [llength $pins] $limit]
  return $pins
}

# Find the pins over the share
# The share is applied as a lower limit on the whole design, which the timer takes where it is
# tighter than the library's.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
slew_table "at the library limit" $slew_route_library_limit
set search_limit [expr {$slew_route_library_limit * $slew_route_limit_share}]
set_max_transition $search_limit [current_design]
set pins [slew_table before $search_limit]

if {[llength $pins] > 0} {
  # Open an incremental route and put a buffer halfway along each net
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched [dict create]
  foreach item $pins {
    set pin [lindex $item 0]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "slew route: the net of [get_full_name $pin] has no single driving cell pin"
    }
    set ends {}
    foreach end [list $driver $pin] {
      set box [[$block findInst [get_full_name [get_cells -of_objects $end]]] getBBox]
      lappend ends [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign $ends x0 y0 x1 y1
    set db_net [$block findNet [get_full_name $net]]
    dict set touched [$db_net getName] $db_net
    set buffer [insert_buffer -buffer_cell $slew_route_buffer -load_pins $pin \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name slew_buffer -net_name slew_net]
    set new_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]]
    dict set touched [$new_net getName] $new_net
    puts [format "slew route: %s gets %s at (%.1f, %.1f) um, %.1f um from its driver" [get_full_name $pin] \
      [get_full_name $buffer] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }

  # Legalize the new buffers alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  # Route the touched nets again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "slew route: [llength $pins] buffers, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $results_dir/reports/5_5_slew_congestion.rpt
  detailed_route -output_drc $results_dir/reports/5_5_slew_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "slew route: $violations violations after detailed routing"
  if {$violations > 0} {
    error "slew route: $violations routing violations"
  }
  check_antennas -report_file $results_dir/reports/5_5_slew_antenna.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_wiring
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Judge the result against the share
set after [slew_table after $search_limit]
if {[llength $after] > 0} {
  error "slew route: [llength $after] input pins still over $search_limit ps"
}
report_worst_slack -min -digits 1

write_db $results_dir/5_5_slew.odb
write_def $results_dir/5_5_slew.def
