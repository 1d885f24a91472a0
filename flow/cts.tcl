# Clock tree
source flow/settings.tcl
set load_from 3_place
set load_corners {slow fast}
source flow/load.tcl
source flow/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# The macros hang on the register tree after it is built, the transmit selects stay on the
# clock root, and each receive cluster's capture flops get a short branch of their own.
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach item [clock_pins [get_cells [$inst getName]]] {
      dict lappend held macro $item
    }
  }
}
set transmit_branch [get_cells {transmit_select*}]
unset_dont_touch $transmit_branch
foreach cell $transmit_branch {
  set inst [$block findInst [get_full_name $cell]]
  set iterm [$inst findITerm A]
  dict lappend held transmit [list [get_pins -of_objects $cell -filter "direction==input"] $iterm [$iterm getNet]]
}
foreach cluster {0 1} {
  foreach cell [receive_capture_flops $cluster] {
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
if {[llength [dict get $held macro]] != 16 || [llength [dict get $held transmit]] != 2} {
  error "cts: expected 16 macro clock pins and 2 transmit selects"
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

# Put the transmit selects back on the clock root
foreach item [dict get $held transmit] {
  lassign $item pin iterm net
  $iterm connect $net
}
set_dont_touch $transmit_branch

# Give each cluster's capture flops their own branch from the clock root
# A root buffer over the flops drives one leaf buffer for each group of flops along the
# edge, so that the capture clock stays well ahead of the FIFO tree.
foreach cluster {0 1} {
  set items [dict get $held capture$cluster]
  set keyed {}
  set xs {}
  set ys {}
  foreach item $items {
    lassign $item pin iterm net
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  set root [insert_buffer -buffer_cell $capture_buffer -load_pins [lmap item $items {lindex $item 0}] \
    -location $centre -buffer_name rx${cluster}_capture_root -net_name rx${cluster}_capture_root]
  set branch [list $root]
  set ordered [lsort -integer -index 0 $keyed]
  set groups [expr {int(ceil(double([llength $ordered]) / $capture_group_size))}]
  set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $ordered [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set gx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]) / $dbu}]
    set gy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
    lappend branch [insert_buffer -buffer_cell $capture_buffer -load_pins [lmap item $group {lindex $item 2}] \
      -location [list $gx $gy] -buffer_name rx${cluster}_capture_leaf -net_name rx${cluster}_capture_leaf]
  }
  set branch_nets [get_nets -of_objects [get_pins -of_objects $branch -filter "direction==output"]]
  set_dont_touch [concat $branch $branch_nets]
  puts "cts: receive cluster $cluster capture branch of [llength $branch] buffers for [llength $items] flops"
}

# Hang each macro on the register tree, one level above the nearest leaf where it can
# The macro clock pins then see the clock a buffer stage before the registers around them,
# which spares hold buffers at their inputs and gives their read paths more time. A net
# above a leaf serves only if its driver lies within reach, since a long wire to the macro
# would delay every register below that net. Otherwise the macro takes the nearest leaf
# net. Only nets that reach the clock root through buffers alone serve, so that no macro
# lands behind a clock gate.
proc ungated {net root_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[get_full_name $net] eq [get_full_name $root_net]} {
      return 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  }
  return 0
}
proc driver_place {net} {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  return [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
}
set root_net [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]
set leaves [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set leaf [get_nets -of_objects $pin]
  dict set leaves [get_full_name $leaf] $leaf
}
set candidates [dict create leaf {} parent {}]
set parents [dict create]
dict for {name leaf} $leaves {
  if {![ungated $leaf $root_net]} {
    continue
  }
  dict lappend candidates leaf [list {*}[driver_place $leaf] [$block findNet $name]]
  set driver [get_pins -of_objects $leaf -filter "direction==output"]
  set parent [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  if {[get_full_name $parent] ne [get_full_name $root_net] && ![dict exists $parents [get_full_name $parent]]} {
    dict set parents [get_full_name $parent] 1
    dict lappend candidates parent [list {*}[driver_place $parent] [$block findNet [get_full_name $parent]]]
  }
}
if {[dict get $candidates leaf] eq {}} {
  error "cts: no ungated leaf net of the core clock tree"
}
proc nearest {places px py} {
  set best {}
  set best_distance 1e30
  foreach place $places {
    lassign $place x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set reach [expr {$macro_clock_reach * $dbu}]
foreach item [dict get $held macro] {
  lassign $item pin iterm net
  lassign [$iterm getAvgXY] - px py
  lassign [nearest [dict get $candidates parent] $px $py] best distance
  set level "above a leaf"
  if {$distance > $reach} {
    lassign [nearest [dict get $candidates leaf] $px $py] best distance
    set level "on a leaf"
  }
  $iterm connect $best
  puts [format "cts: macro pin %s %s, on %s, %.1f um from its driver" [get_full_name $pin] $level [$best getName] [expr {$distance / double($dbu)}]]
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

# Bring the test clock to every domain's registers at one time
# In shift mode scan_clk reaches each domain through the test input of its clock mux, so the
# paths between domains become paths of one clock, and a short tree would miss hold against a
# long one. Each mux's test input gets buffers until the scan clock's arrival there, plus the
# domain's own tree, matches the latest domain at the slow corner. A probe clock on scan_clk
# gives the arrivals and is then deleted.
proc mid_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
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
