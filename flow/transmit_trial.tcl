# Transmit stage trial
source flow/settings.tcl
set load_from 3_place
source flow/load.tcl
source flow/units.tcl
file mkdir $results_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
stand_in_clock_trunk $clock_trunk_buffer

# Measure the stage's distance from the core clock pin
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set farthest 0.0
foreach cell [concat [core_clock_root] [transmit_lane_muxes] [transmit_flops]] {
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  set distance [expr {hypot($x / double($dbu) - $pin_x, $y / double($dbu) - $pin_y)}]
  set farthest [expr {max($farthest, $distance)}]
}

# Time each transmit pin from the core clock pin, at each edge of core_clk
# The clocks are propagated through the stand-in trunk, so that the forwarded clock's latency
# is its own lane's select path. The driving cell's delay ahead of the pin is taken off.
set_propagated_clock [get_clocks {core_clk tx_fwd_clk}]
estimate_parasitics -placement
set data_ports [get_ports {tx_valid tx_data*}]
set delays [dict create]
foreach edge {rise fall} {
  foreach port $data_ports {
    set paths [find_timing_paths -${edge}_from [get_ports core_clk] -to $port -path_delay max -unconstrained]
    if {[llength $paths] != 1} {
      error "transmit: no $edge path from core_clk to [get_full_name $port]"
    }
    set points [[lindex $paths 0] points]
    set pin_arrival($edge) [[lindex $points 0] arrival]
    dict set delays [get_full_name $port] $edge [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e12}]
  }
}
foreach path [find_timing_paths -to [lindex $data_ports 0] -path_delay max -group_path_count 4 -endpoint_path_count 4] {
  set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks core_clk] period] / 2 * 1e-12}]
  dict set delays tx_fwd_clk $edge [expr {([$path target_clk_delay] + $edge_time - $pin_arrival($edge)) * 1e12}]
}
if {[llength [dict get $delays tx_fwd_clk]] != 4} {
  error "transmit: no latency of tx_fwd_clk at both edges"
}

# Time the forwarded-clock lane as data too, like the other lanes
# Its generated clock is dropped for this, so that its pin becomes a plain output.
delete_generated_clock [get_clocks tx_fwd_clk]
set as_data {}
foreach edge {rise fall} {
  set path [lindex [find_timing_paths -${edge}_from [get_ports core_clk] -to [get_ports tx_fwd_clk] -path_delay max -unconstrained] 0]
  set points [$path points]
  lappend as_data [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e12}]
}

# Report each pin and the spread
set report [open $results_dir/reports/transmit_trial.rpt w]
puts $report [format "%-14s %8s %8s %10s %10s" pin rise_ps fall_ps rise_skew fall_skew]
set all {}
set lanes {}
dict for {pin row} $delays {
  set skews [lmap edge {rise fall} {expr {[dict get $row $edge] - [dict get $delays tx_fwd_clk $edge]}}]
  puts $report [format "%-14s %8.1f %8.1f %10.1f %10.1f" $pin [dict get $row rise] [dict get $row fall] {*}$skews]
  lappend all [dict get $row rise] [dict get $row fall]
  if {$pin ne "tx_fwd_clk"} {
    lappend lanes [dict get $row rise] [dict get $row fall]
  }
}
puts $report [format "%-14s %8.1f %8.1f   (forwarded-clock lane timed as data)" tx_fwd_clk {*}$as_data]
set lanes [concat $lanes $as_data]
set lane_spread [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]
set clock_skew [expr {max(abs([tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}[dict values [dict get $delays tx_fwd_clk]]]), abs([tcl::mathfunc::min {*}$lanes] - [tcl::mathfunc::max {*}[dict values [dict get $delays tx_fwd_clk]]]))}]
set worst [tcl::mathfunc::max {*}$all]
set best [tcl::mathfunc::min {*}$all]
set summary [format "transmit: %d pins, core_clk to pin %.1f to %.1f ps at SS (budget %.0f), spread %.1f ps, all lanes as data %.1f ps, lanes against the forwarded clock's latency up to %.1f ps, stage within %.1f um of core_clk" \
  [dict size $delays] $best $worst $transmit_budget [expr {$worst - $best}] $lane_spread $clock_skew $farthest]
puts $report $summary
close $report
puts $summary
report_checks -rise_from [get_ports core_clk] -to [get_ports {tx_valid tx_data*}] -path_delay max -unconstrained -fields {cap slew} -digits 1 \
  -format full_clock_expanded > $results_dir/reports/transmit_worst_path.rpt
