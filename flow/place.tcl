# Global placement
source flow/settings.tcl
set load_from 2_scan_swap
source flow/load.tcl
source flow/units.tcl
source flow/receive.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]

# Build every transmit lane from the same cells, and keep the stage as built
# Each pin switches from one of its lane's two state flops through its lane driver, and the
# forwarded clock is one more such lane, so all lanes take the fastest threshold and one size.
# The state flops are sized once the scan chains are stitched.
set db [ord::get_db]
set lane_drivers [transmit_lane_drivers]
set state_flops [transmit_state_flops]
puts "place: [llength $lane_drivers] lane drivers, [llength $state_flops] state flops"
if {[llength $state_flops] != 2 * [llength $lane_drivers]} {
  error "place: expected two state flops for each lane driver"
}
foreach cell [concat $lane_drivers [core_clock_root]] {
  set inst [$block findInst [get_full_name $cell]]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$transmit_vt twin
  $inst swapMaster [$db findMaster $twin]
}

# Give every transmit pin a port buffer behind its lane driver
# The forwarded clock's buffer is one size smaller, which puts its edges a few picoseconds
# after the lanes' and centres the lanes in their window at the slow corner.
set output_buffers {}
foreach driver $lane_drivers {
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==output"]]
  set port [get_ports -of_objects $net]
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] [expr {$core_ury - 1.0}]]
  set cell [expr {[get_full_name $port] eq "tx_fwd_clk" ? $transmit_clock_buffer : $transmit_output_buffer}]
  lappend output_buffers [insert_buffer -buffer_cell $cell -net $net -location $location \
    -buffer_name transmit_output -net_name transmit_output]
}
set lane_nets [get_nets -of_objects [get_pins -of_objects [concat $lane_drivers $output_buffers] -filter "direction==output"]]
set_dont_touch [concat $lane_drivers $output_buffers $lane_nets]

# Fence a unit into a box of the core
proc fence {name cells box} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {int(round($value * $dbu))}}]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "place: [llength $cells] cells of $name in [join [lmap value $box {format %.1f $value}] { }]"
}

# Fix a cell on the first free sites under a pin of the north edge
# A cell given room keeps that many free sites on its right, which no later cell fixed here
# takes either, and the search reaches further (rows and steps of four sites) for such cells.
set kept_room {}
proc fix_under_pin {inst pin_x {room 0}} {
  global block core row_height site_width dbu kept_room
  set width [[$inst getMaster] getWidth]
  set row_step [expr {int(round($row_height * $dbu))}]
  set site_step [expr {int(round($site_width * $dbu))}]
  set pin_x [expr {int(round($pin_x * $dbu))}]
  set room [expr {$room * $site_step}]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && [[$other getBBox] yMax] > [$core yMax] - 8 * $row_step} {
      set box [$other getBBox]
      set extra [expr {[dict exists $kept_room [$other getName]] ? [dict get $kept_room [$other getName]] : 0}]
      lappend taken [list [$box xMin] [expr {[$box xMax] + $extra}] [$box yMin] [$box yMax]]
    }
  }
  if {$room > 0} {
    set rows 8
    set shifts {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10}
  } else {
    set rows 4
    set shifts {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6}
  }
  set site {}
  for {set row 1} {$row <= $rows && $site eq {}} {incr row} {
    set y [expr {[$core yMax] - $row * $row_step}]
    foreach shift $shifts {
      set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_step + $shift * 4) * $site_step - $width / 2 / $site_step * $site_step}]
      set free 1
      foreach box $taken {
        lassign $box box_xmin box_xmax box_ymin box_ymax
        if {$box_xmin < $x + $width + $room && $box_xmax > $x && $box_ymin < $y + $row_step && $box_ymax > $y} {
          set free 0
        }
      }
      if {$free} {
        set site [list $x $y]
        break
      }
    }
  }
  if {$site eq {}} {
    error "place: no free site for [$inst getName] under its pin"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [lindex $site 1] && [$row_box xMin] <= [lindex $site 0] && [lindex $site 0] < [$row_box xMax]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation {*}$site
  $inst setPlacementStatus FIRM
  if {$room > 0} {
    dict set kept_room [$inst getName] $room
  }
  puts [format "place: %s fixed at %s, %.2f um from its pin" [$inst getName] [lmap value $site {format %.2f [expr {double($value) / $dbu}]}] \
    [expr {(abs([lindex $site 0] + $width / 2 - $pin_x) + [$core yMax] - [lindex $site 1] - $row_step / 2) / double($dbu)}]]
}

