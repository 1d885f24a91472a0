# Spare cells and metal revision ties
source flow/settings.tcl
set load_from 3_1_global
source flow/load.tcl
source flow/units.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc um_box {box reach} {
  global dbu
  list [expr {double([$box xMin]) / $dbu - $reach}] [expr {double([$box yMin]) / $dbu - $reach}] \
    [expr {double([$box xMax]) / $dbu + $reach}] [expr {double([$box yMax]) / $dbu + $reach}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Collect the areas that clusters keep out of
# The fences hold the transmit stage and the receive capture rows, and their clock branches
# start at the edge inside them, so the reach around each fence covers those too.
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [um_box $box $spare_fence_reach]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [um_box [$inst getBBox] [expr {$macro_halo + $spare_macro_reach}]]
  }
}
puts "spares: [llength $fence_boxes] fence boxes and [llength $macro_boxes] macros kept clear"

# Set the cluster points on the grid
# A point on a macro moves sideways into the nearer channel beside it, and a point that
# comes too close to another, lies in a fence's reach or leaves the core is dropped.
set half_width [expr {$spare_cluster_width / 2.0}]
set points {}
set dropped 0
for {set y [expr {$core_lly + $spare_pitch / 2.0}]} {$y < $core_ury - $spare_pitch / 4.0} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_llx + $spare_pitch / 2.0}]} {$x < $core_urx} {set x [expr {$x + $spare_pitch}]} {
    set px $x
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $y >= $y0 && $y <= $y1} {
        set px [expr {$px - $x0 < $x1 - $px ? $x0 - $half_width : $x1 + $half_width}]
      }
    }
    set keep [expr {$px - $half_width >= $core_llx && $px + $half_width <= $core_urx}]
    if {$keep && ([inside $px $y $macro_boxes] || [inside $px $y $fence_boxes])} {
      set keep 0
    }
    foreach point $points {
      if {$keep && hypot([lindex $point 0] - $px, [lindex $point 1] - $y) < $spare_min_distance} {
        set keep 0
      }
    }
    if {$keep} {
      lappend points [list $px $y]
    } else {
      incr dropped
    }
  }
}
puts "spares: [llength $points] clusters, $dropped grid points dropped"

# Find the nets that the spares join
set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]]]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$root_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no core clock root net or scan_en net"
}
puts "spares: flops clocked from [$root_net getName]"

# Lay out one cluster's cells in rows from its point
proc place_cluster {insts px py} {
  global block dbu row_height spare_cluster_width core_lly
  set row_step [expr {int(round($row_height * $dbu))}]
  set row [expr {int(($py - $core_lly) / $row_height)}]
  set base_y [expr {int(round($core_lly * $dbu)) + $row * $row_step}]
  set start_x [expr {int(round(($px - $spare_cluster_width / 2.0) * $dbu))}]
  set limit [expr {int(round($spare_cluster_width * $dbu))}]
  set x $start_x
  set y $base_y
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x > $start_x && $x + $width > $start_x + $limit} {
      set x $start_x
      incr y $row_step
    }
    foreach site_row [$block getRows] {
      set row_box [$site_row getBBox]
      if {[$row_box yMin] == $y} {
        $inst setOrient [$site_row getOrient]
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# Check that no spare name is taken
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the design already holds [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    error "spares: the design already holds net [$net getName]"
  }
}

# Build the clusters
# Gate inputs and flop data sit on the cluster's low tie, and the high tie's net waits for a
# change that needs a 1. The gates and the ties are kept from every repair, while the flops
# stay free, because the tree builder and the scan stitch must connect their clock and scan
# pins.
set counts [dict create]
set spare_area 0.0
set index 0
foreach point $points {
  set id [format %02d $index]
  set insts {}
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${id}_tielo]
  set tie_net [odb::dbNet_create $block spare_${id}_low]
  set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] spare_${id}_tiehi]
  set high_net [odb::dbNet_create $block spare_${id}_high]
  foreach {inst net} [list $tie $tie_net $high $high_net] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  lappend insts $tie $high
  foreach {kind master count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${id}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend insts $inst
      dict incr counts $kind
    }
  }
  for {set n 0} {$n < $spare_flop_count} {incr n} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${id}_flop_$n]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $root_net
    lappend insts $inst
    dict incr counts flop
  }
  $tie_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  place_cluster $insts {*}$point
  foreach inst $insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr index
}
set spare_total 0
dict for {kind count} $counts {
  incr spare_total $count
}
puts "spares: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }], [expr {2 * [llength $points]}] ties"
puts [format "spares: %d cells and %d ties, %.1f um2" $spare_total [expr {2 * [llength $points]}] $spare_area]

# Put each metal revision bit's ties beside its read data register
# The pair sits just east of the register, the driving tie first, so that a metal-only
# change moves one short wire. Both ties and the driven net are kept from every repair, and
# the ties are firm, since the repair otherwise moves a tie cell towards its load.
set row_step [expr {int(round($row_height * $dbu))}]
set site_step [expr {int(round($site_width * $dbu))}]
set taken {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [get_cells "u_cfg.rdata_core\\\[$bit\\\]*"]
  if {[llength $register] != 1} {
    error "spares: [llength $register] read data registers for ID bit $bit"
  }
  set register [$block findInst [get_full_name $register]]
  set low [$block findInst "u_cfg.u_metal_revision.g_bit\[$bit\].u_low"]
  set high [$block findInst "u_cfg.u_metal_revision.g_bit\[$bit\].u_high"]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "spares: no tie pair for metal revision bit $bit"
  }
  set driving {}
  foreach inst [list $low $high] {
    set net [[$inst findITerm [expr {$inst eq $low ? "L" : "H"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driving $inst
    }
  }
  if {[llength $driving] != 1} {
    error "spares: metal revision bit $bit is driven by [llength $driving] ties"
  }
  set other [expr {$driving eq $low ? $high : $low}]
  lassign [$register getLocation] x y
  set row [expr {int(round(double($y - [$core yMin]) / $row_step))}]
  set y [expr {[$core yMin] + $row * $row_step}]
  set x [expr {[$core xMin] + int(ceil(double($x + [[$register getMaster] getWidth] - [$core xMin]) / $site_step)) * $site_step}]
  set pair_width [expr {[[$driving getMaster] getWidth] + [[$other getMaster] getWidth]}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $taken {
      lassign $box taken_y taken_x0 taken_x1
      if {$taken_y == $y && $x < $taken_x1 && $x + $pair_width > $taken_x0} {
        set clear 0
        set x $taken_x1
      }
    }
  }
  lappend taken [list $y $x [expr {$x + $pair_width}]]
  foreach site_row [$block getRows] {
    if {[[$site_row getBBox] yMin] == $y} {
      set orient [$site_row getOrient]
    }
  }
  foreach inst [list $driving $other] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  foreach iterm [$driving getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts "spares: metal revision bit $bit from [[$driving getMaster] getName] beside [$register getName]"
}

# Join the supply pins of the new cells
global_connect

write_db $results_dir/3_1_spares.odb
write_def $results_dir/3_1_spares.def
