# Scan chain stitching by location
source flow/settings.tcl
set load_from 3_1_spares
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its source, counting the inverting stages
# The parity of each clock net is kept, so that every net is traced once.
set net_parity [dict create]
proc net_parity {net} {
  global net_parity
  set name [get_property $net full_name]
  if {[dict exists $net_parity $name]} {
    return [dict get $net_parity $name]
  }
  set parity 0
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set next {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set next $input
        break
      }
    }
    if {$next ne {}} {
      set senses [lsort -unique [lmap edge [get_timing_edges -from $next -to $driver] {get_property $edge sense}]]
      if {$senses eq "negative_unate"} {
        set parity 1
      } elseif {$senses ne "positive_unate"} {
        error "scan_stitch: clock through [get_property $next full_name] is $senses"
      }
      set parity [expr {($parity + [net_parity [get_nets -of_objects $next]]) % 2}]
    }
  }
  dict set net_parity $name $parity
  return $parity
}
proc clock_edge {inst} {
  set flips [string match SDFL* [[$inst getMaster] getName]]
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  incr flips [net_parity [get_nets -of_objects $clock_pin]]
  return [expr {$flips % 2 ? "fall" : "rise"}]
}

# Group the scan flops by clock domain and edge
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set key [list [get_property [lindex $clocks 0] name] [clock_edge $inst]]
  dict lappend groups $key $inst
}

# Share the chains out in proportion to the flops, at least one per group
set total 0
dict for {key insts} $groups {
  incr total [llength $insts]
}
if {[dict size $groups] > $scan_chain_count} {
  error "scan_stitch: [dict size $groups] domains and edges for $scan_chain_count chains"
}
set shares [dict create]
set given 0
dict for {key insts} $groups {
  set share [expr {max(1, int(floor(double([llength $insts]) * $scan_chain_count / $total)))}]
  dict set shares $key $share
  incr given $share
}
while {$given < $scan_chain_count} {
  set best {}
  set best_load 0
  dict for {key insts} $groups {
    set load [expr {double([llength $insts]) / [dict get $shares $key]}]
    if {$load > $best_load} {
      set best $key
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}
while {$given > $scan_chain_count} {
  set best {}
  set best_load 1e30
  dict for {key insts} $groups {
    set count [dict get $shares $key]
    set load [expr {double([llength $insts]) / max(1, $count - 1)}]
    if {$count > 1 && $load < $best_load} {
      set best $key
      set best_load $load
    }
  }
  dict incr shares $best -1
  incr given -1
}

# Order each group in serpentine stripes and cut it into chains of equal length
proc stripe_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Tell the first stage of a synchronizer by its data, which comes from another clock
proc crossing_stage {inst domain} {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    return 0
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$source getName]] -filter "name == CLK"] clocks]
  return [expr {[llength $clocks] == 1 && [get_property [lindex $clocks 0] name] ne $domain}]
}

set chains {}
dict for {key insts} $groups {
  set count [dict get $shares $key]
  set ordered [stripe_order $insts [expr {int($scan_stripe_height * $dbu)}]]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set c 0} {$c < $count} {incr c} {
    set chain [lrange $ordered [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
    # End no chain on a synchronizer's first stage.
    if {[crossing_stage [lindex $chain end] [lindex $key 0]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![crossing_stage [lindex $chain $k] [lindex $key 0]]} {
          set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
          break
        }
      }
    }
    lappend chains [list $key $chain]
  }
}

# Find or make the net on a pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
# The flops have QN only, so the data inverts at each stage.
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [$db findMaster $scan_and_cell]
set buffer_master [$db findMaster $port_buffer]
set report [open $results_dir/scan_chains.txt w]
set index 0
foreach item $chains {
  lassign $item key chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no port scan_in or scan_out for chain $index"
  }
  set previous [$in_port getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # Gate scan_out by scan_mode
  # The netlist drives scan_out with a constant, so that driver gives way to a kit AND cell.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  # A buffer behind the gate drives the pin, since every port that switches needs one.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $scan_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  set box [$out_port getBBox]
  set x [expr {max([[$block getCoreArea] xMin], [$box xMin])}]
  $gate setLocation $x [$box yMin]
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] [$box yMin]
  foreach inst [list $gate $buffer] {
    $inst setDoNotTouch 1
    $inst setPlacementStatus PLACED
  }

  puts $report "chain $index [lindex $key 0] [lindex $key 1] [llength $chain] [join [lmap inst $chain {$inst getName}] { }]"
  puts "scan_stitch: chain $index [lindex $key 0] [lindex $key 1] [llength $chain] flops"
  incr index
}
close $report

# Join the supply pins of the new cells
global_connect

write_db $results_dir/3_2_stitch.odb
write_def $results_dir/3_2_stitch.def
