# Core clock skew, insertion and clock slew at one corner and mode
source scripts/check_load.tcl
set check_mode $::env(CHECK_MODE)
set skew_limit 80.0
set insertion_limit 350.0
set failures 0
proc verdict {ok text} {
  global failures check_corner check_mode
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock check: $check_mode $check_corner, $text"
  if {!$ok} {
    incr failures
  }
}

# Measure core_clk at the register clock pins
# Each register is timed on its own active edge, from the core_clk pin, and the skew is
# taken within the late and within the early arrivals. Macro clock pins are listed apart.
if {$check_mode eq "func"} {
  set port [get_ports core_clk]
  set registers [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
    set late [expr {[get_property $pin arrival_max_$edge] - [get_property $port arrival_max_$edge]}]
    set early [expr {[get_property $pin arrival_min_$edge] - [get_property $port arrival_min_$edge]}]
    if {$master ni $macro_masters} {
      dict set registers [get_full_name $pin] [list $early $late]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock] && [get_clocks core_clk] in [get_property $pin clocks]} {
        set late [expr {[get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise]}]
        set early [expr {[get_property $pin arrival_min_rise] - [get_property $port arrival_min_rise]}]
        dict set macros [get_full_name $pin] [list $early $late]
      }
    }
  }
  if {[dict size $registers] == 0} {
    error "clock check: no register clock pin on core_clk"
  }
  set earlies [lmap item [dict values $registers] {lindex $item 0}]
  set lates [lmap item [dict values $registers] {lindex $item 1}]
  set late_skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]
  set insertion -1e9
  dict for {pin item} $registers {
    if {[lindex $item 1] > $insertion} {
      set insertion [lindex $item 1]
      set latest $pin
    }
  }
  puts [format "clock check: core_clk at %d register clock pins, late %.1f to %.1f ps, early %.1f to %.1f ps" \
    [dict size $registers] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  verdict [expr {$late_skew <= $skew_limit && $early_skew <= $skew_limit}] \
    [format "core_clk skew %.1f ps late, %.1f ps early (limit %.0f)" $late_skew $early_skew $skew_limit]
  set leaf [get_pins -of_objects [get_nets -of_objects [get_pins $latest]] -filter "direction==output"]
  verdict [expr {$insertion <= $insertion_limit}] \
    [format "core_clk insertion %.1f ps at %s behind %s (limit %.0f)" $insertion $latest [get_full_name $leaf] $insertion_limit]
  dict for {pin item} $macros {
    lassign $item early late
    puts [format "clock check: macro %s late %.1f ps, early %.1f ps, %.1f ps from the registers' mean late arrival" \
      $pin $late $early [expr {$late - [tcl::mathop::+ {*}$lates] / [llength $lates]}]]
  }
}

# Find the clock slew limit of the mode's constraints
# The limit is read from the constraint text, because the timer keeps no clock-path limit
# that a script can ask for. A form that is not understood stops the check.
set slew_limit ""
set slew_clocks {}
set handle [open $check_sdc r]
set text [read $handle]
close $handle
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {![string match "set_max_transition*" $line] || [string first "-clock_path" $line] < 0} {
    continue
  }
  if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[(all_clocks|get_clocks\s+([^\]]+))\]\s*$} $line -> value form names]} {
    set slew_limit $value
    set slew_clocks [expr {$form eq "all_clocks" ? [all_clocks] : [get_clocks [string trim $names "\{\} "]]}]
  } else {
    error "clock check: unparsed clock slew limit in $check_sdc: $line"
  }
}

# Measure the slew at every pin of the clock trees
# Every pin that a clock reaches from its source, through buffers, gates and muxes, up to
# the register and macro clock pins, is read, rising and falling.
if {$slew_limit eq ""} {
  puts "clock check: $check_mode $check_corner, [file tail $check_sdc] sets no clock-path slew limit, so no clock slew is judged"
} else {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach clock $slew_clocks {
    set sources [get_property $clock sources]
    foreach pin [get_fanout -from $sources] {
      if {![get_property $pin is_clock]} {
        continue
      }
      incr count
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$count == 0} {
    error "clock check: no clock pin found under the slew limit"
  }
  verdict [expr {$worst <= $slew_limit}] [format "clock slew %.1f ps at %s over %d clock pins (limit %s)" $worst $worst_pin $count $slew_limit]
}

if {$failures > 0} {
  exit 1
}
