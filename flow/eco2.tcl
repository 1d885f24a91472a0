# ECO 2 on the release 2.0 layout

source flow/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
set out_dir $::env(ECO_OUT_DIR)
set results_dir $base_dir
set load_from 6_final
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set results_dir $out_dir
file mkdir $out_dir/reports

set block [ord::get_db_block]

# Write the loaded database as DEF, for make to hold it to the recorded release 2.0 layout
write_def $out_dir/base.def

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release 2.0 layout"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the release 2.0 layout"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[[eco_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst/$pin has no net"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note every cell's master and place
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $base] instances in the release 2.0 layout"

# Nets of the release logic that the change reads
# Each is named by the cell pins that define it, and its driver is checked, so a layout other than
# the recorded release 2.0 one stops the stage here.
set miss_gate_or [[[pin_net u_cfg.u_miss_gate.u_icg ENA] getFirstOutput] getInst]
set signals [dict create \
  control_enable_write [pin_net u_cfg.u_control_gate.u_icg ENA] \
  miss_event           [pin_net [$miss_gate_or getName] B] \
  clear_miss           [eco_net _054312_] \
  reset_n              [eco_net net6961] \
  wdata1_reset_n       [pin_net {u_cfg.u_entry[0].base[1]$_SDFF_PP0_} D] \
  read_strobe          [eco_net _054287_] \
  address_control      [eco_net _039118_] \
  rdata1_old           [pin_net {u_cfg.rdata_core[1]$_SDFFE_PP0P_} D] \
]
set drivers {
  control_enable_write AO21x1_ASAP7_75t_R
  miss_event           INVx1_ASAP7_75t_R
  clear_miss           AND2x2_ASAP7_75t_R
  reset_n              INVx2_ASAP7_75t_R
  wdata1_reset_n       BUFx3_ASAP7_75t_R
  read_strobe          AND2x2_ASAP7_75t_R
  address_control      AND3x1_ASAP7_75t_R
  rdata1_old           INVx1_ASAP7_75t_L
}
if {[[$miss_gate_or getMaster] getName] ne "OR2x2_ASAP7_75t_R"} {
  error "eco: the miss gate's enable is not driven by the expected OR2"
}
foreach {name master} $drivers {
  set net [dict get $signals $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    error "eco: net [$net getName] ($name) is not driven by a $master"
  }
}

# Spares of cluster 48, beside the control unit's read and miss logic
set cluster spare_48
set low [eco_net ${cluster}_low]
set used {
  flop_0   flop   u_cfg.miss_first     "CONTROL.MISS_FIRST"
  flop_1   flop   u_cfg.miss_counted   "a miss counted since reset or the last clear"
  nor2_0   nor2   {}                   "MISS_FIRST held: no CONTROL write and the bit set"
  ao33_0   ao33   {}                   "MISS_FIRST next state"
  nor2_1   nor2   {}                   "flag held: no clearing write and the flag set"
  oa211_0  oa211  {}                   "flag next state with the synchronous reset"
  oa33_0   oa33   {}                   "miss capture enable"
  inv_0    inv    {}                   "MISS_FIRST in true polarity"
  and5_0   and5   {}                   "read of MISS_FIRST at 0x001"
  or5_0    or5    {}                   "read data bit 1 next state"
}

# Check that each spare is free
foreach {suffix kind register role} $used {
  set inst [eco_inst ${cluster}_$suffix]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop"} {
      if {$pin eq "D" && $net ne $low} {
        error "eco: [$inst getName]/D is not on its tie, so the spare is in use"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        error "eco: [$inst getName]/$pin drives a load, so the spare is in use"
      }
    } elseif {$net ne $low} {
      error "eco: [$inst getName]/$pin is not on its tie, so the spare is in use"
    }
  }
}

