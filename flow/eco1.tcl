# ECO 1 on the release layout

source flow/settings.tcl
set release_dir $::env(ECO_RELEASE_DIR)
set out_dir $::env(ECO_OUT_DIR)
set logic_netlist $::env(ECO_LOGIC)
set results_dir $release_dir
set load_from 6_final
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set results_dir $out_dir
file mkdir $out_dir/reports

set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note every release cell's master and place
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $release] instances in the release layout"

# Find the inverted core reset and its buffer tree
# The reset synchronizer's last stage feeds an OR with scan_mode, whose output is the inverted
# reset of the RTL. Every net reached from there through buffers alone carries the same value.
set reset_stage [eco_inst {u_core_reset.stage\[1\]$_DFF_PN1_}]
set reset_roots {}
foreach iterm [[pin_net $reset_stage QN] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match OR2x* $master]} {
    lappend reset_roots [pin_net [$iterm getInst] Y]
  }
}
if {[llength $reset_roots] != 1} {
  error "eco: expected one OR after the core reset synchronizer, found [llength $reset_roots]"
}
set reset_nets $reset_roots
set frontier $reset_roots
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        set out [pin_net $inst Y]
        lappend reset_nets $out
        lappend next $out
      }
    }
  }
  set frontier $next
}
puts "eco: [llength $reset_nets] nets carry the inverted core reset"

