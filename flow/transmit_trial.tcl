# Transmit stage trial
source flow/settings.tcl
set load_from 3_place
set trial_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$trial_corner eq "FF"} {
  set slow_libs $fast_libs
}
source flow/load.tcl
source flow/units.tcl
file mkdir $results_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stand in for the clock tree and for the state flops' own leaf
# The state flops are held off the trunk, as the tree stage holds them, and get the leaf that
# the tree stage gives them, so that the forwarded clock and the lanes share its input.
set state_flops [transmit_state_flops]
unset_dont_touch $state_flops
set clock_pins [get_pins -of_objects $state_flops -filter "name == CLK"]
set xs {}
set ys {}
foreach flop $state_flops {
  lassign [[$block findInst [get_full_name $flop]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
set leaf [insert_buffer -buffer_cell $transmit_leaf_buffer -load_pins $clock_pins -location $centre \
  -buffer_name transmit_leaf -net_name transmit_leaf]
set_dont_touch [concat $leaf $state_flops]
stand_in_clock_trunk $clock_trunk_buffer
if {[info exists ::env(TRY_SWAP)]} {
  foreach {pattern master} $::env(TRY_SWAP) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
}

# Time the pins as sign-off does, with the tree's clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each pin's slack at both edges, and the worst of each
set report [open $results_dir/reports/transmit_trial.rpt w]
puts $report [format "%-14s %10s %10s %10s %10s" pin setup_rise setup_fall hold_rise hold_fall]
set worst_setup 1e9
set worst_hold 1e9
foreach port [get_ports {tx_valid tx_data*}] {
  set row {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_from [get_clocks core_clk] -to $port -path_delay $side] 0]
      if {$path eq ""} {
        error "transmit: no $side path at [get_full_name $port] from the $edge edge"
      }
      set slack [expr {[$path slack] * 1e12}]
      lappend row $slack
      if {$side eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
  }
  puts $report [format "%-14s %10.1f %10.1f %10.1f %10.1f" [get_full_name $port] {*}$row]
}
set summary [format "transmit: %d lanes against tx_fwd_clk at %s, worst setup %.1f ps, worst hold %.1f ps, state flops within %.1f um of their leaf" \
  [llength [get_ports {tx_valid tx_data*}]] $trial_corner $worst_setup $worst_hold \
  [expr {hypot(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2.0, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 2.0) / $dbu}]]
puts $report $summary
close $report
puts $summary
report_checks -to [get_ports {tx_valid tx_data*}] -path_delay max -fields {cap slew} -digits 1 \
  -format full_clock_expanded > $results_dir/reports/transmit_worst_path.rpt
report_checks -to [get_ports {tx_valid tx_data*}] -path_delay min -fields {cap slew} -digits 1 \
  -format full_clock_expanded >> $results_dir/reports/transmit_worst_path.rpt
if {[info exists ::env(TRANSMIT_DEBUG)]} {
  delete_generated_clock [get_clocks tx_fwd_clk]
  report_checks -to [get_ports tx_fwd_clk] -unconstrained -path_delay max -fields {cap slew} -digits 1 -format full_clock_expanded
  report_checks -to [get_ports tx_fwd_clk] -unconstrained -path_delay min -fields {cap slew} -digits 1 -format full_clock_expanded
}
