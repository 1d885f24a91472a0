# Unit queries

# Lane drivers of the transmit stage, the gates that drive the transmit pins or their port buffers
proc transmit_lane_drivers {} {
  set drivers {}
  foreach port [get_ports {tx_fwd_clk tx_valid tx_data*}] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
    if {[llength $driver] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
    }
    if {[llength $driver] != 1} {
      error "units: transmit pin [get_full_name $port] has [llength $driver] drivers"
    }
    lappend drivers [get_cells -of_objects $driver]
  }
  return $drivers
}

# State flops of the transmit lanes, the two registers that drive each lane driver directly
proc transmit_state_flops {} {
  set flops {}
  foreach driver [transmit_lane_drivers] {
    foreach input [get_pins -of_objects $driver -filter "direction==input"] {
      set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      set cell [get_cells -of_objects $source]
      if {[llength $source] != 1 || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        error "units: [get_full_name $input] is not driven by a flop"
      }
      lappend flops $cell
    }
  }
  return $flops
}

# Root cell of the core clock, the first cell behind the core_clk pin and its port buffer
proc core_clock_root {} {
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction==input"]]
  if {[llength $cell] == 1 && [regexp {^BUF} [get_property $cell ref_name]]} {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
  }
  if {[llength $cell] != 1} {
    error "units: the core_clk pin reaches [llength $cell] cells"
  }
  return $cell
}

# Register behind a pin, through buffers and inverters, or nothing
proc register_behind {pin} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $cell
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return {}
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return {}
}

# Launch flops of the transmit stage: the registers that feed the lane drivers and those before them
proc transmit_flops {} {
  set flops {}
  set front [transmit_lane_drivers]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach cell $front {
      foreach input [get_pins -of_objects $cell -filter "direction==input && name != CLK && name != SE && name != SI"] {
        set register [register_behind $input]
        if {$register ne {}} {
          lappend next $register
        }
      }
    }
    set flops [concat $flops $next]
    set front $next
  }
  return [lsort -unique $flops]
}

# Capture flops of a receive cluster, the registers that its lane pins feed, through the port
# buffer and delay cells of each lane
proc receive_capture_flops {cluster} {
  set flops {}
  foreach port [get_ports [list rx${cluster}_valid rx${cluster}_data*]] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]
    while {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} {
      set output [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction==output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    }
    foreach load $loads {
      lappend flops [get_cells -of_objects $load]
    }
  }
  return $flops
}

# Stand in for the core clock tree with one buffer before every load but the transmit branch
# Until the tree is built, the clock root drives every register pin, and the transmit state
# flops, which keep a branch of their own, would see that whole net.
proc stand_in_clock_trunk {buffer_cell} {
  set root_net [get_nets -of_objects [get_pins -of_objects [core_clock_root] -filter "direction==output"]]
  set loads {}
  foreach pin [get_pins -of_objects $root_net -filter "direction==input"] {
    if {![[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isDoNotTouch]} {
      lappend loads $pin
    }
  }
  set block [ord::get_db_block]
  lassign [[$block findInst [get_full_name [core_clock_root]]] getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  return [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location -buffer_name clock_trunk -net_name clock_trunk]
}

# Hierarchy prefix and column of each root port, from its macros
# The port index is the first digit after "port" in a macro's name, and the prefix is the part
# of the name up to and including that word.
proc port_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {^(.*?port[^0-9.]*([0-9]+))[.]} [$inst getName] -> prefix port]} {
      error "units: no port in macro [$inst getName]"
    }
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    if {[dict exists $columns $port]} {
      lassign [dict get $columns $port] - old_west old_east
      set west [expr {min($west, $old_west)}]
      set east [expr {max($east, $old_east)}]
    }
    dict set columns $port [list $prefix $west $east]
  }
  return $columns
}

# Join the cells that stand inside a fence to its group
# Repairs add and resize cells without a group, and an exclusive fence may hold only its
# members, so each cell whose centre lies in a fence joins that fence before legalizing.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          continue
        }
        set cell_box [$inst getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "units: $joined cells joined the fence they stand in"
}

# Port buffers of the transmit lanes that the balance and the trim on the routed layout may
# resize, the buffers that drive tx_valid and tx_data; the forwarded clock's buffer is not trimmed
proc transmit_port_buffers {} {
  set buffers {}
  foreach port [get_ports {tx_valid tx_data*}] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]
    if {[llength $driver] != 1 || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
      error "units: transmit pin [get_full_name $port] has no port buffer"
    }
    lappend buffers [get_cells -of_objects $driver]
  }
  return $buffers
}

# Room kept on the right of a port buffer of the given master, in sites
# The balance and the trim swap a master in place, and a wider one grows to the right of the
# placed cell's origin, so the room is the widest trim master's width less the placed buffer's.
proc transmit_port_room {master} {
  global transmit_trim_buffers site_width
  set db [ord::get_db]
  set widest 0
  foreach candidate $transmit_trim_buffers {
    set widest [expr {max($widest, [[$db findMaster $candidate] getWidth])}]
  }
  set extra [expr {max(0, $widest - [[$db findMaster $master] getWidth])}]
  set site [expr {int(round($site_width * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  return [expr {($extra + $site - 1) / $site}]
}

# Keep that room free in every legalization up to the shift stage on the routed layout
# Placement padding lives in the session only, so each stage that legalizes sets it again. The
# fill before detailed routing takes the room too, and the balance and the trim take the fill
# out before they swap a buffer into the room.
proc keep_transmit_room {} {
  set groups [dict create]
  foreach buffer [transmit_port_buffers] {
    dict lappend groups [transmit_port_room [get_property $buffer ref_name]] $buffer
  }
  dict for {room buffers} $groups {
    set_placement_padding -instances $buffers -right $room
    puts "units: $room sites kept on the right of [llength $buffers] transmit port buffers"
  }
}
