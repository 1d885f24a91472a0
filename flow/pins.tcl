# Pin placement

# Take the pin places of release 1.0's abstract
# Every later release keeps release 1.0's pins, so that a top level built on its abstract takes the
# new layout as it is. The pin placer would place them again from the new netlist's cells.
set pin_places_file flow/pin_places.txt
if {[file exists $pin_places_file]} {
  set handle [open $pin_places_file r]
  set count 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $pin_places_file names $name, which the design lacks"
    }
    foreach old_pin [$bterm getBPins] {
      odb::dbBPin_destroy $old_pin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr count
  }
  close $handle
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  if {$loose ne {}} {
    error "pins: ports without a place in $pin_places_file: [lrange $loose 0 9]"
  }
  puts "pins: $count ports placed as $pin_places_file gives"
  return
}

# Collect the ports of each edge by name
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -unique $names]
}
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set span_west [expr {$centre_x - $transmit_pin_span / 2.0}]
set span_east [expr {$centre_x + $transmit_pin_span / 2.0}]
set receive_west [expr {max($core_llx, $span_west - $receive_pin_span)}]
set receive_east [expr {min($core_urx, $span_east + $receive_pin_span)}]
set edge_groups [list \
  top [list $receive_west $span_west] {rx0_*} \
  top [list $span_east $receive_east] {rx1_*} \
  top [list $span_west $span_east] {tx_*} \
  left [list [expr {$queue_top + 1.0}] $core_ury] {cfg_* rst_* scan_*}]
dict for {port edges} $column_edges {
  lappend edge_groups bottom $edges [list rp${port}_*]
}

# Place the core clock at the centre of the north edge, each forwarded clock amid its lanes
# The receive clusters lie next to the transmit pins, each within a span of its own, so that
# the capture flops' own clock branch stays short.
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $centre_x $die_height] -force_to_die_boundary
place_pin -pin_name rx_fwd_clk0 -layer $pin_ver_layer -location [list [expr {$span_west - $receive_pin_span / 2.0}] $die_height] -force_to_die_boundary
place_pin -pin_name rx_fwd_clk1 -layer $pin_ver_layer -location [list [expr {$span_east + $receive_pin_span / 2.0}] $die_height] -force_to_die_boundary
set placed {core_clk rx_fwd_clk0 rx_fwd_clk1}

# Constrain every other port to its stretch of edge
foreach {edge span patterns} $edge_groups {
  set names [port_names $patterns]
  if {$names eq {}} {
    error "pins: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge {*}$span]
  set placed [concat $placed $names]
  puts "pins: [llength $names] ports of $patterns on $edge [format %.1f-%.1f {*}$span]"
}
set loose {}
foreach port [get_ports *] {
  if {[get_property $port name] ni $placed} {
    lappend loose [get_property $port name]
  }
}
if {$loose ne {}} {
  error "pins: ports without an edge: $loose"
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Move each receive cluster's lanes into bit order on an even pitch, its forwarded clock amid them
# Each lane's capture flops sit under its own pin, so the lanes keep clear of the transmit
# fence, and the gap at the clock leaves room for the clock mux and the capture root. The
# pins are moved after the pin placer, onto tracks of their own layer, so that no other pin
# moves with them.
source flow/receive.tcl
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_ver_layer]]
set pin_tracks [$pin_grid getGridX]
proc move_pin {name x} {
  global block dbu pin_tracks
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set aim [expr {int(round($x * $dbu))}]
  set track [lindex $pin_tracks 0]
  foreach candidate $pin_tracks {
    if {abs($candidate - $aim) < abs($track - $aim)} {
      set track $candidate
    }
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$track - $half}] $y_low [expr {$track + $half}] $y_high
  $bpin setPlacementStatus FIRM
}
foreach cluster {0 1} {
  if {$cluster == 0} {
    set middle [expr {($receive_west + $centre_x - $transmit_reach) / 2.0}]
  } else {
    set middle [expr {($centre_x + $transmit_reach + $receive_east) / 2.0}]
  }
  set lanes [receive_lane_ports $cluster]
  set west_count [expr {[llength $lanes] / 2}]
  move_pin rx_fwd_clk$cluster $middle
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    set side [expr {$lane < $west_count ? -1 : 1}]
    move_pin [lindex $lanes $lane] [expr {$middle + ($lane - $west_count + 0.5) * $receive_lane_pitch + $side * $receive_clock_gap / 2.0}]
  }
  puts [format "pins: %d lanes of receive cluster %d at a pitch of %.3f um, clock at %.1f" [llength $lanes] $cluster $receive_lane_pitch $middle]
}
