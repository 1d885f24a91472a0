# Eight copies of the abstract on a top-level floorplan
source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set copies 8
set channel 10.0
set margin 10.0
set approach_depth 2.0

# Read the technology, the abstract and every timing model
read_lef $tech_lef
read_lef $handoff_dir/xdec.lef
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_liberty -corner $corner $handoff_dir/xdec_$corner.lib
}
set db [ord::get_db]
set master [$db findMaster xdec]
if {$master eq "NULL"} {
  error "readback: $handoff_dir/xdec.lef has no macro xdec"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "readback: macro xdec [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, [llength [$master getMTerms]] pins"

# Match the abstract's pins with the timing models' ports
# Every signal pin of the abstract must be a port of each model and the other way round.
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
foreach corner {ss tt ff} {
  set cell [get_lib_cells xdec_$corner/xdec]
  if {$cell eq ""} {
    error "readback: xdec_$corner.lib has no cell xdec"
  }
  set model_pins [lmap port [get_lib_pins -of_objects $cell] {get_property $port name}]
  set missing [lmap name $lef_pins {expr {$name in $model_pins ? [continue] : $name}}]
  set extra [lmap name $model_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  if {$missing ne {} || $extra ne {}} {
    error "readback: xdec_$corner.lib lacks [llength $missing] pins of the abstract ([lrange $missing 0 4]) and has [llength $extra] more ([lrange $extra 0 4])"
  }
  puts "readback: xdec_$corner.lib has the [llength $model_pins] signal pins of the abstract"
}

# Build the top-level floorplan with a channel between neighbours
# The west edge carries pins and the east edge none, so copies in the same orientation
# need a channel in front of each west edge for the wires to reach those pins. Each origin
# sits on a multiple of the pin layers' track pitch and of the placement site, so that every
# pin lies on a track of the top as it does in the block.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
set tech [$db getTech]
set site_width [expr {round($site_width * $dbu)}]
set site_height [expr {round($row_height * $dbu)}]
set grid_x [lcm [[$tech findLayer $pin_ver_layer] getPitch] $site_width]
set grid_y [lcm [[$tech findLayer $pin_hor_layer] getPitch] $site_height]
proc on_grid {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}
set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip xdec_octet]
set step_x [on_grid [expr {$width + round($channel * $dbu)}] $grid_x]
set edge_x [on_grid [expr {round($margin * $dbu)}] $grid_x]
set edge_y [on_grid [expr {round($margin * $dbu)}] $grid_y]
set die_x [expr {2 * $edge_x + ($copies - 1) * $step_x + $width}]
set die_y [expr {2 * $edge_y + $height}]
$top setDieArea [odb::Rect 0 0 $die_x $die_y]
for {set index 0} {$index < $copies} {incr index} {
  set inst [odb::dbInst_create $top $master u_xdec$index]
  $inst setOrient R0
  $inst setLocation [expr {$edge_x + $index * $step_x}] $edge_y
  $inst setPlacementStatus FIRM
}
puts "readback: $copies copies of xdec on a top of [expr {double($die_x) / $dbu}] x [expr {double($die_y) / $dbu}] um, [expr {double($step_x) / $dbu}] um apart, origins on a grid of [expr {double($grid_x) / $dbu}] x [expr {double($grid_y) / $dbu}] um"

# Connect every signal pin of every copy to a net of its own
set nets 0
foreach inst [$top getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [odb::dbNet_create $top "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
    incr nets
  }
}

# Check that the copies lie inside the top and apart
set boxes [lmap inst [$top getInsts] {$inst getBBox}]
set overlaps 0
for {set first 0} {$first < $copies} {incr first} {
  set box [lindex $boxes $first]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_x || [$box yMax] > $die_y} {
    error "readback: u_xdec$first lies outside the top"
  }
  for {set second [expr {$first + 1}]} {$second < $copies} {incr second} {
    set other [lindex $boxes $second]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "readback: u_xdec$first overlaps u_xdec$second"
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  error "readback: $overlaps overlaps among the copies"
}
puts "readback: no copy overlaps another or leaves the top"

# Check that every pin sits on its copy's edge with a free approach in front of it
# The abstract obstructs every layer a signal pin uses, so a pin is reached only from
# outside its copy, across the edge it lies on. The approach is a strip as wide as the pin
# and 2 um deep, which must stay inside the top and clear of every other copy.
set reach [expr {round($approach_depth * $dbu)}]
set blocked 0
foreach inst [$top getInsts] {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [$pin xMin]
    set y0 [$pin yMin]
    set x1 [$pin xMax]
    set y1 [$pin yMax]
    if {$x0 == [$outline xMin]} {
      set approach [list [expr {$x0 - $reach}] $y0 $x0 $y1]
    } elseif {$x1 == [$outline xMax]} {
      set approach [list $x1 $y0 [expr {$x1 + $reach}] $y1]
    } elseif {$y0 == [$outline yMin]} {
      set approach [list $x0 [expr {$y0 - $reach}] $x1 $y0]
    } elseif {$y1 == [$outline yMax]} {
      set approach [list $x0 $y1 $x1 [expr {$y1 + $reach}]]
    } else {
      puts "readback: [$inst getName]/[[$iterm getMTerm] getName] lies inside its copy, under the obstructions"
      incr blocked
      continue
    }
    lassign $approach ax0 ay0 ax1 ay1
    set clear [expr {$ax0 >= 0 && $ay0 >= 0 && $ax1 <= $die_x && $ay1 <= $die_y}]
    foreach other [$top getInsts] {
      set box [$other getBBox]
      if {$other ne $inst && $ax0 < [$box xMax] && [$box xMin] < $ax1 && $ay0 < [$box yMax] && [$box yMin] < $ay1} {
        set clear 0
      }
    }
    if {!$clear && [incr blocked] <= 5} {
      puts "readback: the approach to [$inst getName]/[[$iterm getMTerm] getName] is covered or leaves the top"
    }
  }
}
if {$blocked > 0} {
  error "readback: $blocked of $nets pins cannot be approached from outside their copy"
}
puts "readback: every pin lies on its copy's edge with [expr {double($reach) / $dbu}] um free in front of it"

# Find an access point for every pin of every copy
# The router's pin access fails on a pin without one, which an obstruction over the pin's
# approach or a neighbour in front of it would cause.
source $platform_dir/openRoad/make_tracks.tcl
pin_access
set unreachable 0
foreach inst [$top getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [$iterm getPrefAccessPoints]] == 0} {
      if {[incr unreachable] <= 5} {
        puts "readback: no access point for [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unreachable > 0} {
  error "readback: $unreachable of $nets pins have no access point"
}
puts "readback: every one of the $nets signal pins of the $copies copies has an access point"

# Leave the read-back's verdict to the tool hook
set readback_summary "xdec.lef and the timing models placed as $copies copies"
if {[info exists ::env(HANDOFF_READBACK_HOOK)]} {
  source $::env(HANDOFF_READBACK_HOOK)
}
