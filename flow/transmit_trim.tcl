# Trim of the transmit lanes on the routed layout
# Each transmit lane is a rising-edge and a falling-edge state flop into an XNOR and a port
# buffer, timed against the forwarded clock's window at the pin. The window cannot be met
# (runs/tx-window.rst), and each new placement moves a lane's edges by a picosecond or two. This
# stage takes the lanes whose setup or hold slack at SS falls under the trim floors and gives
# each one the port buffer or state flop master, from the lists in flow/settings.tcl, that
# leaves it the most slack above both floors. Every other cell stays where it is placed. The
# nets of a swapped cell are routed again, and for a state flop these include the lanes' shared
# clock leaf and a scan enable, so the other lanes move by up to about a picosecond; the stage
# fails if a swapped lane ends under a floor or another lane loses more than the set amount. The
# slow corner is loaded alone, since with several corners in one session the forwarded clock's
# latency mixes them.
source flow/settings.tcl
set load_from 5_3_shift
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

# Swap the chosen masters on the routed layout
# The fillers come out and an incremental route opens before the swaps, so that the router
# sees the changed cells; every other cell is locked while the swapped ones are legalized.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
foreach item $chosen {
  swap_master {*}$item
}
set swapped [lmap item $chosen {lindex $item 0}]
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

# Route the nets of the swapped cells again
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
note "[llength $chosen] cells swapped, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $results_dir/reports/5_4_trim_congestion.rpt
detailed_route -output_drc $results_dir/reports/5_4_trim_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
note "$violations violations after detailed routing"
if {$violations > 0} {
  error "transmit trim: $violations routing violations"
}
check_antennas -report_file $results_dir/reports/5_4_trim_antenna.rpt
check_wiring

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the result, and keep it only where every lane came out as the trim meant
# A trimmed lane must end above both floors, any other lane may lose at most the set amount in
# either figure, and neither worst figure of the lanes may come out lower.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
lassign [lane_table after] after_setup after_hold
set faults {}
dict for {name figures} [dict get $lane_figures after] {
  lassign $figures setup hold
  lassign [dict get $lane_figures before $name] setup_before hold_before
  if {$name in $trimmed} {
    if {$setup < $transmit_trim_setup_floor || $hold < $transmit_trim_hold_floor} {
      lappend faults [format "%s ends at setup %.1f hold %.1f, under a floor" $name $setup $hold]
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
note "[llength $trimmed] lanes trimmed, [llength $faults] faults"
close $trim_report
if {[llength $faults] > 0} {
  error "transmit trim: [llength $faults] lanes or figures came out worse than the trim allows"
}

write_db $results_dir/5_4_trim.odb
write_def $results_dir/5_4_trim.def
