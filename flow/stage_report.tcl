# Stage report

# Sum setup and hold by clock at each corner, and one clock's latency and skew
# The caller names the stage in report_stage and has the parasitics in place.
proc stage_summary {stage {clock_name core_clk}} {
  global results_dir
  file mkdir $results_dir/reports
  set summary [open $results_dir/reports/${stage}_summary.rpt w]
  puts $summary [format "%-8s %-14s %10s %12s %8s %10s %12s %8s" corner group setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach clock [all_clocks] {
      set group [get_property $clock name]
      set row [list $scene $group]
      foreach delay {max min} {
        set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scene $scene]
        set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 -scene $scene]
        set worst_slack [expr {$worst eq {} ? 0.0 : [[lindex $worst 0] slack] * 1e12}]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [$path slack] * 1e12}]
        }
        lappend row $worst_slack $total [llength $paths]
      }
      puts $summary [format "%-8s %-14s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
    }
  }

  # Spread the core clock's arrival at its registers, midway between early and late
  # The registers are those that the port budgets count from, without the macros and clock gates.
  puts $summary ""
  puts $summary [format "%-8s %-10s %8s %8s %8s %8s %6s" corner sinks min_ps mean_ps max_ps skew_ps count]
  set block [ord::get_db_block]
  dict for {scene pins} [::clock_arrival::sinks $clock_name] {
    set times {}
    set macro_times {}
    dict for {pin time} $pins {
      if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        lappend macro_times $time
      } else {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f %6d" $scene registers $low $mean $high [expr {$high - $low}] [llength $times]]
    if {$macro_times ne {}} {
      set low [tcl::mathfunc::min {*}$macro_times]
      set high [tcl::mathfunc::max {*}$macro_times]
      set mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
      puts $summary [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f %6d" $scene macros $low $mean $high [expr {$high - $low}] [llength $macro_times]]
    }
  }
  close $summary
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "$stage: $clock_name at corner $scene"
    report_clock_latency -clocks $clock_name -scenes $scene -digits 1
    report_clock_skew -clocks $clock_name -scenes $scene -digits 1
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_count 10 -format end > $results_dir/reports/${stage}_endpoints.rpt
  report_checks -path_delay max -group_count 5 -fields {fanout cap slew} -digits 1 > $results_dir/reports/${stage}_paths.rpt
  report_checks -path_delay min -group_count 5 -digits 1 > $results_dir/reports/${stage}_hold.rpt
  report_design_area
}
