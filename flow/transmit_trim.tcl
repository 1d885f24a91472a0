# Trim of the transmit lanes on the routed layout
# Each transmit lane is a rising-edge and a falling-edge state flop into an XNOR and a port
# buffer, timed against the forwarded clock's window at the pin. The window cannot be met
# (runs/tx-window.rst), and each new placement moves a lane's edges by a picosecond or two. This
# stage takes the lanes whose setup or hold slack at SS falls under the trim floors and gives
# each one the port buffer or state flop master, from the lists in flow/settings.tcl, that
# leaves it the most slack above both floors, among the masters that fit where the cell stands.
# Every other cell stays where it is placed. The nets of a swapped cell are routed again, and for
# a state flop these include the lanes' shared clock leaf and a scan enable, so the other lanes
# move by up to about a picosecond. A swap whose lane comes out worse is undone, and the stage
# fails if a lane still ends worse than before the trim, another lane loses more than the set
# amount, or either worst figure drops. The
# slow corner is loaded alone, since with several corners in one session the forwarded clock's
# latency mixes them.
source flow/settings.tcl
set load_from 5_3_balance
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/stage_report.tcl
file mkdir $results_dir/reports

set block [ord::get_db_block]
set trim_report [open $results_dir/reports/5_4_trim.rpt w]
proc note {text} {
  global trim_report
  puts "transmit trim: $text"
  puts $trim_report $text
}

# The cells of each lane, found from its port
# The port buffer drives the port, the XNOR drives the buffer, and the two state flops drive the
# XNOR.
proc driver_of {iterm_or_bterm_net} {
  foreach iterm [$iterm_or_bterm_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend drivers $driver
      }
    }
  }
  return $drivers
}
set lanes [dict create]
foreach port [get_ports {tx_data[*] tx_valid}] {
  set name [get_full_name $port]
  set buffer [driver_of [[$block findBTerm $name] getNet]]
  set drive [lindex [input_drivers $buffer] 0]
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [input_drivers $drive]]
  set masters [lmap inst [list $buffer $drive {*}$flops] {[$inst getMaster] getName}]
  if {[llength $flops] != 2 || ![string match *u_drive [$drive getName]]
      || ![string match BUF* [lindex $masters 0]] || ![string match XNOR2* [lindex $masters 1]]
      || ![string match SDF* [lindex $masters 2]] || ![string match SDF* [lindex $masters 3]]} {
    error "transmit trim: the lane of $name is $masters, not a port buffer, an XNOR and two state flops"
  }
  dict set lanes $name [list $port $buffer {*}$flops]
}

# Worst setup and hold slack of a lane over both edges, in ps
proc lane_slack {port} {
  set result {}
  foreach side {max min} {
    set worst 1e9
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path eq ""} {
        error "transmit trim: no $side path to [get_full_name $port]"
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
proc lane_table {label} {
  global lanes lane_figures
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name [lsort -dictionary [dict keys $lanes]] {
    lassign [lane_slack [lindex [dict get $lanes $name] 0]] setup hold
    dict set lane_figures $label $name [list $setup $hold]
    note [format "%-7s %-12s setup %7.1f hold %7.1f" $label $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  note [format "%-7s worst setup %.1f ps, worst hold %.1f ps" $label $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

# Swap a master, lifting the lane cell's dont_touch for the swap alone
proc swap_master {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "transmit trim: [$inst getName] does not take $master"
  }
  $inst setDoNotTouch $keep
}
proc candidates {inst} {
  global transmit_trim_buffers transmit_trim_rise_flops transmit_trim_fall_flops
  set master [[$inst getMaster] getName]
  foreach list [list $transmit_trim_buffers $transmit_trim_rise_flops $transmit_trim_fall_flops] {
    if {$master in $list} {
      return [lsearch -all -inline -not -exact $list $master]
    }
  }
  error "transmit trim: [$inst getName] is a $master, which no trim list holds"
}

# Room beside a lane cell in its row, in dbu
# A master that needs more than this moves in legalization, by up to several rows in the crowded
# stage, and the lane then loses more than the swap gains, so such candidates are left out. Fillers
# and decaps count as free, since they come out before the swap.
proc row_room {inst} {
  global block filler_cells room_cache
  if {[info exists room_cache($inst)]} {
    return $room_cache($inst)
  }
  set box [$inst getBBox]
  set left_edge [$box xMin]
  set right_edge [$box xMax]
  set left_room 1000000000
  set right_room 1000000000
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] in $filler_cells} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] >= $right_edge} {
      set right_room [expr {min($right_room, [$other_box xMin] - $right_edge)}]
    } elseif {[$other_box xMax] <= $left_edge} {
      set left_room [expr {min($left_room, $left_edge - [$other_box xMax])}]
    }
  }
  set room_cache($inst) [expr {$left_room + $right_room}]
  return $room_cache($inst)
}
proc fits_in_place {inst master} {
  set extra [expr {[[[ord::get_db] findMaster $master] getWidth] - [[$inst getMaster] getWidth]}]
  return [expr {$extra <= 0 || $extra <= [row_room $inst]}]
}

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
note "floors: setup $transmit_trim_setup_floor ps, hold $transmit_trim_hold_floor ps at SS on the flow's extraction"
lassign [lane_table before] before_setup before_hold