# Fix the core clock root under the core clock pin
fix_under_pin [$block findInst [get_full_name [core_clock_root]]] $centre_x

# Fix each receive clock mux under its forwarded-clock pin
# The capture flops' own branch starts at the mux, so a mux placed away from its pin would
# delay every capture clock by the wire to it and back.
foreach cluster {0 1} {
  set pin_box [[$block findBTerm rx_fwd_clk$cluster] getBBox]
  set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports rx_fwd_clk$cluster]] -filter "direction==input"]]
  if {[llength $mux] != 1} {
    error "place: rx_fwd_clk$cluster drives [llength $mux] cells"
  }
  fix_under_pin [$block findInst [get_full_name $mux]] [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
}

# Fix each port buffer under its pin, so that every pin wire is short and alike
# The buffers that the balance and the trim on the routed layout may resize keep room on their
# right for the widest master the trim offers, so that any of them fits where the buffer stands.
set port_room [transmit_port_room $transmit_output_buffer]
set trimmed_buffers [lmap buffer [transmit_port_buffers] {get_full_name $buffer}]
foreach buffer $output_buffers {
  set port [get_ports -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]]
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  set room [expr {[get_full_name $buffer] in $trimmed_buffers ? $port_room : 0}]
  fix_under_pin [$block findInst [get_full_name $buffer]] [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] $room
}
keep_transmit_room

# Hold the transmit stage beside the core clock pin
fence transmit [concat $lane_drivers $state_flops [transmit_flops]] \
  [list [expr {$centre_x - $transmit_reach}] [expr {$core_ury - $transmit_depth}] [expr {$centre_x + $transmit_reach}] $core_ury]

# Fix each lane's capture flops under its pin and fence the cluster's rows
# The lanes take turns over tiers of two rows, the rising flop above the falling one, so that
# every pair stands under its own pin at about the same distance from it. The rows above are
# kept for each lane's port buffer and delay cells, and the row below for the clock leaves. The box ends at the transmit fence, since fences must not overlap.
set transmit_west [expr {$centre_x - $transmit_reach}]
set transmit_east [expr {$centre_x + $transmit_reach}]
foreach cluster {0 1} {
  set lanes [receive_lane_ports $cluster]
  set rows [dict create]
  set flops {}
  set pin_xs {}
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    set port_name [lindex $lanes $lane]
    set cells [receive_lane_cells $port_name]
    set x [receive_pin_x $port_name]
    set row [expr {[receive_row flop] + 2 * ($lane % $capture_tiers)}]
    dict lappend rows $row [list [dict get $cells rise] $x 0]
    dict lappend rows [expr {$row + 1}] [list [dict get $cells fall] $x 0]
    lappend flops [dict get $cells rise] [dict get $cells fall]
    lappend pin_xs $x
  }
  dict for {row items} $rows {
    place_in_row $row $items
  }

  set distances {}
  foreach lane $lanes {
    set cells [receive_lane_cells $lane]
    foreach edge {rise fall} {
      set box [[dict get $cells $edge] getBBox]
      set dx [expr {abs(double([$box xMin] + [$box xMax]) / 2 / $dbu - [receive_pin_x $lane])}]
      set dy [expr {$core_ury - double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      lappend distances [expr {$dx + $dy}]
    }
  }
  puts [format "place: receive cluster %d, %d capture flops fixed %.2f to %.2f um from their pins" $cluster [llength $flops] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]

  set west [expr {max($core_llx, [tcl::mathfunc::min {*}$pin_xs] - $capture_margin)}]
  set east [expr {min($core_urx, [tcl::mathfunc::max {*}$pin_xs] + $capture_margin)}]
  if {$cluster == 0} {
    set east [expr {min($east, $transmit_west)}]
  } else {
    set west [expr {max($west, $transmit_east)}]
  }
  fence receive$cluster [receive_capture_flops $cluster] [list $west [expr {$core_ury - $capture_depth}] $east $core_ury]
}

# Join the supply pins of the new cells
global_connect

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $results_dir/3_1_global.odb
write_def $results_dir/3_1_global.def
