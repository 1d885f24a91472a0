# Receive lane padding
source flow/settings.tcl
set load_from 4_shift
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
source flow/receive.tcl

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# Time one lane at one corner, each capture flop on its own
# The skew is the data's delay from the pin to the flop's D less the forwarded clock's delay
# from its pin to the flop's CK. The maximum comes from the late data against the early clock
# and the minimum from the reverse, both data edges taken, so the two bound the skew under the
# derates. Their mean is the lane's centre, as the derates are the same on either side.
proc lane_skew {port_name scene} {
  set cells [receive_lane_cells $port_name]
  set port [get_ports $port_name]
  set result [dict create]
  foreach edge {rise fall} {
    set pin [get_pins [get_full_name [get_cells [dict get $cells $edge]]]/D]
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach analysis {max min} {
      foreach transition {rise fall} {
        set path [lindex [find_timing_paths -from $port -${transition}_to $pin -path_delay $analysis -scene $scene] 0]
        if {$path eq ""} {
          error "receive_pad: no $analysis path from $port_name to [get_full_name $pin] on a $transition"
        }
        set points [$path points]
        set data [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
        set clock_path [$path target_clk_path]
        set clock [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
        set skew [expr {($data - $clock) * 1e12}]
        set sum [expr {$sum + $skew / 4.0}]
        if {$analysis eq "max"} {
          set high [expr {max($high, $skew)}]
        } else {
          set low [expr {min($low, $skew)}]
        }
      }
    }
    dict set result $edge [list $low $high $sum]
  }
  return $result
}

# Time every lane of both clusters at one corner
proc all_lane_skews {scene} {
  set skews [dict create]
  foreach cluster {0 1} {
    foreach port_name [receive_lane_ports $cluster] {
      dict set skews $port_name [lane_skew $port_name $scene]
    }
  }
  return $skews
}

# Mean of a lane's two centres
proc lane_centre {skew} {
  return [expr {([lindex [dict get $skew rise] 2] + [lindex [dict get $skew fall] 2]) / 2.0}]
}

# Collect each lane's delay cell
set pads [dict create]
foreach cluster {0 1} {
  foreach port_name [receive_lane_ports $cluster] {
    set chain [dict get [receive_lane_cells $port_name] chain]
    if {[llength $chain] != [llength $receive_lane_base] + 2} {
      error "receive_pad: $port_name has [llength $chain] cells before its flops, not its port buffer and delay cells"
    }
    dict set pads $port_name [lindex $chain end]
    [lindex $chain end] setDoNotTouch 0
  }
}
puts "receive_pad: [dict size $pads] lanes, last delay cell from $receive_pad_cells, $receive_route_shift ps added for routing"

# Time every lane with each cell of the set in turn
# Each lane's delay cell is the only cell that changes between the rounds, and the cells of
# different lanes share no net, so each round gives every lane's skew with that cell exactly.
set rounds [dict create]
foreach master $receive_pad_cells {
  dict for {port_name inst} $pads {
    $inst swapMaster [$db findMaster $master]
  }
  estimate_parasitics -placement
  dict set rounds $master [all_lane_skews slow]
  set centres [lmap port_name [dict keys $pads] {lane_centre [dict get $rounds $master $port_name]}]
  puts [format "receive_pad: every lane with %s, centres %.1f to %.1f ps at SS" $master \
    [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
}

# Give each lane the cell that keeps its derated skew furthest inside the limit at SS
# The worst bound of a lane is the larger of its earliest and latest skew over both edges,
# so the choice centres the lane's whole spread, edges and derates together, on zero once
# the lane is routed.
proc lane_reach {skew} {
  global receive_route_shift
  set reach 0.0
  foreach edge {rise fall} {
    lassign [dict get $skew $edge] low high
    set reach [expr {max($reach, -($low + $receive_route_shift), $high + $receive_route_shift)}]
  }
  return $reach
}
set chosen [dict create]
dict for {port_name inst} $pads {
  set best {}
  set best_reach 1e9
  foreach master $receive_pad_cells {
    set reach [lane_reach [dict get $rounds $master $port_name]]
    if {$reach < $best_reach} {
      set best $master
      set best_reach $reach
    }
  }
  $inst swapMaster [$db findMaster $best]
  $inst setDoNotTouch 1
  dict set chosen $port_name $best
}
estimate_parasitics -placement
check_placement -verbose

# Time the chosen lanes at both corners and report them
set final [dict create]
foreach scene {slow fast} {
  dict set final $scene [all_lane_skews $scene]
}
file mkdir $results_dir/reports
set handle [open $results_dir/reports/receive_pad.rpt w]
puts $handle "# Receive lane padding on $load_from with placement parasitics, skew in ps, min and max under the derates, centre their mean"
puts $handle [join {lane cell ss_centre_before ss_rise_min ss_rise_max ss_rise_centre ss_fall_min ss_fall_max ss_fall_centre ff_rise_min ff_rise_max ff_rise_centre ff_fall_min ff_fall_max ff_fall_centre} "\t"]
set default_round [dict get $rounds $receive_default_pad]
dict for {port_name master} $chosen {
  set row [list $port_name $master [format %.1f [lane_centre [dict get $default_round $port_name]]]]
  foreach scene {slow fast} {
    foreach edge {rise fall} {
      foreach value [dict get $final $scene $port_name $edge] {
        lappend row [format %.1f $value]
      }
    }
  }
  puts $handle [join $row "\t"]
}
close $handle

# Summarize the choice and the result
set counts [dict create]
dict for {port_name master} $chosen {
  dict incr counts $master
}
dict for {master count} $counts {
  puts "receive_pad: $count lanes take $master"
}
foreach scene {slow fast} {
  set lows {}
  set highs {}
  set centres {}
  dict for {port_name skew} [dict get $final $scene] {
    foreach edge {rise fall} {
      lassign [dict get $skew $edge] low high centre
      lappend lows $low
      lappend highs $high
      lappend centres $centre
    }
  }
  puts [format "receive_pad: %s skew %.1f to %.1f ps under derates, centres %.1f to %.1f ps" $scene \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
}
puts "receive_pad: wrote $results_dir/reports/receive_pad.rpt"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $results_dir/4_receive_pad.odb
write_def $results_dir/4_receive_pad.def
