# Global placement
source flow/settings.tcl
set load_from 2_scan_swap
source flow/load.tcl
source flow/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]

# Feed the transmit lane selects from a branch of their own, and keep the stage as built
# The lane muxes switch the pins on the clock itself, so their selects (the clock pins of the
# muxes and of the select inverters) leave the clock net on one buffer beside the core clock pin,
# which the clock tree must leave alone.
set lane_muxes [transmit_lane_muxes]
set root_net [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]
set select_pins [transmit_select_pins $root_net]
set select_cells [lsort -unique [lmap pin $select_pins {get_cells -of_objects $pin}]]
puts "place: [llength $lane_muxes] lane muxes, [llength $select_pins] select pins on [get_full_name $root_net]"
if {[llength $select_pins] != 2 * [llength $lane_muxes]} {
  error "place: expected two select pins for each lane mux"
}
# The mux selects and the select inverters get one buffer each, so that each edge of the
# clock drives half the load.
set branch_x [expr {double([[[$block findBTerm core_clk] getBBox] xMin]) / $dbu}]
set branch_y [expr {$core_ury - 2.0}]
set mux_names [lmap mux $lane_muxes {get_full_name $mux}]
set mux_selects {}
set inverter_inputs {}
foreach pin $select_pins {
  if {[get_full_name [get_cells -of_objects $pin]] in $mux_names} {
    lappend mux_selects $pin
  } else {
    lappend inverter_inputs $pin
  }
}
set branch {}
foreach {name loads} [list transmit_select $mux_selects transmit_select_invert $inverter_inputs] {
  lappend branch [insert_buffer -buffer_cell $transmit_select_buffer -load_pins $loads -location [list $branch_x $branch_y] \
    -buffer_name $name -net_name $name]
}

# Take the fastest threshold for the stage and the clock root, alike in every lane
# The pins switch on the select path itself, which the 90 ps budget from the core_clk pin bounds.
set db [ord::get_db]
foreach cell [concat $select_cells $branch [core_clock_root]] {
  set inst [$block findInst [get_full_name $cell]]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$transmit_vt twin
  $inst swapMaster [$db findMaster $twin]
}
set lane_nets [get_nets -of_objects [get_pins -of_objects [concat $lane_muxes $select_cells $branch] -filter "direction==output"]]
set_dont_touch [concat $select_cells $branch $lane_nets]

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

# Fix the core clock root on the first free sites under the core clock pin
set root [$block findInst [get_full_name [core_clock_root]]]
set root_width [[$root getMaster] getWidth]
set row_step [expr {int(round($row_height * $dbu))}]
set site_step [expr {int(round($site_width * $dbu))}]
set pin_x [expr {int(round($centre_x * $dbu))}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] yMax] > [$core yMax] - 8 * $row_step} {
    lappend taken [$inst getBBox]
  }
}
set root_site {}
for {set row 1} {$row <= 4 && $root_site eq {}} {incr row} {
  set y [expr {[$core yMax] - $row * $row_step}]
  foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
    set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_step + $shift * 4) * $site_step - $root_width / 2 / $site_step * $site_step}]
    set free 1
    foreach box $taken {
      if {[$box xMin] < $x + $root_width && [$box xMax] > $x && [$box yMin] < $y + $row_step && [$box yMax] > $y} {
        set free 0
      }
    }
    if {$free} {
      set root_site [list $x $y]
      break
    }
  }
}
if {$root_site eq {}} {
  error "place: no free site for the core clock root under core_clk"
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] == [lindex $root_site 1] && [$row_box xMin] <= [lindex $root_site 0] && [lindex $root_site 0] < [$row_box xMax]} {
    $root setOrient [$row getOrient]
  }
}
$root setLocation {*}$root_site
$root setPlacementStatus FIRM
puts "place: core clock root [$root getName] at [lmap value $root_site {format %.2f [expr {double($value) / $dbu}]}]"

# Hold the transmit stage beside the core clock pin
fence transmit [concat $select_cells $branch [transmit_flops]] \
  [list [expr {$centre_x - $transmit_reach}] [expr {$core_ury - $transmit_depth}] [expr {$centre_x + $transmit_reach}] $core_ury]

# Hold the receive capture flops under their cluster's pins
# The box spans the cluster's placed pins, so that no lane runs far along the edge.
foreach cluster {0 1} {
  set pin_xs {}
  foreach port [get_ports [list rx${cluster}_valid rx${cluster}_data* rx_fwd_clk$cluster]] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend pin_xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  }
  set west [expr {max($core_llx, [tcl::mathfunc::min {*}$pin_xs] - $capture_margin)}]
  set east [expr {min($core_urx, [tcl::mathfunc::max {*}$pin_xs] + $capture_margin)}]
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