proc nearest_reset {point} {
  global reset_nets
  set best {}
  set best_distance 1e18
  foreach net $reset_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [inst_center [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# Create the new flops beside the registers that they join
# Each flop takes the clock leaf and scan enable of its neighbour and goes into the scan chain
# just ahead of it.
set new_insts {}
set targets [dict create]
set chain_inserts {}
proc add_flop {name neighbour} {
  global block flop_master new_insts targets chain_inserts
  set inst [odb::dbInst_create $block $flop_master $name]
  set source [eco_inst $neighbour]
  [$inst findITerm CLK] connect [pin_net $source CLK]
  [$inst findITerm SE] connect [pin_net $source SE]
  set scan_net [pin_net $source SI]
  [$source findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  set out [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_qn"]
  [$inst findITerm QN] connect $out
  [$source findITerm SI] connect $out
  lappend new_insts $inst
  dict set targets $name [inst_center $source]
  lappend chain_inserts [list $name $neighbour]
  return $inst
}

set port_ports [dict create]
set flag_buffer BUFx4f_ASAP7_75t_R
for {set p 0} {$p < 4} {incr p} {
  set issued [eco_inst "u_port$p.request_issued\$_SDFF_PP0_"]
  set flag [add_flop "u_port$p.rule3_stall\$_SDFF_PP0_" [$issued getName]]
  dict set port_ports "port_reset_n\[$p\]" [nearest_reset [inst_center $issued]]
  dict set port_ports "present_n\[$p\]" [pin_net [eco_inst "u_port$p.present\$_SDFF_PP0_"] QN]
  dict set port_ports "response_ready_n\[$p\]" [pin_net [eco_inst "u_port$p.response_ready\$_SDFF_PP0_"] QN]
  dict set port_ports "header_credit_n\[$p\]" [pin_net [eco_inst "u_port$p.header_credit\$_SDFF_PP0_"] QN]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_ports "header_count_n\[[expr {$p * 8 + $bit}]\]" \
      [pin_net [eco_inst "u_port$p.header_count\\\[$bit\\\]\$_SDFF_PP0_"] QN]
  }
  dict set port_ports "request_issued_next\[$p\]" [pin_net $issued D]

  # Drive the flag's long wire to the control unit from a buffer beside the flop
  set repeater [odb::dbInst_create $block [$db findMaster $flag_buffer] "eco1_stall_buffer_$p"]
  [$repeater findITerm A] connect [pin_net $flag QN]
  set stall_wire [odb::dbNet_create $block "eco1_stall_$p"]
  [$repeater findITerm Y] connect $stall_wire
  lappend new_insts $repeater
  dict set targets [$repeater getName] [inst_center $issued]
  dict set port_ports "stall_n\[$p\]" $stall_wire
  set stall_next [odb::dbNet_create $block "eco1_stall_next_$p"]
  [$flag findITerm D] connect $stall_next
  dict set port_ports "stall_next\[$p\]" $stall_next
}

for {set bit 0} {$bit < 16} {incr bit} {
  set count [add_flop "u_cfg.stall_count\\\[$bit\\\]\$_SDFFE_PP0P_" "u_cfg.stale_count\\\[$bit\\\]\$_SDFFE_PP0P_"]
  dict set port_ports "count_n\[$bit\]" [pin_net $count QN]
  set count_next [odb::dbNet_create $block "eco1_count_next_$bit"]
  [$count findITerm D] connect $count_next
  dict set port_ports "count_next\[$bit\]" $count_next

  # Move the read data register onto the patched next state
  set read_register [eco_inst "u_cfg.rdata_core\\\[$bit\\\]\$_SDFFE_PP0P_"]
  dict set port_ports "rdata_core_next\[$bit\]" [pin_net $read_register D]
  [$read_register findITerm D] disconnect
  set read_next [odb::dbNet_create $block "eco1_read_next_$bit"]
  [$read_register findITerm D] connect $read_next
  dict set port_ports "read_next\[$bit\]" $read_next
}
set cfg_point [inst_center [eco_inst {u_cfg.access_pending$_SDFF_PP0_}]]
dict set port_ports cfg_reset_n [nearest_reset $cfg_point]
dict set port_ports access_pending_n [pin_net [eco_inst {u_cfg.access_pending$_SDFF_PP0_}] QN]
dict set port_ports access_write_n [pin_net [eco_inst {u_cfg.access_write$_SDFFE_PP0P_}] QN]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set port_ports "access_address_n\[$bit\]" [pin_net [eco_inst "u_cfg.access_address\\\[$bit\\\]\$_SDFFE_PP0P_"] QN]
}

# Copy the patch logic's cells
# Its ports map onto the nets above, and its own nets get new names.
set handle [open $logic_netlist r]
set text [read $handle]
close $handle
set logic_nets [dict create]
set cell_count 0
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set logic_master [$db findMaster $master]
  if {$logic_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $logic_master "eco1_logic_[string trimleft $name _]"]
  foreach {pin_all pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set net_name [string trim $net_name]
    if {[dict exists $port_ports $net_name]} {
      set net [dict get $port_ports $net_name]
    } elseif {[dict exists $logic_nets $net_name]} {
      set net [dict get $logic_nets $net_name]
    } elseif {[regexp {^_\d+_$} $net_name]} {
      set net [odb::dbNet_create $block "eco1_logic_net[string trim $net_name _]"]
      dict set logic_nets $net_name $net
    } else {
      error "eco: patch logic net $net_name maps to no net of the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL" || $net eq ""} {
      error "eco: $master $name pin $pin net $net_name does not connect"
    }
    $iterm connect $net
  }
  lappend new_insts $inst
  incr cell_count
}
puts "eco: $cell_count patch logic cells, [llength $chain_inserts] flops, 4 flag buffers"

# Aim each logic cell at the middle of the cells that it connects
# Flops aim at their neighbours. Logic cells take the mean of every connected cell that
# already has an aim or stands in the release layout, over a few rounds.
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {![string match eco1_logic_* $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} continue
        if {[string match *rule3_stall* $other_name] || [string match eco1_stall_buffer_* $other_name]} {
          continue
        }
        if {[dict exists $targets $other_name]} {
          lassign [dict get $targets $other_name] x y
        } elseif {[dict exists $release $other_name]} {
          lassign [inst_center $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    dict set targets [$inst getName] $cfg_point
  }
}

# Clear fill next to each aim and place the new cells there
# Fill cells are listed by row in x order. Each new cell takes the nearest run of touching fill
# cells that is at least as wide as itself, and goes where that run began, so the legalizer has
# nothing left to move. Every release cell is locked while it runs.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set row_ys [lsort -integer [dict keys $fill_rows]]
set fill_removed 0
set search_x 60000
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] aim_x aim_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e18
  foreach y $row_ys {
    set dy [expr {abs($y + 135 - $aim_y)}]
    if {$dy > 20000 || $dy >= $best_distance} continue
    set fills [dict get $fill_rows $y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0 w0
      if {abs($x0 - $aim_x) > $search_x} continue
      set end [expr {$x0 + $w0}]
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count} {
        lassign [lindex $fills [expr {$last + 1}]] nx nw
        if {$nx != $end} break
        incr last
        set end [expr {$nx + $nw}]
      }
      if {$end - $x0 < $width} continue
      set distance [expr {abs($x0 + $width / 2 - $aim_x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $y $first $last]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName] near its aim"
  }
  lassign $best y first last
  set fills [dict get $fill_rows $y]
  set orient [[lindex $fills $first 2] getOrient]
  set x [lindex $fills $first 0]
  foreach fill [lrange $fills $first $last] {
    odb::dbInst_destroy [lindex $fill 2]
    incr fill_removed
  }
  dict set fill_rows $y [lreplace $fills $first $last]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: $fill_removed fill cells taken out next to the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] && [dict get $release $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
puts "eco: $moved release cells moved or resized by the legalizer"
if {$moved > 0} {
  error "eco: the legalizer moved release cells"
}
set distance 0.0
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [inst_center $inst] nx ny
  set distance [expr {max($distance, (abs($nx - $x) + abs($ny - $y)) / 1000.0)}]
}
puts [format "eco: new cells placed at most %.1f um from their aims" $distance]

# Fill the gaps again
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the chains with the new flops in them
set handle [open $release_dir/scan_chains.txt r]
set chains [split [string trim [read $handle]] \n]
close $handle
foreach insert $chain_inserts {
  lassign $insert name neighbour
  set found 0
  set updated {}
  foreach line $chains {
    set words [split $line " "]
    set at [lsearch -exact [lrange $words 5 end] $neighbour]
    if {$at >= 0} {
      set members [linsert [lrange $words 5 end] $at $name]
      set line [join [concat [lrange $words 0 3] [llength $members] $members] " "]
      incr found
    }
    lappend updated $line
  }
  if {$found != 1} {
    error "eco: $neighbour is in $found scan chains"
  }
  set chains $updated
}
set handle [open $out_dir/scan_chains.txt w]
puts $handle [join $chains \n]
close $handle

# Time the touched paths on placement estimates
set touched_ends {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend touched_ends [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend touched_ends [get_pins "u_cfg.rdata_core\\\[$bit\\\]\$_SDFFE_PP0P_/D"]
}
proc report_touched {label} {
  global touched_ends out_dir
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      set worst 1e9
      foreach path [find_timing_paths -to $touched_ends -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -scene $scene] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
      puts [format "eco: %s %s %s worst slack of the touched ends %.1f ps" $label $scene $delay $worst]
    }
  }
  foreach {delay name} {max setup min hold} {
    set file $out_dir/reports/eco1_${label}_$name.rpt
    report_checks -to $touched_ends -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 > $file
    report_checks -to $touched_ends -path_delay $delay -format full_clock_expanded -digits 1 >> $file
  }
}
estimate_parasitics -placement
report_touched place
write_db $out_dir/eco1_place.odb

# Route the touched nets again
# Every net with a new or moved pin loses its wires, and the incremental global route and the
# detailed router give it new ones.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [pin_net [eco_inst "u_cfg.rdata_core\\\[$bit\\\]\$_SDFFE_PP0P_"] D]
  dict set touched [$net getName] $net
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco1_congestion.rpt
set handle [open $out_dir/reports/eco1_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco: [dict size $touched] nets to route again"
estimate_parasitics -global_routing
report_touched global_route

detailed_route -output_drc $out_dir/reports/eco1_route_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
set antennas [check_antennas -report_file $out_dir/reports/eco1_antenna.rpt]
puts "eco: $antennas antenna violations"
check_wiring
global_connect
check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $filler_cells $out_dir/6_final.v

# Time the touched paths on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_touched route
source flow/stage_report.tcl
stage_summary eco1
