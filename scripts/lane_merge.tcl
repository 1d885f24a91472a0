# Lane report from the corner tables
set report [lindex $argv 0]
set corner_files [lrange $argv 1 end]
set limits [dict create receive {-50.0 50.0} transmit {-40.0 40.0}]
set build_window {-50.0 20.0}
set lane_count [expr {2 * 81 + 41}]

# Read each corner's rows
set corners {}
set states {}
set table [dict create]
foreach file $corner_files {
  set corner [file rootname [file tail $file]]
  lappend corners $corner
  if {![file exists $file]} {
    error "lanes: missing corner table $file"
  }
  set handle [open $file r]
  set rows 0
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      lappend states [string trim [string range $line 1 end]]
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "lanes: unparsed line in $file: $line"
    }
    lassign $fields direction lane edge low high centre flop
    foreach value [list $low $high $centre] {
      if {![string is double -strict $value]} {
        error "lanes: unparsed figure in $file: $line"
      }
    }
    dict set table $lane direction $direction
    dict set table $lane $corner $edge [list $low $high $centre]
    dict set table $lane flop $edge $flop
    incr rows
  }
  close $handle
  if {$rows != 2 * $lane_count} {
    error "lanes: $file holds $rows rows, not [expr {2 * $lane_count}]"
  }
}

# Judge every lane and write one row for it
# A lane passes when its derated bounds at every corner and edge lie within its limit. The
# margin is the distance from the worst bound to the nearer limit, negative when outside it.
set handle [open $report w]
puts $handle "# Lane report: [join $states {; }]. Skew in ps: receive data at the capture flop's D less the forwarded clock at its CK, each from its own pin; transmit pin less the tx_fwd_clk pin. min and max bound the skew under the constraints' derates, centre is the mean without derates."
set columns {lane direction limit_ps}
foreach corner $corners {
  foreach edge {rise fall} {
    foreach figure {min max centre} {
      lappend columns "[string tolower $corner]_${edge}_$figure"
    }
  }
}
lappend columns worst_ps margin_ps verdict rise_flop fall_flop
puts $handle [join $columns "\t"]
set failures 0
set summary [dict create]
dict for {lane entry} $table {
  set direction [dict get $entry direction]
  lassign [dict get $limits $direction] floor ceiling
  set row [list $lane $direction "$floor..$ceiling"]
  set worst 0.0
  set ok 1
  foreach corner $corners {
    foreach edge {rise fall} {
      if {![dict exists $entry $corner $edge]} {
        error "lanes: $lane has no $edge figures at $corner"
      }
      lassign [dict get $entry $corner $edge] low high centre
      lappend row $low $high $centre
      foreach value [list $low $high] {
        if {abs($value) > abs($worst)} {
          set worst $value
        }
      }
      if {$low < $floor || $high > $ceiling} {
        set ok 0
      }
      dict lappend summary [list $direction $corner] [list $low $high $centre]
    }
  }
  set margin [expr {$worst < 0 ? $worst - $floor : $ceiling - $worst}]
  lappend row $worst [format %.1f $margin] [expr {$ok ? "pass" : "FAIL"}] [dict get $entry flop rise] [dict get $entry flop fall]
  puts $handle [join $row "\t"]
  if {!$ok} {
    incr failures
    dict lappend summary failed [list $lane $worst]
  }
}
close $handle
if {[dict size $table] != $lane_count} {
  error "lanes: [dict size $table] lanes, not $lane_count"
}

# Summarize by direction and corner
puts "lanes: [lindex $states 0]"
foreach direction {receive transmit} {
  foreach corner $corners {
    set figures [dict get $summary [list $direction $corner]]
    set lows [lmap item $figures {lindex $item 0}]
    set highs [lmap item $figures {lindex $item 1}]
    set centres [lmap item $figures {lindex $item 2}]
    lassign [dict get $limits $direction] floor ceiling
    set least [expr {min([tcl::mathfunc::min {*}$lows] - $floor, $ceiling - [tcl::mathfunc::max {*}$highs])}]
    set line [format "lanes: %-8s %s skew %.1f to %.1f ps under derates, least margin %.1f ps, centres %.1f to %.1f ps" $direction $corner \
      [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $least [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
    if {$direction eq "receive"} {
      set inside 0
      foreach centre $centres {
        if {$centre >= [lindex $build_window 0] && $centre <= [lindex $build_window 1]} {
          incr inside
        }
      }
      append line ", $inside of [llength $centres] lane edges centred within the build window of [join $build_window { to }] ps"
    }
    puts $line
  }
}
puts "lanes: wrote $report"
if {$failures > 0} {
  set worst_first [lsort -decreasing -real -index 2 [lmap item [dict get $summary failed] {list {*}$item [expr {abs([lindex $item 1])}]}]]
  set named [lmap item [lrange $worst_first 0 4] {format "%s %.1f ps" [lindex $item 0] [lindex $item 1]}]
  puts "FAIL lane report: $failures of $lane_count lanes outside their limits, the worst [join $named {, }]"
  exit 1
}
puts "PASS lane report: all $lane_count lanes within their limits at [join $corners { and }]"