# Connect a pin to a net, taking it off its old net
# The spare gates and their tie nets are kept from optimization, which also bars rewiring, so the
# mark is lifted for the change and set again after it.
set touched [dict create]
proc wire_pin {name pin net} {
  global touched
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  foreach object $objects mark $kept {
    $object setDoNotTouch $mark
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set mf_n [pin_net ${cluster}_flop_0 QN]
set counted_n [pin_net ${cluster}_flop_1 QN]
set write [dict get $signals control_enable_write]
set reset_n [dict get $signals reset_n]

# MISS_FIRST: hold unless the control write or the reset enables the gate, then take bit 1
# The control gate's enable is rst | write, and the entry registers' data net is wdata[1] & ~rst.
set mf_hold [new_net eco2_miss_first_hold]
wire_pin ${cluster}_nor2_0 A $write
wire_pin ${cluster}_nor2_0 B $mf_n
wire_pin ${cluster}_nor2_0 Y $mf_hold
set mf_next [new_net eco2_miss_first_next]
wire_pin ${cluster}_ao33_0 A1 $write
wire_pin ${cluster}_ao33_0 A2 [dict get $signals wdata1_reset_n]
wire_pin ${cluster}_ao33_0 A3 [dict get $signals wdata1_reset_n]
foreach pin {B1 B2 B3} {
  wire_pin ${cluster}_ao33_0 $pin $mf_hold
}
wire_pin ${cluster}_ao33_0 Y $mf_next
wire_pin ${cluster}_flop_0 D $mf_next

# Miss-counted flag: hold unless cleared, set by a miss, cleared by the reset
set counted_hold [new_net eco2_miss_counted_hold]
wire_pin ${cluster}_nor2_1 A [dict get $signals clear_miss]
wire_pin ${cluster}_nor2_1 B $counted_n
wire_pin ${cluster}_nor2_1 Y $counted_hold
set counted_next [new_net eco2_miss_counted_next]
wire_pin ${cluster}_oa211_0 A1 [dict get $signals miss_event]
wire_pin ${cluster}_oa211_0 A2 $counted_hold
wire_pin ${cluster}_oa211_0 B $reset_n
wire_pin ${cluster}_oa211_0 C $reset_n
wire_pin ${cluster}_oa211_0 Y $counted_next
wire_pin ${cluster}_flop_1 D $counted_next

# Capture enable: miss & (~MISS_FIRST | clear | nothing counted), into the OR with the reset
set capture [new_net eco2_miss_capture]
wire_pin ${cluster}_oa33_0 A1 $mf_n
wire_pin ${cluster}_oa33_0 A2 [dict get $signals clear_miss]
wire_pin ${cluster}_oa33_0 A3 $counted_n
foreach pin {B1 B2 B3} {
  wire_pin ${cluster}_oa33_0 $pin [dict get $signals miss_event]
}
wire_pin ${cluster}_oa33_0 Y $capture
wire_pin [$miss_gate_or getName] B $capture

# Read MISS_FIRST as bit 1 at 0x001
# Address 0x001 reads 0 in bit 1 before the change, so the new term is ORed into the data input.
set mf [new_net eco2_miss_first]
wire_pin ${cluster}_inv_0 A $mf_n
wire_pin ${cluster}_inv_0 Y $mf
set read_mf [new_net eco2_miss_first_read]
wire_pin ${cluster}_and5_0 A [dict get $signals read_strobe]
wire_pin ${cluster}_and5_0 B [dict get $signals address_control]
wire_pin ${cluster}_and5_0 C $mf
wire_pin ${cluster}_and5_0 D $reset_n
wire_pin ${cluster}_and5_0 E $reset_n
wire_pin ${cluster}_and5_0 Y $read_mf
set rdata1_next [new_net eco2_rdata1_next]
wire_pin ${cluster}_or5_0 A [dict get $signals rdata1_old]
foreach pin {B C D E} {
  wire_pin ${cluster}_or5_0 $pin $read_mf
}
wire_pin ${cluster}_or5_0 Y $rdata1_next
wire_pin {u_cfg.rdata_core[1]$_SDFFE_PP0P_} D $rdata1_next

# Step the metal revision to 1: bit 0's read input moves to the high tie beside it
set tie_low [pin_net {u_cfg.u_metal_revision.g_bit[0].u_low} L]
set tie_high [pin_net {u_cfg.u_metal_revision.g_bit[0].u_high} H]
set revision_loads {}
foreach iterm [$tie_low getITerms] {
  if {[$iterm isInputSignal]} {
    lappend revision_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
if {[llength $revision_loads] != 1} {
  error "eco: the low tie of metal revision bit 0 has [llength $revision_loads] loads, expected 1"
}
foreach load $revision_loads {
  wire_pin {*}$load $tie_high
}
puts "eco: metal revision bit 0 moved from [$tie_low getName] to [$tie_high getName] at [join [lindex $revision_loads 0] /]"

# Nothing was added, removed, moved or resized
if {[llength [$block getInsts]] != [dict size $base]} {
  error "eco: the instance count changed"
}
foreach inst [$block getInsts] {
  if {[dict get $base [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco: [$inst getName] changed master or place"
  }
}

# Write the list of used spares with their distance to their loads
set handle [open $out_dir/spares_used.csv w]
puts $handle "name,kind,cluster,register,role,load_um"
foreach {suffix kind register role} $used {
  set inst [eco_inst ${cluster}_$suffix]
  lassign [inst_center $inst] x y
  set farthest 0
  set out [expr {$kind eq "flop" ? "QN" : "Y"}]
  foreach iterm [[[$inst findITerm $out] getNet] getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  puts $handle [format "%s,%s,48,%s,%s,%.1f" [$inst getName] $kind $register $role [expr {$farthest / 1000.0}]]
}
close $handle
puts "eco: [expr {[llength $used] / 4}] spares used, listed in $out_dir/spares_used.csv"

# The chains are those of the release
file copy -force $base_dir/scan_chains.txt $out_dir/scan_chains.txt

# Time the paths through the changed nets
set changed_pins {}
foreach {suffix kind register role} $used {
  lappend changed_pins [get_pins -of_objects [get_cells ${cluster}_$suffix] -filter "direction == output"]
}
lappend changed_pins [get_pins [$miss_gate_or getName]/Y]
lappend changed_pins [get_pins {u_cfg.rdata_core\[1\]$_SDFFE_PP0P_/QN}]

# The release nets that gained a pin carry their other paths with a new load
dict for {name net} $signals {
  set driver [$net getFirstOutput]
  lappend changed_pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}
proc report_changed {label} {
  global changed_pins out_dir
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      set worst 1e9
      foreach pin $changed_pins {
        foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -scene $scene] {
          set worst [expr {min($worst, [$path slack] * 1e12)}]
        }
      }
      puts [format "eco: %s %s %s worst slack through the changed logic %.1f ps" $label $scene $delay $worst]
    }
  }
  foreach {delay name} {max setup min hold} {
    set file $out_dir/reports/eco2_${label}_$name.rpt
    close [open $file w]
    foreach pin $changed_pins {
      report_checks -through $pin -path_delay $delay -format full_clock_expanded -digits 1 >> $file
    }
  }
}
estimate_parasitics -placement
report_changed place
write_db $out_dir/eco2_place.odb

# Route the changed nets again
# Every net that gained or lost a pin loses its wires, and the incremental global route and the
# detailed router give it new ones.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/eco2_congestion.rpt
set handle [open $out_dir/reports/eco2_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco: [dict size $touched] nets to route again"
estimate_parasitics -global_routing
report_changed global_route

detailed_route -output_drc $out_dir/reports/eco2_route_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
set antennas [check_antennas -report_file $out_dir/reports/eco2_antenna.rpt]
puts "eco: $antennas antenna violations"
check_wiring
global_connect
check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $filler_cells $out_dir/6_final.v

# Time the changed paths on extracted wires, and check slew, load and fanout on the whole layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_changed route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco2_electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
  [sta::max_fanout_violation_count] fanout limits broken"
source flow/stage_report.tcl
stage_summary eco2
