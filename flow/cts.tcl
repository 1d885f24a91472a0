# Clock tree
source flow/settings.tcl
set load_from 3_place
set load_corners {slow fast}
source flow/load.tcl
source flow/units.tcl
keep_transmit_room
source flow/receive.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ury [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Find the clock pins of a cell, each with its database pin and net
proc clock_pins {cell} {
  set found {}
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend found [list $pin $iterm [$iterm getNet]]
    }
  }
  return $found
}

# Take the pins that the tree builder must not see off their clock nets
# The macros hang on the register tree after it is built, and the transmit state flops and
# each receive cluster's capture flops get a short branch of their own.
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach item [clock_pins [get_cells [$inst getName]]] {
      dict lappend held macro $item
    }
  }
}
set state_flops [transmit_state_flops]
unset_dont_touch $state_flops
foreach cell $state_flops {
  foreach item [clock_pins $cell] {
    dict lappend held transmit $item
  }
}
# The capture flops are kept as built from placement on, so they are released while their
# clock pins move and kept again once their branch stands.
foreach cluster {0 1} {
  foreach cell [receive_capture_flops $cluster] {
    [$block findInst [get_full_name $cell]] setDoNotTouch 0
    foreach item [clock_pins $cell] {
      dict lappend held capture$cluster $item
    }
  }
}
dict for {group items} $held {
  puts "cts: [llength $items] $group clock pins held off the tree"
  foreach item $items {
    [lindex $item 1] disconnect
  }
}
if {[llength [dict get $held macro]] != 16 || [llength [dict get $held transmit]] != 2 * [llength [get_ports {tx_fwd_clk tx_valid tx_data*}]]} {
  error "cts: expected 16 macro clock pins and two transmit state flops for each transmit pin"
}
foreach cluster {0 1} {
  set lanes [expr {[llength [get_ports rx${cluster}_data*]] + 1}]
  if {![dict exists $held capture$cluster] || [llength [dict get $held capture$cluster]] != 2 * $lanes} {
    error "cts: expected [expr {2 * $lanes}] capture flops in receive cluster $cluster"
  }
}

# Build the trees
# The clock muxes are not copied, so that each domain keeps one mux for the test clock to enter.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones

# Give the transmit state flops one leaf of their own on the clock root
# The forwarded clock and every lane then share the whole clock path up to that leaf, which
# the timer credits to both, and only the leaf wire, the flop and the lane driver differ.
set xs {}
set ys {}
foreach item [dict get $held transmit] {
  lassign $item pin iterm net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
set transmit_leaf [insert_buffer -buffer_cell $transmit_leaf_buffer -load_pins [lmap item [dict get $held transmit] {lindex $item 0}] \
  -location $centre -buffer_name transmit_leaf -net_name transmit_leaf]
set_dont_touch [concat $state_flops $transmit_leaf [get_nets -of_objects [get_pins -of_objects $transmit_leaf -filter "direction==output"]]]
puts "cts: transmit leaf for [llength [dict get $held transmit]] state flops"

# Give each cluster's capture flops a fishbone of their own from the clock mux
# A root buffer beside the mux, in the gap at the forwarded-clock pin, drives a spine along
# the row under the flops, and each leaf on the spine drives the flops of the lanes above
# it. The lanes are grouped in pin order on each side of the clock, so that every leaf net
# spans the same few lanes and the clock reaches each flop straight down from the edge, as
# its data does.
set leaf_row [receive_row leaf]
foreach cluster {0 1} {
  set clock_pins [dict create]
  foreach item [dict get $held capture$cluster] {
    lassign $item pin iterm net
    $iterm connect $net
    dict set clock_pins [[$iterm getInst] getName] $pin
  }
  set clock_x [receive_pin_x rx_fwd_clk$cluster]
  set root [insert_buffer -buffer_cell $capture_buffer -load_pins [dict values $clock_pins] \
    -location [list $clock_x $core_ury] -buffer_name rx${cluster}_capture_root -net_name rx${cluster}_capture_root]
  place_in_row 2 [list [list [$block findInst [get_full_name $root]] $clock_x 0]]
  set branch [list $root]

  set lanes [receive_lane_ports $cluster]
  set west_count [expr {[llength $lanes] / 2}]
  set leaf_items {}
  foreach side [list [lrange $lanes 0 [expr {$west_count - 1}]] [lrange $lanes $west_count end]] {
    set groups [expr {int(ceil(2.0 * [llength $side] / $capture_group_size))}]
    for {set g 0} {$g < $groups} {incr g} {
      set first [expr {$g * [llength $side] / $groups}]
      set last [expr {($g + 1) * [llength $side] / $groups - 1}]
      set loads {}
      set xs {}
      foreach port_name [lrange $side $first $last] {
        set cells [receive_lane_cells $port_name]
        foreach edge {rise fall} {
          lappend loads [dict get $clock_pins [[dict get $cells $edge] getName]]
        }
        lappend xs [receive_pin_x $port_name]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set leaf [insert_buffer -buffer_cell $capture_buffer -load_pins $loads -location [list $x $core_ury] \
        -buffer_name rx${cluster}_capture_leaf -net_name rx${cluster}_capture_leaf]
      lappend branch $leaf
      lappend leaf_items [list [$block findInst [get_full_name $leaf]] $x 0]
    }
  }
  place_in_row $leaf_row $leaf_items
  set branch_nets [get_nets -of_objects [get_pins -of_objects $branch -filter "direction==output"]]
  set_dont_touch [concat $branch $branch_nets]
  foreach item [dict get $held capture$cluster] {
    [[lindex $item 1] getInst] setDoNotTouch 1
  }
  puts "cts: receive cluster $cluster capture fishbone of one root and [llength $leaf_items] leaves for [dict size $clock_pins] flops"
}

# Join the supply pins of the new cells
global_connect

# Time against the tree
# The constraints are read again once the tree stands, so that the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -clocks core_clk
report_clock_latency -clocks core_clk
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Give each macro an early tap of its own on the register tree
# The macros are clocked a little ahead of the registers around them, which spares hold
# buffers at their inputs and gives their read paths more time. Each macro gets one buffer
# beside its clock pins, fed from the ungated tree net whose arrival, with the buffer and
# the wire to it, comes closest to the mean arrival of the registers near the macro less the
# lead. A net serves only if its driver lies within reach, because a long wire would delay
# the registers on that net too, and the nearest net serves where none lies within reach.
proc mid_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
proc place_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}

# Collect the ungated nets of the core clock tree, each with its driver's place and arrival
set root_net [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]
set taps {}
set front [list $root_net]
while {$front ne {}} {
  set next {}
  foreach net $front {
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![regexp {^BUF} [get_property $cell ref_name]] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lassign [place_of $output] x y
      lappend taps [list $x $y [mid_arrival $output core_clk slow] [get_full_name [get_nets -of_objects $output]]]
      lappend next [get_nets -of_objects $output]
    }
  }
  set front $next
}
if {$taps eq {}} {
  error "cts: no ungated net in the core clock tree"
}

