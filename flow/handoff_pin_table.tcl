# Outline, pin map and clock insertion from the views

# Take the abstract, the document to update and the timing models
lassign $argv lef_file document
set model_files [lrange $argv 2 end]
if {![file exists $lef_file]} {
  puts "FAIL pin table: missing $lef_file, which make handoff writes"
  exit 1
}
set handle [open $lef_file r]
set text [read $handle]
close $handle

# Read the outline and every pin's layer and shapes
if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
  puts "FAIL pin table: no SIZE in $lef_file"
  exit 1
}
set pins [dict create]
set name ""
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    continue
  }
  if {[regexp {^\s*END (\S+)} $line -> ended] && $ended eq $name} {
    set name ""
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend pins $name [list $layer $x0 $y0 $x1 $y1]
  }
}
if {[dict size $pins] == 0} {
  puts "FAIL pin table: no pins in $lef_file"
  exit 1
}

# Place each signal pin on its edge
proc edge_of {x0 y0 x1 y1} {
  global width height
  if {$x0 == 0} {
    return west
  } elseif {$x1 == $width} {
    return east
  } elseif {$y0 == 0} {
    return south
  } elseif {$y1 == $height} {
    return north
  }
  return inside
}

# Gather the pins of each group, west to east on the north and south edges and south to
# north on the west edge
set groups {
  rx0 {rx_fwd_clk0 rx0_*} "receive cluster 0" rx_fwd_clk0
  tx {tx_*} "transmit" tx_fwd_clk
  core {core_clk} "core clock" core_clk
  rx1 {rx_fwd_clk1 rx1_*} "receive cluster 1" rx_fwd_clk1
  rp0 {rp0_*} "root port 0" {}
  rp1 {rp1_*} "root port 1" {}
  rp2 {rp2_*} "root port 2" {}
  rp3 {rp3_*} "root port 3" {}
  cfg {cfg_*} "control port" cfg_clk
  rst {rst_*} "resets" {}
  scan {scan_*} "scan" scan_clk
}
set rows {}
set placed {}
set totals [dict create]
foreach {key patterns label clock} $groups {
  set members {}
  foreach pin [dict keys $pins] {
    foreach pattern $patterns {
      if {[string match $pattern $pin] && $pin ni $placed} {
        lappend members $pin
        lappend placed $pin
      }
    }
  }
  if {$members eq {}} {
    puts "FAIL pin table: no pin of $label in $lef_file"
    exit 1
  }
  set edges {}
  set layers {}
  set low 1e9
  set high -1e9
  foreach pin $members {
    foreach shape [dict get $pins $pin] {
      lassign $shape layer x0 y0 x1 y1
      set edge [edge_of $x0 $y0 $x1 $y1]
      lappend edges $edge
      lappend layers $layer
      set along [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      set low [expr {min($low, $along)}]
      set high [expr {max($high, $along)}]
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1 || $edges eq "inside"} {
    puts "FAIL pin table: $label lies on [join $edges { and }]"
    exit 1
  }
  dict incr totals $edges [llength $members]
  set axis [expr {$edges in {north south} ? "x" : "y"}]
  set span [expr {$low == $high ? [format "%s = %.3f" $axis $low] : [format "%s = %.3f to %.3f" $axis $low $high]}]
  if {$clock ne "" && [dict exists $pins $clock]} {
    lassign [lindex [dict get $pins $clock] 0] - x0 y0 x1 y1
    set at [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    if {$clock ni {core_clk}} {
      append span [format ", ``%s`` at %.3f" $clock $at]
    }
  }
  lappend rows [list $label $edges [join [lsort -unique $layers] ", "] [llength $members] $span]
}
set loose {}
foreach pin [dict keys $pins] {
  if {$pin ni $placed && $pin ni {VDD VSS}} {
    lappend loose $pin
  }
}
if {$loose ne {}} {
  puts "FAIL pin table: pins in no group: [lrange $loose 0 9]"
  exit 1
}

# Describe the order of the north lanes
# A bus is in order when its pins' positions rise or fall along a list of its names, taken
# by bit number and then as text, the order of a pin placer that sorts names.
proc direction_of {names} {
  global pins
  set positions [lmap name $names {
    lassign [lindex [dict get $pins $name] 0] - x0 - x1 -
    expr {($x0 + $x1) / 2.0}
  }]
  if {[lsort -real $positions] eq $positions} {
    return "from west to east"
  }
  if {[lsort -real -decreasing $positions] eq $positions} {
    return "from east to west"
  }
  return ""
}
set orders {}
foreach bus {rx0_data rx1_data tx_data} {
  set names {}
  for {set bit 0} {[dict exists $pins "$bus\[$bit\]"]} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  if {[llength $names] < 2} {
    puts "FAIL pin table: no bits of $bus in $lef_file"
    exit 1
  }
  set direction [direction_of $names]
  if {$direction ne ""} {
    lappend orders "The bits of ``$bus`` run in bit order $direction."
    continue
  }
  set text_order [lsort $names]
  set direction [direction_of $text_order]
  if {$direction ne ""} {
    set shown [lmap name [lrange $text_order 0 3] {regsub {.*\[(\d+)\]} $name {\1}}]
    lappend orders "The bits of ``$bus`` run in the text order of their names $direction ([join $shown {, }] and so on), not in bit order."
  } else {
    lappend orders "The bits of ``$bus`` follow neither their bit order nor the text order of their names, so take each position from the abstract."
  }
}

# Describe the supply straps
set straps {}
foreach net {VDD VSS} {
  if {![dict exists $pins $net]} {
    puts "FAIL pin table: no $net pin in $lef_file"
    exit 1
  }
  set shapes [dict get $pins $net]
  set ys [lsort -real [lmap shape $shapes {lindex $shape 2}]]
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set pitch [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]
  lappend straps [format "``%s`` has %d straps on %s, %.3f um wide and %.3f um apart, from x = %.3f to %.3f um, the lowest at y = %.3f um." \
    $net [llength $shapes] $layer [expr {$y1 - $y0}] $pitch $x0 $x1 [lindex $ys 0]]
}

# Read each clock pin's insertion delay from each timing model
# The models give the delay from a clock pin to its registers as a table over the input
# transition, and the first entry is taken, at the sharpest edge.
set clock_pins {core_clk rx_fwd_clk0 rx_fwd_clk1 cfg_clk}
set insertion [dict create]
set corners {}
foreach model_file $model_files {
  if {![file exists $model_file]} {
    puts "FAIL pin table: missing $model_file"
    exit 1
  }
  set handle [open $model_file r]
  set lib [read $handle]
  close $handle
  if {![regexp {library \(xdec_(\w+)\)} $lib -> corner]} {
    puts "FAIL pin table: no xdec library in $model_file"
    exit 1
  }
  lappend corners $corner
  foreach clock $clock_pins {
    set at [string first "pin(\"$clock\")" $lib]
    if {$at < 0} {
      puts "FAIL pin table: no pin $clock in $model_file"
      exit 1
    }
    set next [string first "pin(" $lib [expr {$at + 1}]]
    set body [string range $lib $at [expr {$next < 0 ? "end" : $next}]]
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-\d.]+)}]
      if {![regexp $pattern $body -> value]} {
        puts "FAIL pin table: no $kind clock tree path of $clock in $model_file"
        exit 1
      }
      dict set insertion $clock $corner $kind $value
    }
  }
}

