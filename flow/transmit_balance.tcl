# Balance of the transmit lanes on the routed layout
# Each transmit lane is a rising-edge and a falling-edge state flop into an XNOR and a port
# buffer under its pin, timed against the forwarded clock's window at the pin. Global placement
# leaves the XNORs from about 2 to 13 um from their port buffers, and that wire moves each lane
# in the window by about half a picosecond a micrometre, so the lanes spread from the setup side
# to the hold side. This stage gives each lane the port buffer master, from the trim's list, that
# leaves it the most slack above the trim floors on extracted wires at SS, where that gains at
# least the set amount and keeps the figure it spends the guard above its floor. Global-route
# estimates of the lanes were too far from their routed figures to choose by, so the stage works
# on the routed layout and routes the swapped buffers' nets again; a swap whose lane then comes
# out worse is undone. Each port buffer has room on its right for the widest master, so a swap
# moves no other cell. The trim then takes the lanes that are still under a floor. The slow
# corner is loaded alone, since with several corners in one session the forwarded clock's latency
# mixes them.
source flow/settings.tcl
set load_from 5_3_shift
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/stage_report.tcl
file mkdir $results_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_report [open $results_dir/reports/5_3_balance.rpt w]
proc note {text} {
  global balance_report
  puts "transmit balance: $text"
  puts $balance_report $text
}

# Worst setup and hold slack of a lane over both edges, in ps
proc lane_slack {port} {
  set result {}
  foreach side {max min} {
    set worst 1e9
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path eq ""} {
        error "transmit balance: no $side path to [get_full_name $port]"
      }
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    lappend result $worst
  }
  return $result
}
proc lane_margin {slacks} {
  global transmit_trim_setup_floor transmit_trim_hold_floor
  lassign $slacks setup hold
  return [expr {min($setup - $transmit_trim_setup_floor, $hold - $transmit_trim_hold_floor)}]
}
# A swap spends one figure to raise the other; the estimate of the figure it spends must stay
# the guard above its floor, since the estimate keeps the routed wires.
proc within_guard {slacks trial} {
  global transmit_trim_setup_floor transmit_trim_hold_floor transmit_balance_guard
  lassign $slacks setup hold
  lassign $trial trial_setup trial_hold
  if {$trial_hold < $hold && $trial_hold < $transmit_trim_hold_floor + $transmit_balance_guard} {
    return 0
  }
  if {$trial_setup < $setup && $trial_setup < $transmit_trim_setup_floor + $transmit_balance_guard} {
    return 0
  }
  return 1
}
proc swap_master {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "transmit balance: [$inst getName] does not take $master"
  }
  $inst setDoNotTouch $keep
}

# Time the lanes on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
note "floors: setup $transmit_trim_setup_floor ps, hold $transmit_trim_hold_floor ps at SS on the flow's extraction; least gain $transmit_balance_gain ps, guard $transmit_balance_guard ps"

set chosen {}
set worst_before {1e9 1e9}
set worst_after {1e9 1e9}
foreach port [get_ports {tx_data[*] tx_valid}] {
  set name [get_full_name $port]
  set buffer [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]]]]
  set master [[$buffer getMaster] getName]
  if {$master ni $transmit_trim_buffers} {
    error "transmit balance: the port buffer of $name is a $master, which the trim's list lacks"
  }
  set slacks [lane_slack $port]
  set best [list [lane_margin $slacks] $master $slacks]
  set tried {}
  foreach candidate $transmit_trim_buffers {
    if {$candidate eq $master} {
      continue
    }
    swap_master $buffer $candidate
    set trial [lane_slack $port]
    lappend tried [format "%s %.1f/%.1f" [string map {_ASAP7_75t_ _} $candidate] {*}$trial]
    if {![within_guard $slacks $trial]} {
      continue
    }
    if {[lane_margin $trial] > [lindex $best 0]} {
      set best [list [lane_margin $trial] $candidate $trial]
    }
  }
  swap_master $buffer $master
  lassign $best margin candidate trial
  if {$candidate ne $master && $margin >= [lane_margin $slacks] + $transmit_balance_gain} {
    lappend chosen [list $buffer $candidate $name]
    note [format "%-12s setup %6.1f hold %6.1f, %s to %s, estimated setup %6.1f hold %6.1f" $name {*}$slacks $master $candidate {*}$trial]
  } else {
    set trial $slacks
    note [format "%-12s setup %6.1f hold %6.1f, kept" $name {*}$slacks]
  }
  puts $balance_report "             tried (setup/hold): [join $tried {, }]"
  set worst_before [list [expr {min([lindex $worst_before 0], [lindex $slacks 0])}] [expr {min([lindex $worst_before 1], [lindex $slacks 1])}]]
  set worst_after [list [expr {min([lindex $worst_after 0], [lindex $trial 0])}] [expr {min([lindex $worst_after 1], [lindex $trial 1])}]]
}
note [format "before: worst setup %.1f ps, worst hold %.1f ps" {*}$worst_before]
note [format "estimated after: worst setup %.1f ps, worst hold %.1f ps, %d buffers swapped" {*}$worst_after [llength $chosen]]