# Note where the registers are and when their clock arrives
set registers {}
dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
  lappend registers [list {*}[place_of $pin] $time]
}
set register_mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 2}]] / [llength $registers]}]

# Pick the tap of one macro: the net whose estimated arrival comes closest to the aim
# The estimate is the driver's arrival, the buffer and the wire, plus a correction that a
# measured arrival gives on the next round.
proc pick_tap {taps px py target correction} {
  global macro_clock_reach macro_tap_delay macro_tap_wire_delay
  set best {}
  set best_error 1e30
  set nearest {}
  set nearest_distance 1e30
  foreach tap $taps {
    lassign $tap x y time net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
    }
    if {$distance > $macro_clock_reach} {
      continue
    }
    set estimate [expr {$time + $macro_tap_delay + $macro_tap_wire_delay * $distance + $correction}]
    if {abs($estimate - $target) < $best_error} {
      set best [list {*}$tap $estimate]
      set best_error [expr {abs($estimate - $target)}]
    }
  }
  if {$best eq {}} {
    set best [list {*}$nearest [expr {[lindex $nearest 2] + $macro_tap_delay + $macro_tap_wire_delay * $nearest_distance + $correction}]]
  }
  return $best
}

# Tap each macro, then measure and move each tap once or twice towards its aim
set macro_items [dict create]
foreach item [dict get $held macro] {
  dict lappend macro_items [[[lindex $item 1] getInst] getName] $item
}
set macro_buffers {}
set macro_taps [dict create]
dict for {name items} $macro_items {
  lassign [[lindex [lindex $items 0] 1] getAvgXY] - px py
  set px [expr {double($px) / $dbu}]
  set py [expr {double($py) / $dbu}]
  set near [lmap item $registers {
    lassign $item x y time
    if {abs($x - $px) + abs($y - $py) > $macro_register_reach} continue
    set time
  }]
  set target [expr {($near eq {} ? $register_mean : [tcl::mathop::+ {*}$near] / [llength $near]) - $macro_clock_lead}]
  set tap [pick_tap $taps $px $py $target 0.0]
  set net [$block findNet [lindex $tap 3]]
  foreach item $items {
    [lindex $item 1] connect $net
  }
  set buffer [insert_buffer -buffer_cell $macro_tap_buffer -load_pins [lmap item $items {lindex $item 0}] \
    -location [list $px $py] -buffer_name macro_clock_tap -net_name macro_clock_tap]
  lappend macro_buffers $buffer
  dict set macro_taps $name [list $buffer $px $py $target 0.0 $tap]
}
global_connect
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
  estimate_parasitics -placement
  dict for {name entry} $macro_taps {
    lassign $entry buffer px py target correction tap
    set arrival [mid_arrival [lindex [lindex [dict get $macro_items $name] 0] 0] core_clk slow]
    set correction [expr {$correction + $arrival - [lindex $tap 4]}]
    set tap [pick_tap $taps $px $py $target $correction]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    $input disconnect
    $input connect [$block findNet [lindex $tap 3]]
    dict set macro_taps $name [list $buffer $px $py $target $correction $tap]
    puts [format "cts: round %d, macro %s at %.1f ps, aim %.1f ps, now tapped from %s" $round $name $arrival $target [lindex $tap 3]]
  }
}
set_dont_touch [concat $macro_buffers [get_nets -of_objects [get_pins -of_objects $macro_buffers -filter "direction==output"]]]

