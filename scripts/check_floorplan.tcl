# Floorplan and scan check
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set die [$block getDieArea]
set die_urx [microns [$die xMax]]
set die_ury [microns [$die yMax]]

# Check the starting utilization on the scan netlist
# Taps and end caps are left out, as they come after the core is sized.
puts "check: starting utilization from $::env(START_DEF)"
set handle [open $::env(START_DEF) r]
set in_components 0
set start_area 0.0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "check: unknown master $master_name in $::env(START_DEF)"
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $master_name]} {
      continue
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $handle
set utilization [expr {100.0 * $start_area / $core_area}]
verdict utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
  [format "%.1f%% of %.1f x %.1f um (target %.0f%%)" $utilization [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] [expr {100.0 * $target_utilization}]]
verdict aspect [expr {abs(($core_urx - $core_llx) / ($core_ury - $core_lly) - $core_aspect) < 0.02}] \
  [format "width over height %.3f" [expr {($core_urx - $core_llx) / ($core_ury - $core_lly)}]]

# Check the macros: column, side, stacking and orientation
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {port[^0-9]*([0-9]+)} [$inst getName] -> port
    dict lappend macros $port $inst
  }
}
verdict macro_count [expr {[dict size $macros] == $column_count && [llength [concat {*}[dict values $macros]]] == 3 * $column_count}] \
  "[llength [concat {*}[dict values $macros]]] macros over ports [lsort [dict keys $macros]]"
set column_pitch [expr {floor(($core_urx - $core_llx) / $column_count / $site_width) * $site_width}]
set queue_tops {}
dict for {port insts} $macros {
  set west [expr {$core_llx + $port * $column_pitch}]
  set east [expr {$port == $column_count - 1 ? $core_urx : $west + $column_pitch}]
  set data {}
  foreach inst $insts {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      verdict queue_macro [expr {[$inst getOrient] eq "MY" && abs([microns [$box xMin]] - $west) < 0.01}] \
        "port $port [$inst getOrient] at x [format %.2f [microns [$box xMin]]] (column west edge [format %.2f $west]), pins face [pin_side $inst]"
      set queue $inst
      lappend queue_tops [microns [$box yMax]]
    } else {
      lappend data $inst
      verdict data_macro [expr {[$inst getOrient] eq "R0" && abs([microns [$box xMax]] - $east) < 0.01}] \
        "port $port $name [$inst getOrient], east edge [format %.2f [microns [$box xMax]]] (column east edge [format %.2f $east]), pins face [pin_side $inst]"
    }
  }
  set data [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $data]
  set low_above [expr {[llength $data] == 2 && [regexp -nocase {high|_hi} [[lindex $data 0] getName]] && [regexp -nocase {low|_lo} [[lindex $data 1] getName]]}]
  verdict data_stack $low_above "port $port: low half above high half"
  verdict queue_bottom [expr {[[$queue getBBox] yMin] == [[[lindex $data 0] getBBox] yMin]}] "port $port: queue macro level with the lower data macro"
}

