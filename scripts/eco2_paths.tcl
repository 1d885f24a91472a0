# Slack of the paths through the ECO 2 logic

source scripts/check_load.tcl
set mode $::env(CHECK_MODE)
set used_list $::env(ECO_SPARES_USED)

# Pins whose paths changed: the used spares' outputs, the two rewired release pins and the
# release nets that gained a load
set handle [open $used_list]
set names {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line] || [string match name,* $line]} {
    continue
  }
  lappend names [lindex [split $line ,] 0]
}
close $handle
if {[llength $names] == 0} {
  puts "FAIL eco2 paths: no used spares in $used_list"
  exit 1
}
set through {}
foreach name $names {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    puts "FAIL eco2 paths: $name has no output pin in $check_def"
    exit 1
  }
  lappend through {*}$pins
}
foreach name {{u_cfg.rdata_core\[1\]$_SDFFE_PP0P_} {u_cfg.u_miss_gate.u_icg}} {
  lappend through {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"]
}

# Report the worst setup and hold through them
foreach {delay name} {max setup min hold} {
  set worst 1e9
  set worst_path {}
  foreach pin $through {
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
      if {[$path slack] * 1e12 < $worst} {
        set worst [expr {[$path slack] * 1e12}]
        set worst_path "[get_full_name [$path startpoint]] to [get_full_name [$path endpoint]]"
      }
    }
  }
  if {$worst_path eq ""} {
    puts "FAIL eco2 paths: no $name path through the changed logic in $mode at $check_corner"
    exit 1
  }
  puts [format "eco2 paths: %s %s %s worst slack %.1f ps, %s" $mode $check_corner $name $worst $worst_path]
  if {$worst < 0} {
    puts "FAIL eco2 paths: $name misses in $mode at $check_corner"
    exit 1
  }
}
puts "PASS eco2 paths: $mode at $check_corner"
