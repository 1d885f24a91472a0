# Floorplan
source flow/settings.tcl
set load_from netlist
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of the scan netlist
# Flops are counted at the size of their scan twin, which replaces them in the next stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  foreach {plain scan} $scan_swap_map {
    set twin_name [string map [list $plain $scan] [$master getName]]
    if {[string match ${plain}* [$master getName]] && [set twin [$db findMaster $twin_name]] ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: scan netlist %.0f um2 of cells, %.0f um2 of %d macros" $cell_area $macro_area [llength $macros]]

# Take the frozen core, sized at RTL freeze at the target utilization and twice as wide as tall
set rows $frozen_core_rows
set sites $frozen_core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites, %.1f%% from the scan netlist" $core_width $core_height $rows $sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros of each root port
# The port index is the first digit after "port" in the instance name.
proc macro_port {inst} {
  if {![regexp {port[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "floorplan: no port index in macro [$inst getName]"
  }
  return $index
}
set macro_roles [dict create]
foreach inst $macros {
  set port [macro_port $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set role queue
  } elseif {[regexp -nocase {(^|[._])(u_)?(wd_)?(low|lo)([._]|$)|_low} [$inst getName]]} {
    set role low
  } elseif {[regexp -nocase {(^|[._])(u_)?(wd_)?(high|hi)([._]|$)|_high} [$inst getName]]} {
    set role high
  } else {
    error "floorplan: macro [$inst getName] is neither a queue nor a low or high data macro"
  }
  if {[dict exists $macro_roles $port $role]} {
    error "floorplan: port $port has two $role macros"
  }
  dict set macro_roles $port $role $inst
}

# Check that every port has its three macros
set queue_master [$db findMaster fakeregfile_128x64]
set data_master [$db findMaster fakeram7_64x256]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
if {[lsort -integer [dict keys $macro_roles]] ne [list 0 1 2 3]} {
  error "floorplan: macros found for ports [dict keys $macro_roles], expected 0 to 3"
}
set channel_width [expr {$core_width / $column_count - $queue_width - $data_width}]
puts [format "floorplan: port columns %.2f um wide, channels %.2f um" [expr {$core_width / $column_count}] $channel_width]
if {$channel_width < $min_channel_width} {
  error "floorplan: channel of $channel_width um is under $min_channel_width um"
}

# Place the macros of each port column
# Data macros stand on the east side (low above high, pins facing west), the queue macro on the
# west side at the bottom, mirrored so that its pins face east.
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set macro_y [expr {ceil(($core_lly + $south_band_height) / $macro_y_grid) * $macro_y_grid}]
set column_pitch [expr {floor($core_width / $column_count / $site_width) * $site_width}]
dict for {port roles} $macro_roles {
  set column_west [expr {$core_llx + $port * $column_pitch}]
  set column_east [expr {$port == $column_count - 1 ? $core_urx : $column_west + $column_pitch}]
  set data_x [expr {$column_east - $data_width}]
  place_macro -macro_name [[dict get $roles queue] getName] -location [list $column_west $macro_y] -orientation MY -exact
  place_macro -macro_name [[dict get $roles high] getName] -location [list $data_x $macro_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $roles low] getName] -location [list $data_x [expr {$macro_y + $data_height + $data_macro_gap}]] -orientation R0 -exact
  foreach role {queue high low} {
    [dict get $roles $role] setPlacementStatus FIRM
  }
  dict set column_edges $port [list $column_west $column_east]
}
set queue_top [expr {$macro_y + $queue_height}]
set data_top [expr {$macro_y + 2 * $data_height + $data_macro_gap}]
puts [format "floorplan: macros from y %.2f, queue top %.2f, data top %.2f" $macro_y $queue_top $data_top]

# Keep room for hold buffers at the macro pins
# Soft blockages keep global placement off the strip, while repairs and legalization may still use it.
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $urx $lly [expr {$urx + $pin_keepout_width}] $ury]
  } else {
    set region [list [expr {$llx - $pin_keepout_width}] $lly $llx $ury]
  }
  create_blockage -region $region -soft
}

source flow/pins.tcl

# Cut rows at the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# Keep M5 off the edge of each macro over its pins
# Wires that cross a macro on M6 would otherwise drop onto its pins from directly above, on
# M5 at the macro's edge, and break spacing with the macro grid's vias beside the pins. The
# guard stops short of the nearest macro strap.
set m5 [[ord::get_db_tech] findLayer M5]
set guard [expr {int(round($pin_edge_guard * $dbu))}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $guard}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $guard}] [$box yMax]
  }
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