# Check the keep-outs at the macros
set soft_strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_strips
  }
}
set intruders 0
set uncovered 0
set halo_boxes {}
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu) - 1}]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

  # Look for a soft blockage along the pin edge
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + int($pin_keepout_width * $dbu) / 2 : [$box xMin] - int($pin_keepout_width * $dbu) / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set strip [$blockage getBBox]
    if {[$blockage isSoft] && [$strip xMin] <= $pin_x && $pin_x <= [$strip xMax] && [$strip yMin] <= [$box yMin] && [$strip yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
    continue
  }
  set cell [$other getBBox]
  foreach box $halo_boxes {
    lassign $box llx lly urx ury
    if {[$cell xMin] < $urx && [$cell xMax] > $llx && [$cell yMin] < $ury && [$cell yMax] > $lly} {
      incr intruders
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
verdict pin_keepout [expr {$uncovered == 0}] "$soft_strips soft strips, $uncovered macro pin edges without one"

# Check the pin sides
# North: receive and transmit with the core clock at the centre; south: each root port in
# its own quarter; west: control, resets and scan, above the first queue macro.
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set half_span [expr {$transmit_pin_span / 2.0}]
set west_floor [tcl::mathfunc::min {*}$queue_tops]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set north [expr {$y > $die_ury - 0.5}]
  set south [expr {$y < 0.5}]
  set west [expr {$x < 0.5}]
  if {$name eq "core_clk"} {
    set ok [expr {$north && abs($x - $centre_x) < 1.0}]
  } elseif {[string match tx_* $name]} {
    set ok [expr {$north && abs($x - $centre_x) <= $half_span}]
  } elseif {[regexp {^(rx0_|rx_fwd_clk0)} $name]} {
    set ok [expr {$north && $x < $centre_x - $half_span}]
  } elseif {[regexp {^(rx1_|rx_fwd_clk1)} $name]} {
    set ok [expr {$north && $x > $centre_x + $half_span}]
  } elseif {[regexp {^rp([0-9])_} $name -> port]} {
    set ok [expr {$south && $x >= $core_llx + $port * $column_pitch - 0.01 && ($port == $column_count - 1 || $x <= $core_llx + ($port + 1) * $column_pitch + 0.01)}]
  } elseif {[regexp {^(cfg|rst|scan)} $name]} {
    set ok [expr {$west && $y > $west_floor}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Find the edge on which each scan flop samples
# The inverting stages from the clock source to the clock pin are counted by timing sense.
set net_parity [dict create]
proc net_parity {net} {
  global net_parity
  set name [get_property $net full_name]
  if {![dict exists $net_parity $name]} {
    set parity 0
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
        if {[llength [get_property $input clocks]] > 0} {
          set senses [lsort -unique [lmap edge [get_timing_edges -from $input -to $driver] {get_property $edge sense}]]
          set parity [expr {([string equal $senses negative_unate] + [net_parity [get_nets -of_objects $input]]) % 2}]
          break
        }
      }
    }
    dict set net_parity $name $parity
  }
  return [dict get $net_parity $name]
}
proc sampling {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  set flips [expr {[string match SDFL* [[$inst getMaster] getName]] + [net_parity [get_nets -of_objects $pin]]}]
  return [list [join [lmap clock $clocks {get_property $clock name}] +] [expr {$flips % 2 ? "fall" : "rise"}]]
}

# Trace the scan chains from scan_in to scan_out
# Repairs may have put buffers and inverters into a chain, so the trace passes through them.
proc repeater {inst} {
  set cell [get_cells [$inst getName]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF[HL]} $master]} {
      lappend loads $inst
    } elseif {$depth < 32 && [repeater $inst]} {
      set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $loads
}
proc root_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_mode [[$block findBTerm scan_mode] getNet]
set chained [dict create]
set chain_faults {}
set domains [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$in_port getNet]
  set kinds {}
  set length 0
  while {[llength [set loads [scan_loads $net]]] == 1} {
    set inst [lindex $loads 0]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $index meets [$inst getName] twice"
      break
    }
    dict set chained [$inst getName] $index
    lappend kinds [sampling $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength [scan_loads $net]] > 1} {
    lappend chain_faults "chain $index forks at [$net getName]"
  }
  # The last flop reaches scan_out through an AND cell with scan_mode
  set gate_ok 0
  set driver [[root_net [$out_port getNet]] getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    set roots [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [root_net [$iterm getNet]] : [continue]}}]
    set gate_ok [expr {[string match AND2* [[$gate getMaster] getName]] && $scan_mode in $roots && $net in $roots}]
  }
  if {!$gate_ok} {
    lappend chain_faults "chain $index does not end on an AND of scan_mode at scan_out"
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    lappend chain_faults "chain $index mixes [join $kinds {, }]"
  }
  dict lappend domains [lindex $kinds 0] $length
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] "$scan_chain_count chains: [join [lrange $chain_faults 0 3] {; }]"
verdict scan_cover [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on a chain"
dict for {domain lengths} $domains {
  puts [format "     %-22s %d chains, %s flops" $domain [llength $lengths] [join $lengths { }]]
}

# Check the routing layers
# Signals stay on M1 to M7, and only the supplies reach M8.
lassign [split $signal_layers -] lowest highest
set top_level [[[$db getTech] findLayer $highest] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer M7] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer M7] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
verdict routing_layers [expr {$highest eq "M7" && [string match M* $lowest] && [llength $high_pins] == 0 && $high_wires == 0}] \
  "signals $signal_layers, [llength $high_pins] pins and $high_wires special signal wires above M7"

if {$failures > 0} {
  error "check: $failures checks failed"
}
puts "check: all passed"
