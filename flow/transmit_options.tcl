# Transmit stage options
source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set option [expr {[info exists ::env(TRANSMIT_OPTION)] ? $::env(TRANSMIT_OPTION) : "as_built"}]
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results_dir/4_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Lane stages to rebuild in place of each lane mux and its pin buffer
# Each entry names the cells from the select inputs to the pin. The NAND stages keep the
# consensus term of the mux, and the stages that invert swap the two selects, so that the
# forwarded clock still rises with core_clk.
set options {
  as_built     {}
  aoi_inv      {complex AOI222xp33_ASAP7_75t_SL INVx3_ASAP7_75t_SL}
  nand_inv     {nand NAND2xp5_ASAP7_75t_SL NAND3x1_ASAP7_75t_SL INVx3_ASAP7_75t_SL}
  nand_inv_trim {nand NAND2xp5_ASAP7_75t_SL NAND3x1_ASAP7_75t_SL INVx3_ASAP7_75t_SL INVx2_ASAP7_75t_SL}
}
if {![dict exists $options $option]} {
  error "transmit options: no option $option"
}
set stage [dict get $options $option]

# Release the stage for editing
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Rebuild every lane beside its pin buffer
set lanes 42
for {set lane 0} {$lane < $lanes && $stage ne {}} {incr lane} {
  set mux [$block findInst u_tx.u_lane\[$lane\].u_mux]
  set mux_out [[$mux findITerm Y] getNet]
  set buffer [[lindex [lmap iterm [$mux_out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  set pin_net [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] x y
  foreach inst [list $mux $buffer] {
    $inst setDoNotTouch 0
  }
  set select [[$mux findITerm A1] getNet]
  set rise [[$mux findITerm A2] getNet]
  set select_n [[$mux findITerm B1] getNet]
  set fall [[$mux findITerm B2] getNet]
  odb::dbInst_destroy $buffer
  odb::dbInst_destroy $mux
  lassign $stage kind first join drive trim
  set last_master [expr {$lane == $lanes - 1 && $trim ne "" ? $trim : $drive}]
  if {$kind eq "complex"} {
    set drive_cell [add_cell $join lane${lane}_drive $x $y]
    set mid [odb::dbNet_create $block lane${lane}_mid]
    [$drive_cell findITerm A] connect $mid
    [$drive_cell findITerm Y] connect $pin_net
    set mux_cell [add_cell $first lane${lane}_mux [expr {$x - [[$drive_cell getMaster] getWidth]}] $y]
    foreach {pin net} [list A1 $select A2 $rise B1 $select_n B2 $fall C1 $rise C2 $fall Y $mid] {
      [$mux_cell findITerm $pin] connect $net
    }
    continue
  }
  set drive_cell [add_cell $last_master lane${lane}_drive $x $y]
  set mid [odb::dbNet_create $block lane${lane}_mid]
  [$drive_cell findITerm A] connect $mid
  [$drive_cell findITerm Y] connect $pin_net
  set x [expr {$x - [[$drive_cell getMaster] getWidth]}]
  set join_cell [add_cell $join lane${lane}_join $x $y]
  set terms {}
  foreach pin {A B C} {
    set net [odb::dbNet_create $block lane${lane}_term$pin]
    [$join_cell findITerm $pin] connect $net
    lappend terms $net
  }
  [$join_cell findITerm Y] connect $mid
  foreach pin {A B C} net $terms inputs [list [list $select_n $rise] [list $select $fall] [list $rise $fall]] {
    set x [expr {$x - [[$join_cell getMaster] getWidth]}]
    set gate [add_cell $first lane${lane}_term${pin}_gate $x $y]
    [$gate findITerm A] connect [lindex $inputs 0]
    [$gate findITerm B] connect [lindex $inputs 1]
    [$gate findITerm Y] connect $net
  }
}

# Time the pins as the sign-off timer does, with the lane stage's data inputs excepted
# The data checks of the lane muxes are left out, since the rebuilt stages have no muxes.
source $platform_dir/setRC.tcl
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
regsub {# Time the transmit lanes through the mux selects alone.*?(# Root-port channels)} $sdc_text {\1} sdc_text
set trial_sdc [file join $results_dir reports transmit_options.sdc]
file mkdir [file dirname $trial_sdc]
set channel [open $trial_sdc w]
puts $channel $sdc_text
close $channel
read_sdc $trial_sdc
set data_pins [get_pins -quiet {lane*_termA_gate/B lane*_termB_gate/B lane*_termC_gate/* lane*_mux/A2 lane*_mux/B2 lane*_mux/C*}]
foreach mux [get_cells -quiet *u_lane*.u_mux] {
  lappend data_pins {*}[get_pins -of_objects $mux -filter "name == A2 || name == B2 || name == C1 || name == C2"]
}
set_false_path -through $data_pins -to [get_ports {tx_fwd_clk tx_valid tx_data*}]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Report the worst pin at each check, and the spread of one lane and of the forwarded clock
set setup 1e9
set hold 1e9
foreach port [get_ports {tx_valid tx_data*}] {
  set setup [expr {min($setup, [get_property $port slack_max])}]
  set hold [expr {min($hold, [get_property $port slack_min])}]
}
set spread {}
foreach port {tx_data[20] tx_fwd_clk} {
  if {$port eq "tx_fwd_clk"} {
    delete_generated_clock [get_clocks tx_fwd_clk]
  }
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -rise_from [get_ports core_clk] -${edge}_to [get_ports $port] -path_delay $side -unconstrained] 0]
      lappend arrivals [expr {[[lindex [$path points] end] arrival] * 1e12}]
    }
    lappend spread [format "%s %s %.1f to %.1f" $port $edge [lindex $arrivals 1] [lindex $arrivals 0]]
  }
}
puts [format "transmit options: %s at %s, setup %.1f ps, hold %.1f ps" $option $corner $setup $hold]
puts "transmit options: from the core_clk rise, early to late: [join $spread {, }]"