# Choose one swap for each lane under a floor
set chosen {}
set trimmed {}
foreach name [lsort -dictionary [dict keys $lanes]] {
  set cells [lassign [dict get $lanes $name] port]
  set slacks [lane_slack $port]
  set margin [lane_margin $slacks]
  if {$margin >= 0} {
    continue
  }
  set best [list $margin {} {} $slacks]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach candidate [candidates $inst] {
      if {![fits_in_place $inst $candidate]} {
        continue
      }
      swap_master $inst $candidate
      set trial [lane_slack $port]
      swap_master $inst $master
      if {[lane_margin $trial] > [lindex $best 0]} {
        set best [list [lane_margin $trial] $inst $candidate $trial]
      }
    }
  }
  lassign $best best_margin inst candidate trial
  if {$inst eq {}} {
    note [format "%s: setup %.1f hold %.1f, no swap gains" $name {*}$slacks]
    continue
  }
  note [format "%s: setup %.1f hold %.1f, %s %s to %s, estimated setup %.1f hold %.1f" $name {*}$slacks \
          [$inst getName] [[$inst getMaster] getName] $candidate {*}$trial]
  lappend chosen [list $inst $candidate]
  lappend trimmed $name
}

# Swap masters on the routed layout and route their nets again
# The fillers come out and an incremental route opens before the swaps, so that the router
# sees the changed cells; every other cell is locked while the swapped ones are legalized.
proc swap_and_route {items label} {
  global block signal_layers clock_layers routing_adjustment filler_cells results_dir
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  foreach item $items {
    swap_master {*}$item
  }
  set swapped [lmap item $items {lindex $item 0}]

  # The lane scripts place the lane cells firm; a swapped cell is legalized, then firm again.
  set status [dict create]
  foreach inst $swapped {
    dict set status $inst [$inst getPlacementStatus]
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
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
    set dbu [$block getDbUnitsPerMicron]
    note [format "%s placed at %.3f %.3f, was %s" [$inst getName] {*}[lmap v [$inst getLocation] {expr {double($v) / $dbu}}] $placement]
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
  note "$label: [llength $items] cells swapped, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $results_dir/reports/5_4_trim_${label}_congestion.rpt
  detailed_route -output_drc $results_dir/reports/5_4_trim_${label}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  note "$label: $violations violations after detailed routing"
  if {$violations > 0} {
    error "transmit trim: $violations routing violations"
  }
  check_antennas -report_file $results_dir/reports/5_4_trim_${label}_antenna.rpt
  check_wiring

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Swap the chosen masters
set originals [lmap item $chosen {list [lindex $item 0] [[[lindex $item 0] getMaster] getName]}]
swap_and_route $chosen swap
lassign [lane_table after] after_setup after_hold

# Undo the swaps whose lane came out worse
# The estimate keeps the routed wires, and the new route and a move in legalization can cost a lane
# two picoseconds or more, so a swap stays only where its lane's margin under the floors grew.
set undo {}
set kept_lanes {}
foreach name $trimmed original $originals {
  if {[lane_margin [dict get $lane_figures after $name]] < [lane_margin [dict get $lane_figures before $name]]} {
    note [format "%s: margin %.1f after the swap against %.1f before, swap undone" $name \
            [lane_margin [dict get $lane_figures after $name]] [lane_margin [dict get $lane_figures before $name]]]
    lappend undo $original
  } else {
    lappend kept_lanes $name
  }
}
if {[llength $undo] > 0} {
  swap_and_route $undo undo
  lassign [lane_table final] after_setup after_hold
  set final_label final
} else {
  set final_label after
}
set kept [expr {[llength $chosen] - [llength $undo]}]

# Keep the result only where no lane and neither worst figure came out worse
# A lane that keeps its swap must not lose margin under the floors, any other lane (an undone one
# included, whose wires were routed twice) may lose at most the set amount in either figure, and
# neither worst figure of the lanes may come out lower.
set faults {}
dict for {name figures} [dict get $lane_figures $final_label] {
  lassign $figures setup hold
  lassign [dict get $lane_figures before $name] setup_before hold_before
  if {$name in $kept_lanes} {
    if {[lane_margin $figures] < [lane_margin [list $setup_before $hold_before]]} {
      lappend faults [format "%s ends at setup %.1f hold %.1f, below its margin before the trim" $name $setup $hold]
    }
  } elseif {$setup < $setup_before - $transmit_trim_other_loss || $hold < $hold_before - $transmit_trim_other_loss} {
    lappend faults [format "%s moved from setup %.1f hold %.1f to %.1f and %.1f" $name $setup_before $hold_before $setup $hold]
  }
}
if {$after_setup < $before_setup || $after_hold < $before_hold} {
  lappend faults [format "worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" $before_setup $after_setup $before_hold $after_hold]
}
foreach fault $faults {
  note "fault: $fault"
}
note "[llength $trimmed] lanes tried, $kept swaps kept, [llength $faults] faults"
close $trim_report
if {[llength $faults] > 0} {
  error "transmit trim: [llength $faults] lanes or figures came out worse than the trim allows"
}

write_db $results_dir/5_4_trim.odb
write_def $results_dir/5_4_trim.def
