# Abstract and netlist of the block
source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

read_db $results_dir/6_final.odb
puts "handoff: abstract session on $results_dir/6_final.odb"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}
proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# Find the layers the block uses for its own wiring
# Every routing layer from M1 up to the top signal layer carries the block's rails, wires and
# macro pins. The supply straps above it are the block's supply pins and need no obstruction.
set signal_top [lindex [split $signal_layers -] 1]
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstructed [$layer getName]
  if {[$layer getName] eq $signal_top} {
    break
  }
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die does not start at the origin"
}

# Collect the supply straps on the pin layer of the grid
set strap_layer M8
set straps [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      dict lappend straps $net_name [rect $box]
    }
  }
  if {![dict exists $straps $net_name]} {
    error "abstract: $net_name has no strap on $strap_layer"
  }
}

# Check that nothing but the straps lies above the obstructed layers
# A strap or a pin above the top signal layer, other than the straps on their own layer,
# would make the free layers of the abstract untrue. Signal wiring is held to the signal
# layers by the router and judged by the sign-off routing check.
set above {}
set past 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$past && [$layer getName] ne $strap_layer} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $signal_top} {
    set past 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $above} {
          error "abstract: [$net getName] has a strap on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $obstructed} {
        error "abstract: pin [$bterm getName] lies on [[$box getTechLayer] getName], above the obstructed layers"
      }
    }
  }
}

# Write the macro header
set lef_file $handoff_dir/xdec.lef
set lef [open $lef_file w]
puts $lef "# Abstract of xdec written from $results_dir/6_final.odb by flow/handoff_abstract.tcl"
puts $lef "# [join $obstructed {, }] are obstructed over the whole block."
puts $lef "# $strap_layer carries only the VDD and VSS straps, which are the supply pins, and is free between them."
puts $lef "# [join $above {, }] and the cut layers above $signal_top are free over the whole block."
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO xdec"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN xdec 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"
puts $lef "  SYMMETRY X Y ;"

# Write every signal pin with its shapes
set clocks {core_clk rx_fwd_clk0 rx_fwd_clk1 cfg_clk scan_clk tx_fwd_clk}
set pin_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name in $clocks ? "CLOCK" : "SIGNAL"}] ;"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "    PORT\n      LAYER [[$box getTechLayer] getName] ;\n        [rect $box]\n    END"
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "abstract: pin $name has no shape"
  }
  puts $lef "  END $name"
  incr pin_count
}

# Write the supply pins as their straps
foreach {net_name use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT\n      LAYER $strap_layer ;"
  foreach shape [dict get $straps $net_name] {
    puts $lef "        $shape"
  }
  puts $lef "    END"
  puts $lef "  END $net_name"
}

# Obstruct the block's own layers over the whole outline
puts $lef "  OBS"
foreach layer $obstructed {
  puts $lef "    LAYER $layer ;\n      [rect $die]"
}
puts $lef "  END"
puts $lef "END xdec\n\nEND LIBRARY"
close $lef
puts "handoff: wrote $lef_file, $pin_count signal pins, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on $strap_layer, [join $obstructed {, }] obstructed, [join $above {, }] free"

# Write the netlist without cells that have no function
# Taps, fillers and decaps have no timing view, so the top level's timer could not link them.
set netlist_file $handoff_dir/xdec.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $netlist_file
puts "handoff: wrote $netlist_file without $tap_master, filler and decap cells"
