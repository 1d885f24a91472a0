# SLVT share of the standard cells
set def [lindex $argv 0]
set limit_pct 32.0
if {![file exists $def]} {
  error "slvt check: missing layout $def"
}
puts "slvt check: counting the components of $def"

# Count the placed standard cells by kind and threshold voltage
# Taps, fill and decaps are physical cells with no function, and macros are no standard
# cells, so all of them stay out of the share. They are counted apart.
set counts [dict create]
set unplaced 0
set components 0
set handle [open $def r]
set inside 0
while {[gets $handle line] >= 0} {
  if {!$inside} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    continue
  }
  incr components
  # A component's placement may follow on the next line.
  while {[string first ";" $line] < 0 && [gets $handle more] >= 0} {
    append line " " $more
  }
  if {![regexp {\+\s+(PLACED|FIXED|COVER)\s} $line]} {
    incr unplaced
  }
  if {[regexp {^TAPCELL} $master]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set kind fill
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    set kind $vt
  } elseif {[regexp {^fake(ram|regfile)} $master]} {
    set kind macro
  } else {
    error "slvt check: unknown master $master in $def"
  }
  dict incr counts $kind
}
close $handle
if {!$inside} {
  error "slvt check: no COMPONENTS section in $def"
}
if {$unplaced > 0} {
  error "slvt check: $unplaced of $components components are not placed in $def"
}

# Judge the share
foreach kind {R L SL tap fill macro} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  error "slvt check: no standard cell in $def"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set with_physical [expr {100.0 * [dict get $counts SL] / ($cells + [dict get $counts tap] + [dict get $counts fill])}]
puts [format "slvt check: %d standard cells (taps, fill, decaps and macros left out): %d RVT, %d LVT, %d SLVT" \
  $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "slvt check: left out %d taps, %d fill and decap cells, %d macros; with taps and fill counted the share would be %.1f%%" \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts macro] $with_physical]
if {$share > $limit_pct} {
  puts [format "FAIL slvt check: SLVT is %.1f%% of the standard cells (limit %.0f%%)" $share $limit_pct]
  exit 1
}
puts [format "PASS slvt check: SLVT is %.1f%% of the standard cells (limit %.0f%%)" $share $limit_pct]
