# Receive lane layout

# Lane ports of a receive cluster, in their order along the edge
proc receive_lane_ports {cluster} {
  set names {}
  set width [llength [get_ports rx${cluster}_data*]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "rx${cluster}_data\[$bit\]"
  }
  lappend names rx${cluster}_valid
  return $names
}

# Cells of one lane from its pin: the buffers in line, then the rising and falling capture flops
# The chain follows single loads through buffers and delay cells and ends where the net
# reaches the two flops of the lane.
proc receive_lane_cells {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
      continue
    }
    break
  }
  set rise {}
  set fall {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFH)} $master]} {
      lappend rise $inst
    } elseif {[regexp {^(SDFL|DFFL)} $master]} {
      lappend fall $inst
    }
  }
  if {[llength $loads] != 2 || [llength $rise] != 1 || [llength $fall] != 1} {
    error "receive: $port_name does not end on one rising and one falling capture flop"
  }
  return [dict create chain $chain rise $rise fall $fall net $net]
}

# Centre of a pin in microns
proc receive_pin_x {port_name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port_name] getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
}

# Fix cells in one row of the north edge, each as near its aim as the row allows
# Row 1 is the top row of the core. Cells go west to east, each at the first free site at
# or after its aim, and each keeps a slot of the given width, so that a wider cell of the
# same slot can later take its place without a new legalization.
proc place_in_row {row items} {
  global row_height site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_step [expr {int(round($row_height * $dbu))}]
  set site_step [expr {int(round($site_width * $dbu))}]
  set y [expr {[$core yMax] - $row * $row_step}]

  # Note what already stands in the row, apart from the cells to be placed
  set moving [dict create]
  foreach item $items {
    dict set moving [[lindex $item 0] getName] 1
  }
  set taken {}
  foreach other [$block getInsts] {
    if {![$other isPlaced] || [dict exists $moving [$other getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMin] < $y + $row_step && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set orient R0
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $y} {
      set orient [$candidate getOrient]
    }
  }

  set floor [$core xMin]
  foreach item [lsort -real -index 1 $items] {
    lassign $item inst aim slot
    set width [[$inst getMaster] getWidth]
    set slot [expr {max($width, int(round($slot * $dbu)))}]
    set x [expr {int(round($aim * $dbu)) - $width / 2}]
    set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / $site_step)) * $site_step}]
    set x [expr {max($x, $floor)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $taken {
        if {[lindex $box 0] < $x + $slot && [lindex $box 1] > $x} {
          set x [expr {[$core xMin] + int(ceil(double([lindex $box 1] - [$core xMin]) / $site_step)) * $site_step}]
          set moved 1
        }
      }
    }
    if {$x + $slot > [$core xMax]} {
      error "receive: no room in row $row for [$inst getName]"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $slot}]]
    set floor [expr {$x + $slot}]
  }
}

# Row of each part of the capture block, counted from the top row of the core
# The port buffers lie in the top row, the fixed delay cells and the chosen one below them,
# then the flops in their tiers and the clock leaves under the flops.
proc receive_row {part} {
  global receive_lane_base capture_tiers
  set base [llength $receive_lane_base]
  switch $part {
    buffer {return 1}
    pad {return [expr {2 + $base}]}
    flop {return [expr {3 + $base}]}
    leaf {return [expr {3 + $base + 2 * $capture_tiers}]}
  }
  error "receive: no row for $part"
}