# Hang the transmit leaf on the tree so that its lanes switch just after the registers' clock
# In shift mode the transmit pins are timed against the mean scan_clk arrival at the
# registers, and a leaf on the clock root would switch them about 100 ps before it. The
# leaf takes the ungated net whose arrival, with the leaf, the flop, the lane driver and the
# port buffer, lands nearest the mean arrival plus a margin. The lanes and the forwarded
# clock share the whole path up to the leaf, so functional timing does not move with it.
set leaf_inst [$block findInst [get_full_name $transmit_leaf]]
lassign [lmap value [$leaf_inst getLocation] {expr {double($value) / $dbu}}] leaf_x leaf_y
set leaf_target [expr {$register_mean + $transmit_shift_margin - $transmit_lane_delay}]
set tap [pick_tap $taps $leaf_x $leaf_y $leaf_target 0.0]
$leaf_inst setDoNotTouch 0
set leaf_input [$leaf_inst findITerm A]
$leaf_input disconnect
$leaf_input connect [$block findNet [lindex $tap 3]]
$leaf_inst setDoNotTouch 1
puts [format "cts: transmit leaf tapped from %s at about %.1f ps, aim %.1f ps" [lindex $tap 3] [lindex $tap 4] $leaf_target]

# Report each macro's clock arrival against its aim
estimate_parasitics -placement
dict for {name items} $macro_items {
  foreach item $items {
    puts [format "cts: macro clock %s at %.1f ps, aim %.1f ps" [get_full_name [lindex $item 0]] \
      [mid_arrival [lindex $item 0] core_clk slow] [lindex [dict get $macro_taps $name] 3]]
  }
}

# Bring the test clock to every domain's registers at one time
# In shift mode scan_clk reaches each domain through the test input of its clock mux, so the
# paths between domains become paths of one clock, and a short tree would miss hold against a
# long one. Each mux's test input gets buffers until the scan clock's arrival there, plus the
# domain's own tree, matches the latest domain at the slow corner. A probe clock on scan_clk
# gives the arrivals and is then deleted.
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set domain_muxes [dict create core_clk u_core_clock_mux.u_mux rx_fwd_clk0 u_rx0_clock_mux.u_mux \
  rx_fwd_clk1 u_rx1_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux]
set shift_latency [dict create]
dict for {clock mux} $domain_muxes {
  set pins [dict get [::clock_arrival::sinks $clock] slow]
  set tree [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set func_pin {}
  set test_pin {}
  foreach pin [get_pins -of_objects [get_cells $mux] -filter "direction==input"] {
    set names [lmap entry [get_property $pin clocks] {get_property $entry name}]
    if {$clock in $names} {
      set func_pin $pin
    }
    if {"scan_probe" in $names} {
      set test_pin $pin
    }
  }
  if {$func_pin eq {} || $test_pin eq {}} {
    error "cts: no functional or test clock input on $mux"
  }
  dict set shift_latency $clock [list [expr {$tree - [mid_arrival $func_pin $clock slow]}] $test_pin]
}
set target 0.0
dict for {clock item} $shift_latency {
  lassign $item tree test_pin
  set target [expr {max($target, $tree + [mid_arrival $test_pin scan_probe slow])}]
}
set scan_chain_cells {}
dict for {clock item} $shift_latency {
  lassign $item tree test_pin
  set mux [$block findInst [get_full_name [get_cells -of_objects $test_pin]]]
  set place [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
  set count 0
  while {$tree + [mid_arrival $test_pin scan_probe slow] < $target - $scan_balance_step / 2.0 && $count < 40} {
    lappend scan_chain_cells [insert_buffer -buffer_cell $scan_balance_buffer -load_pins [list $test_pin] -location $place \
      -buffer_name scan_clock_delay -net_name scan_clock_delay]
    incr count
  }
  puts [format "cts: scan clock into %s through %d buffers, %.1f ps against %.1f ps" $clock $count \
    [expr {$tree + [mid_arrival $test_pin scan_probe slow]}] $target]
}
delete_clock [get_clocks scan_probe]
if {$scan_chain_cells ne {}} {
  set_dont_touch [concat $scan_chain_cells [get_nets -of_objects [get_pins -of_objects $scan_chain_cells -filter "direction==output"]]]
}
global_connect

# Repair setup, then hold at both corners with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
source flow/stage_report.tcl
stage_summary 4_cts
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
