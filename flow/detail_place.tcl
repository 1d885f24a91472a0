# Repair and detailed placement
source flow/settings.tcl
set load_from 3_2_stitch
source flow/load.tcl
source flow/units.tcl
keep_transmit_room
source flow/receive.tcl

# Size the transmit state flops alike and keep them and their outputs as built
# Every load of a state flop but its lane driver (the next state and the scan chain) hangs
# on one buffer beside the flop, so that each lane's flop drives the same small load. The
# flops are held only from here on, since scan stitching connects them first.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set state_flops [transmit_state_flops]
set driver_names [lmap driver [transmit_lane_drivers] {get_full_name $driver}]
foreach flop $state_flops {
  set inst [$block findInst [get_full_name $flop]]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$transmit_vt twin
  regsub {x[0-9]+_} $twin ${transmit_flop_size}_ twin
  $inst swapMaster [$db findMaster $twin]
  set output [get_pins -of_objects $flop -filter "direction==output"]
  set side_loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if {[get_full_name [get_cells -of_objects $load]] ni $driver_names} {
      lappend side_loads $load
    }
  }
  if {[llength $side_loads] > 0} {
    set held_loads [lsearch -all -inline -not -exact [lmap load $side_loads {
      expr {[[$block findInst [get_full_name [get_cells -of_objects $load]]] isDoNotTouch] ? [get_cells -of_objects $load] : ""}
    }] ""]
    if {[llength $held_loads] > 0} {
      unset_dont_touch $held_loads
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $transmit_side_buffer -load_pins $side_loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name transmit_side -net_name transmit_side
    if {[llength $held_loads] > 0} {
      set_dont_touch $held_loads
    }
  }
}
set_dont_touch [concat $state_flops [get_nets -of_objects [get_pins -of_objects $state_flops -filter "direction==output"]]]

# Put a buffer on every port and keep it through the repairs
# Sign-off asks for a buffer at each port that switches. The clock ports get theirs from
# the clock tree, as the root buffer ahead of each clock mux.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Buffer the inputs that buffer_ports leaves out, which case analysis holds in functional mode
set block [ord::get_db_block]
foreach port [get_ports {scan_mode scan_en scan_in*}] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}] [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer -net $net -location $location -buffer_name scan_port -net_name scan_port
}

# Fix each receive lane's port buffer and delay cells under its pin, and keep the lanes as built
# Every lane gets the same port buffer, the same fixed delay cells and at first the same last
# delay cell, which the padding stage after the clock tree exchanges lane by lane. That cell
# keeps a slot as wide as the widest cell of its set, so that the exchange needs no
# legalization. Repairs would put hold buffers into these paths at random, so the lanes,
# their flops and their nets are left out of every repair.
set db [ord::get_db]
set pad_slot 0.0
foreach master $receive_pad_cells {
  set pad_slot [expr {max($pad_slot, double([[$db findMaster $master] getWidth]) / $dbu)}]
}
set core_ury [expr {double([[$block getCoreArea] yMax]) / $dbu}]
foreach cluster {0 1} {
  set group [$block findGroup receive$cluster]
  set rows [dict create]
  foreach port_name [receive_lane_ports $cluster] {
    set cells [receive_lane_cells $port_name]
    if {[llength [dict get $cells chain]] != 1} {
      error "detail_place: $port_name has [llength [dict get $cells chain]] buffers, not one port buffer"
    }
    set buffer [lindex [dict get $cells chain] 0]
    $buffer swapMaster [$db findMaster $receive_port_buffer]
    set x [receive_pin_x $port_name]
    dict lappend rows [receive_row buffer] [list $buffer $x 0]
    set kept [list $buffer]
    set driver $buffer
    set row [receive_row buffer]
    foreach master [concat $receive_lane_base [list $receive_default_pad]] {
      incr row
      set cell [insert_buffer -buffer_cell $master -net [get_nets [[[$driver findITerm Y] getNet] getName]] \
        -location [list $x [expr {$core_ury - $row * $row_height}]] -buffer_name rx${cluster}_lane_delay -net_name rx${cluster}_lane_delay]
      set driver [$block findInst [get_full_name $cell]]
      dict lappend rows $row [list $driver $x [expr {$row == [receive_row pad] ? $pad_slot : 0}]]
      lappend kept $driver
    }
    set cells [receive_lane_cells $port_name]
    lappend kept [dict get $cells rise] [dict get $cells fall]
    foreach inst $kept {
      $inst setDoNotTouch 1
      $group addInst $inst
    }
    [[$block findBTerm $port_name] getNet] setDoNotTouch 1
    foreach inst [dict get $cells chain] {
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  dict for {row items} $rows {
    place_in_row $row $items
  }
  puts "detail_place: receive cluster $cluster, [llength [receive_lane_ports $cluster]] lanes with a $receive_port_buffer, then $receive_lane_base and $receive_default_pad"
}

# Buffer the scan enable and repair slew, load and fanout
# The scan enable is held by case analysis in the functional constraints, so its net is named
# to the repair. A held net shows no transition to the timer, which then leaves weak inverters
# on the scan enable and scan mode nets, so the hold on both is lifted while they are
# buffered against real slews.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_held_ports $place_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
join_fences

# Legalize, then repair setup on the legal placement and refine
detailed_placement
estimate_parasitics -placement
repair_design

# Leave the transmit pins out of setup repair
# Until the clock tree is built the state flops see the whole clock net ahead of their leaf,
# which no repair can mend; the transmit trial times them with a stand-in leaf instead. The exception
# lives in this session only and is not written to the constraints.
set_false_path -to [get_ports {tx_fwd_clk tx_valid tx_data*}]

# Leave the receive pins out of setup repair too
# The lanes are padded to meet the clock that the capture branch will give, which the ideal
# clocks of this stage lack, and their cells are kept as built, so no repair can touch them.
# The exception also lives in this session only.
set_false_path -from [get_ports {rx0_valid rx0_data* rx1_valid rx1_data*}]
repair_timing -setup -setup_margin $place_setup_margin
join_fences
detailed_placement
improve_placement
check_placement -verbose

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