# Swap masters on the routed layout and route their nets again
# Every other cell is locked; each swapped buffer grows into its own room, so none may move.
proc swap_and_route {items label} {
  global block signal_layers clock_layers routing_adjustment filler_cells results_dir platform_dir
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  foreach item $items {
    swap_master {*}[lrange $item 0 1]
  }
  set swapped [lmap item $items {lindex $item 0}]
  set before_places [dict create]
  foreach inst $swapped {
    dict set before_places $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {inst place} $before_places {
    lassign $place status location
    if {[$inst getLocation] ne $location} {
      error "transmit balance: [$inst getName] moved in legalization, from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
  }
  global_connect
  set touched [dict create]
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "$label: [llength $items] buffers swapped, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $results_dir/reports/5_3_balance_${label}_congestion.rpt
  detailed_route -output_drc $results_dir/reports/5_3_balance_${label}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  note "$label: $violations violations after detailed routing"
  if {$violations > 0} {
    error "transmit balance: $violations routing violations"
  }
  check_antennas -report_file $results_dir/reports/5_3_balance_${label}_antenna.rpt
  check_wiring
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
proc lane_margins {} {
  set margins [dict create]
  foreach port [get_ports {tx_data[*] tx_valid}] {
    dict set margins [get_full_name $port] [lane_margin [lane_slack $port]]
  }
  return $margins
}

# Swap the chosen masters, then undo the swaps whose lane came out worse once routed
# A swap stays only where its lane's routed margin above the floors is at least its margin
# before the stage.
proc lanes_to_undo {chosen masters margins_before margins_after} {
  set undo {}
  foreach item $chosen master $masters {
    set name [lindex $item 2]
    if {[dict get $margins_after $name] < [dict get $margins_before $name]} {
      note [format "%-12s margin %.1f routed against %.1f before, swap undone" $name \
              [dict get $margins_after $name] [dict get $margins_before $name]]
      lappend undo [list [lindex $item 0] $master $name]
    }
  }
  return $undo
}
set margins_before [lane_margins]
set margins_final $margins_before
set undo {}
if {[llength $chosen] > 0} {
  set masters [lmap item $chosen {[[lindex $item 0] getMaster] getName}]
  swap_and_route $chosen swap
  set margins_final [lane_margins]
  set undo [lanes_to_undo $chosen $masters $margins_before $margins_final]
  if {[llength $undo] > 0} {
    swap_and_route $undo undo
    set margins_final [lane_margins]
  }
}
set kept_lanes [lmap item $chosen {lindex $item 2}]
foreach item $undo {
  set kept_lanes [lsearch -all -inline -not -exact $kept_lanes [lindex $item 2]]
}

# Judge the result
# A lane that keeps its swap must not end under its margin before the stage, any other lane (an
# undone one included, whose wires were routed twice) may lose at most the trim's allowance for
# other lanes, and the least margin must not drop.
set faults {}
set worst_setup 1e9
set worst_hold 1e9
foreach port [get_ports {tx_data[*] tx_valid}] {
  set name [get_full_name $port]
  lassign [lane_slack $port] setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set before [dict get $margins_before $name]
  set after [dict get $margins_final $name]
  if {$name in $kept_lanes} {
    note [format "%-12s margin %.1f before, %.1f routed, setup %.1f hold %.1f" $name $before $after $setup $hold]
    if {$after < $before} {
      lappend faults [format "%s ends at margin %.1f, below its %.1f before the stage" $name $after $before]
    }
  } elseif {$after < $before - $transmit_trim_other_loss} {
    lappend faults [format "%s margin %.1f to %.1f" $name $before $after]
  }
}
set worst_margin_before [tcl::mathfunc::min {*}[dict values $margins_before]]
set worst_margin_after [tcl::mathfunc::min {*}[dict values $margins_final]]
if {$worst_margin_after < $worst_margin_before} {
  lappend faults [format "least margin %.1f to %.1f ps" $worst_margin_before $worst_margin_after]
}
foreach fault $faults {
  note "fault: $fault"
}
note [format "after: worst setup %.1f ps, worst hold %.1f ps, %d swaps kept, %d undone" $worst_setup $worst_hold [llength $kept_lanes] [llength $undo]]
note [format "least margin above the floors %.1f ps before, %.1f ps after, %d faults" $worst_margin_before $worst_margin_after [llength $faults]]
close $balance_report
if {[llength $faults] > 0} {
  error "transmit balance: [llength $faults] lanes or figures came out worse than the stage allows"
}

write_db $results_dir/5_3_balance.odb
write_def $results_dir/5_3_balance.def
