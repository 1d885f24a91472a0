# Lane skew at one corner
source scripts/check_load.tcl
set output $::env(LANE_OUTPUT)
set results [dict create]
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Time a receive lane against its forwarded clock
# The skew is the data's delay from its pin to the capture flop's D less the forwarded
# clock's delay from its pin to the flop's CK. Late data meets the early clock in the max
# analysis and early data the late clock in the min one, so the two bound the skew under
# the derates of the constraints. Both data edges are taken.
proc receive_lane {port_name pass} {
  global results
  set port [get_ports $port_name]
  set ends [get_fanout -from $port -endpoints_only]
  if {[llength $ends] != 2} {
    error "lanes: $port_name reaches [llength $ends] endpoints, not a rising and a falling capture flop"
  }
  set edges {}
  foreach end $ends {
    set bounds [dict create max -1e9 min 1e9 sum 0.0]
    set edge ""
    foreach analysis {max min} {
      foreach transition {rise fall} {
        set path [lindex [find_timing_paths -from $port -${transition}_to $end -path_delay $analysis] 0]
        if {$path eq ""} {
          error "lanes: no $analysis path from $port_name to [get_full_name $end] on a $transition"
        }
        set points [$path points]
        set data_delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
        set clock_path [$path target_clk_path]
        if {$clock_path eq "NULL" || [$clock_path start_path] eq "NULL"} {
          error "lanes: no clock path to the flop behind $port_name"
        }
        set clock_delay [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
        set skew [expr {$data_delay - $clock_delay}]
        dict set bounds sum [expr {[dict get $bounds sum] + $skew / 4}]
        if {$analysis eq "max"} {
          dict set bounds max [expr {max([dict get $bounds max], $skew)}]
        } else {
          dict set bounds min [expr {min([dict get $bounds min], $skew)}]
        }
        set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      }
    }
    dict set edges $edge [list [dict get $bounds min] [dict get $bounds max] [dict get $bounds sum] [get_full_name [get_cells -of_objects $end]]]
  }
  if {[lsort [dict keys $edges]] ne {fall rise}} {
    error "lanes: $port_name has no pair of rising and falling capture flops"
  }
  foreach edge {rise fall} {
    dict set results [list receive $port_name $edge] $pass [dict get $edges $edge]
  }
}

# Time a transmit lane against the forwarded clock
# Both pins are timed from the same core_clk edge at its source, so the skew is the data
# pin's arrival less tx_fwd_clk's arrival at its own pin. The launching edge pairs with the
# forwarded clock's edge of the same kind, which the constraints' multicycle paths compare.
# The lane and the forwarded clock share the clock path up to their leaf, whose early and
# late difference the timer credits back (the reconvergence credit), so the skew takes it too.
proc transmit_lane {port_name pass} {
  global results
  set port [get_ports $port_name]
  foreach edge {rise fall} {
    set bounds [dict create max -1e9 min 1e9 sum 0.0]
    foreach analysis {max min} {
      foreach transition {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from [get_clocks core_clk] -${transition}_to $port -path_delay $analysis] 0]
        if {$path eq ""} {
          error "lanes: no $analysis path from the $edge of core_clk to $port_name on a $transition"
        }
        set target_edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        if {$target_edge ne $edge} {
          error "lanes: $port_name on the $edge of core_clk is compared with a $target_edge of the forwarded clock"
        }
        # The timer signs the credit by its effect on the required time, positive in the max
        # analysis and negative in the min one, so it moves the forwarded clock's edge as it is.
        set credit [$path check_crpr]
        set skew [expr {[[lindex [$path points] end] arrival] - [$path target_clk_time] - [$path target_clk_delay] - $credit}]
        dict set bounds sum [expr {[dict get $bounds sum] + $skew / 4}]
        if {$analysis eq "max"} {
          dict set bounds max [expr {max([dict get $bounds max], $skew)}]
        } else {
          dict set bounds min [expr {min([dict get $bounds min], $skew)}]
        }
      }
    }
    dict set results [list transmit $port_name $edge] $pass [list [dict get $bounds min] [dict get $bounds max] [dict get $bounds sum] tx_fwd_clk]
  }
}

# Time every lane
set receive_ports {}
foreach cluster {0 1} {
  for {set bit 0} {$bit < 80} {incr bit} {
    lappend receive_ports "rx${cluster}_data\[$bit\]"
  }
  lappend receive_ports rx${cluster}_valid
}
set transmit_ports {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend transmit_ports "tx_data\[$bit\]"
}
lappend transmit_ports tx_valid

# Time every lane with the derates, then without them
# The derated bounds are judged. The mean of the four figures without derates (both analyses and
# both data edges) gives each lane's centre, which the build window of the plan is set on.
foreach pass {derated nominal} {
  if {$pass eq "nominal"} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate -early $kind 1.0
      set_timing_derate -late $kind 1.0
    }
    foreach macro $macro_masters {
      set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$macro]
      set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$macro]
    }
  }
  set count 0
  foreach port_name $receive_ports {
    receive_lane $port_name $pass
    if {[incr count] % 54 == 0} {
      puts "lanes: $check_corner $pass, $count of [llength $receive_ports] receive lanes"
    }
  }
  foreach port_name $transmit_ports {
    transmit_lane $port_name $pass
  }
  puts "lanes: $check_corner $pass, [llength $transmit_ports] transmit lanes"
}

# Write the corner's rows
# Each row gives the derated bounds, the centre without derates and the flop, in ps.
set handle [open $output w]
puts $handle "# $check_state"
dict for {key passes} $results {
  lassign [dict get $passes derated] low high
  lassign [dict get $passes nominal] - - centre flop
  puts $handle [join [concat $key [ps $low] [ps $high] [ps $centre] [list $flop]] "\t"]
}
close $handle
puts "lanes: wrote [dict size $results] rows to $output"
