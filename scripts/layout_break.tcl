# Broken layout copies
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(BREAK_DEF)
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(BREAK_MODE)

# Make the chosen fault
# clock_leaf makes the leaf buffer of the earliest core_clk register a delay cell and moves
# it to the far corner of the core, so that its registers become the latest. lane_delay makes every buffer on the receive lane with the most of them a delay
# cell. The fault's name goes beside the layout, so that the failure can be matched to it.
switch $mode {
  clock_leaf {
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
      if {[regexp {^SDFH} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
      }
    }
    set leaf NULL
    foreach item [lsort -real -index 1 $arrivals] {
      set earliest [lindex $item 0]
      set driver [get_pins -of_objects [get_nets -of_objects $earliest] -filter "direction==output"]
      set cell [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$cell ne "NULL" && [regexp {^BUF} [[$cell getMaster] getName]]} {
        set leaf $cell
        break
      }
    }
    if {$leaf eq "NULL"} {
      error "layout break: no core_clk register behind a leaf buffer"
    }
    set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    puts "layout break: [$leaf getName] ([[$leaf getMaster] getName]), the leaf of [get_full_name $earliest], becomes [$slow getName] at the far corner of the core"
    $leaf swapMaster $slow
    set core [$block getCoreArea]
    lassign [$leaf getLocation] x y
    set far_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - [$slow getWidth] : [$core xMin]}]
    set far_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - [$slow getHeight] : [$core yMin]}]
    $leaf setLocation $far_x $far_y
    set fault [$leaf getName]
  }
  lane_delay {
    set best ""
    set best_buffers {}
    foreach port [get_ports {rx0_data* rx1_data*}] {
      set buffers {}
      set net [[$block findBTerm [get_full_name $port]] getNet]
      while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          break
        }
        lappend buffers $inst
        set net [[$inst findITerm Y] getNet]
      }
      if {[llength $buffers] > [llength $best_buffers]} {
        set best [get_full_name $port]
        set best_buffers $buffers
      }
    }
    if {[llength $best_buffers] == 0} {
      error "layout break: no receive lane with a buffer on its pin's net"
    }
    set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    foreach inst $best_buffers {
      $inst swapMaster $slow
    }
    set fault $best
    puts "layout break: the [llength $best_buffers] buffers of $best become [$slow getName]"
  }
  default {
    error "layout break: unknown mode $mode"
  }
}
# Drop the signal routing
# The fault moves or resizes cells under their wires, which extraction refuses, so the
# copy is timed on wires estimated from its placement.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "layout break: dropped the wiring of $dropped nets"

write_def $::env(BREAK_OUTPUT)
set handle [open $::env(BREAK_OUTPUT).fault w]
puts $handle $fault
close $handle
puts "layout break: wrote $::env(BREAK_OUTPUT)"
