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

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Take out the buffers that the tree builder put between the clock pins and the clock muxes
# Each mux stands under its pin, and a buffer there would delay the transmit selects, which
# switch the transmit pins, and the receive capture branches.
set port_buffers {}
foreach port {core_clk rx_fwd_clk0 rx_fwd_clk1 cfg_clk} {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^BUF} [get_property $cell ref_name]]} {
      lappend port_buffers [get_full_name $cell]
    }
  }
}
if {$port_buffers ne {}} {
  puts "cts: removing [llength $port_buffers] buffers behind the clock pins: $port_buffers"
  remove_buffers {*}$port_buffers
}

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

# Hang each macro on the register tree, on the net one level above the nearest leaf
# The macro clock pins then see the clock a buffer stage before the registers around them,
# which spares hold buffers at their inputs and gives their read paths more time. Only nets
# that reach the clock root through buffers alone serve, so that no macro lands behind a
# clock gate.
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
set root_net [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]
set parents [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1 || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set parent [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  dict set parents [get_full_name $parent] $parent
}
set parent_places {}
dict for {name parent} $parents {
  if {![ungated $parent $root_net]} {
    continue
  }
  set driver [get_pins -of_objects $parent -filter "direction==output"]
  lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
  lappend parent_places [list $x $y [$block findNet $name]]
}
if {$parent_places eq {}} {
  error "cts: no ungated net above a leaf of the core clock tree"
}
foreach item [dict get $held macro] {
  lassign $item pin iterm net
  lassign [$iterm getAvgXY] - px py
  set best {}
  set best_distance 1e30
  foreach place $parent_places {
    lassign $place x y parent
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: macro pin %s on %s, %.1f um from its driver" [get_full_name $pin] [$best getName] [expr {$best_distance / double($dbu)}]]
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

# Repair setup, then hold at both corners with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
source flow/stage_report.tcl
stage_summary 4_cts
write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