# Write the tables into the document between their markers
set handle [open $document r]
set doc [read $handle]
close $handle
proc replace_between {doc begin end lines} {
  set first [string first $begin $doc]
  set last [string first $end $doc]
  if {$first < 0 || $last < $first} {
    puts "FAIL pin table: the document lacks the markers \"$begin\""
    exit 1
  }
  return "[string range $doc 0 [expr {$first - 1}]][join [concat [list $begin] $lines] "\n"]$end[string range $doc [expr {$last + [string length $end]}] end]"
}
set commit [string trim [exec git rev-parse --short HEAD]]
set made [clock format [file mtime $lef_file] -format {%Y-%m-%d %H:%M} -gmt 1]
set lines [list "" "From $lef_file of $made UTC (this table written on commit ``$commit``), the outline is $width x $height um." ""]
lappend lines ".. list-table::" "   :header-rows: 1" "" "   * - pins" "     - edge" "     - layer" "     - count" "     - position (um)"
foreach row $rows {
  set prefix "   * - "
  foreach cell $row {
    lappend lines "$prefix$cell"
    set prefix "     - "
  }
}
set east [expr {[dict exists $totals east] ? "[dict get $totals east] pins" : "none"}]
lappend lines "" [format "The north edge carries %d signal pins, the south edge %d and the west edge %d, %d in all, and the east edge %s." \
  [dict get $totals north] [dict get $totals south] [dict get $totals west] [llength $placed] $east]
lappend lines "" [join $orders " "]
foreach strap $straps {
  lappend lines "" $strap
}
lappend lines "" ""
set doc [replace_between $doc ".. Generated by flow/handoff_pin_table.tcl from here on." ".. End of the generated pin table." $lines]

if {$corners ne {}} {
  set lines [list "" "From the timing models of $made UTC (this table written on commit ``$commit``), the insertion delay from each clock pin to its registers is as follows, in ps from early to late at the sharpest input edge." ""]
  lappend lines ".. list-table::" "   :header-rows: 1" "" "   * - clock pin"
  foreach corner $corners {
    lappend lines "     - [string toupper $corner]"
  }
  foreach clock $clock_pins {
    lappend lines "   * - ``$clock``"
    foreach corner $corners {
      lappend lines [format "     - %.0f to %.0f" [dict get $insertion $clock $corner min] [dict get $insertion $clock $corner max]]
    }
  }
  lappend lines "" ""
  set doc [replace_between $doc ".. Generated clock insertion from here on." ".. End of the generated clock insertion." $lines]
}
set handle [open $document w]
puts -nonewline $handle $doc
close $handle
puts "pin table: wrote the outline, [llength $placed] pins in [llength $rows] groups, the straps and the insertion of [llength $clock_pins] clocks at [llength $corners] corners into $document"
